Top level: clock tree and global route
======================================

The top (die 324.432 x 206.52 um) was placed again on its new netlist with
the routed tile views and the gather's views from its clock-tree stage, then
taken through ``flow/scripts/cts.tcl`` and the global-route half of
``flow/scripts/route.tcl``. It was not routed in detail.

North tiles off the track grid
------------------------------

The first attempt stopped in pin access:

::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_tile3/scan_en
   [ERROR DRT-0073] No access point for u_tile1/clk (gre_tile).
   [ERROR DRT-0073] No access point for u_tile3/clk (gre_tile).

``u_tile1`` and ``u_tile3`` stand at y = 115.26 um, which is 0.012 um off
the top's M4 tracks (0.012 + 0.048 k), so no track crosses their M4 pins.
Signal pins were still reached from M3, but clock nets are kept to M4 and
above. Snapping the north row down to the M4 pitch (115.248 um, a channel of
11.988 um) cured it. That change belongs in the top's floorplan script and
is not in the repository yet; this run used a copy of the script with it.

Clock tree
----------

The tree builder reads each partition's internal latency from its Liberty
view and balances the top's registers to the partitions' registers. The
clock gates were then rebalanced, and the write queue hung 70 ps ahead of
the registers.

::

   [INFO FLW-0068] u_gather/clk reached at 278 ps at SS.
   [INFO FLW-0068] u_tile0/clk reached at 260 ps at SS.
   [INFO FLW-0068] u_tile2/clk reached at 243 ps at SS.
   [INFO FLW-0060] after the tree: clk at SS over 4589 registers, latency 567 to 641 ps, mean 605 ps, skew 74 ps.
   [INFO FLW-0060] after the tree: fab_clk at SS over 410 registers, latency 215 to 227 ps, mean 221 ps, skew 12 ps.

The partition pins are reached near the planned 250 ps, but the top's own
registers sit at 567 to 641 ps, so part of them lies above the 595 ps
insertion limit. The gather's view came from its clock-tree stage with the
platform's clock-wire estimate, and it gives a longer internal latency than
the routed gather will.

Global route
------------

Global routing had no overflow (M4 at 22%, M6 at 11% of the derated
capacity). Hold repair added 4,622 buffers after the tree and 1,027 at
global route, most of them on scan hops. Setup stays 26.6 ps short on two
pass-through scan inputs:

::

   Startpoint: scan_in[13] (input port clocked by clk)
   Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by clk)
        1   74.72   19.83   44.13 1316.52 v wire397/Y (BUFx24_ASAP7_75t_R)
                   928.10  308.45 1624.97 v u_tile3/scan_in[1] (gre_tile)
                                 -26.62   slack (VIOLATED)

One large buffer drives 300 um of wire to the east tile, with 308 ps of
wire delay and a 0.93 ns slew at the pin. No slew limit applies at a
partition pin, so ``repair_design`` left it. Both repair stages now split
wires longer than 120 um (``repair_design -max_wire_length 120``), which has
not yet been run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (SS)
     - TNS
     - Worst hold (FF)
     - Overflow
     - Cell area
   * - Placement
     - +92.8 ps
     - 0
     -
     -
     - 2,812 um2
   * - Clock tree (estimate)
     - +21.6 ps
     - 0
     - -4.8 ps
     -
     - 3,526 um2
   * - Global route, before repair
     - -104.2 ps
     - -365 ps
     - -69.2 ps
     - 0
     -
   * - Global route, after repair
     - -26.6 ps
     - -50 ps
     - +10.0 ps
     - 0
     - 3,717 um2

.. image:: giau_gre_route.png
   :width: 90%

Not run
-------

Detailed routing, fill, GDS and sign-off of the top were not run. The top
must be rebuilt on the gather's routed views, with the floorplan fix and the
long-wire split, before it can be routed in detail.
