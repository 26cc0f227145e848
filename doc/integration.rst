Giau-GRE integration notes
==========================

Giau-GRE is delivered as one hard block, ``giau_gre``, in ASAP7. It contains
two hardened partitions (``gre_gather`` and four ``gre_tile``) and 21 SRAM
macros, runs its engine on ``clk`` at 800 MHz and its command stream on
``fab_clk`` at 600 MHz, and connects to the pseudo-channel controller through
one AXI4 manager port on its south edge. The outline is 324.432 um by
206.52 um, fixed at RTL freeze.

Two revisions are delivered. The base revision is built from the RTL and the
flow by ``make``. The second revision is made from the routed base database by
an ECO script, which moves the W, AR and AW pins on the south edge and
re-buffers their wires in the pin band. Its port budgets for R, B and W
leave the block less of the cycle, because the controller takes more of it.
Everything else, partitions, macros, the clock tree and every other pin, is
the base's.

The base revision passes sign-off at every level. The second revision (run
eco14, runs/tenth_pass.rst) passes its own sign-off run
(``signoff/giau_gre_eco.toml``): timing at both corners with every port
budget met, routing with no violation, DRC and LVS, and the clock arrival of
the base within 0.1 ps, since its ECO changes no clock cell and no clock wire.
The README holds the state of every level and the items still open.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Second revision
   * - South edge, west to east
     - AR and AW, R and B, W
     - W, R and B, AR and AW
   * - R and B budget, ``rready`` and ``bready`` included
     - 500 ps
     - 650 ps
   * - W budget, ``wready`` included
     - 500 ps
     - 625 ps
   * - Built by
     - ``make`` (flow stages to ``build/giau_gre/``)
     - ``make eco`` (ECO script to ``build/giau_gre_eco/``)
   * - Sign-off configuration
     - ``signoff/giau_gre.toml``
     - ``signoff/giau_gre_eco.toml``

Hand-off files
--------------

``make handoff`` writes each revision's views into ``build/handoff/base/``
and ``build/handoff/eco/``, from the routed top and the routed partitions.
``HANDOFF_REVISIONS=base`` builds one of them alone. None of these files is
committed, and the scripts that write them are in ``flow/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``giau_gre.odb``
     - routed database
     - a copy of the finishing stage's database
   * - ``giau_gre.gds``
     - layout, with the partitions' layout merged in. The SRAM macros have no
       layout in the kit and stay empty cells
     - a copy of the finishing stage's GDS
   * - ``giau_gre.lef``
     - abstract, with the signal pins on M4 to M7, the ``VDD`` and ``VSS``
       straps on M7, and every routing layer obstructed over the block
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - ``giau_gre.v``
     - final netlist without fill and tap cells
     - a copy of the finishing stage's netlist
   * - ``giau_gre_SS.spef``, ``_TT``, ``_FF``
     - parasitics
     - ``extract_parasitics`` with the kit's rules. ASAP7 ships one rule set,
       so the three files hold the same parasitics
   * - ``giau_gre_SS.lib``, ``_TT``, ``_FF``
     - timing models
     - ``write_timing_model`` in one OpenROAD session per corner, on the routed
       database with extracted parasitics and propagated clocks, from the
       revision's flow constraints without ``set_driving_cell``
   * - ``giau_gre_func_SS.sdc`` to ``giau_gre_shift_FF.sdc``
     - stand-alone constraints of each mode at each corner
     - written from the sign-off constraints, as described below
   * - ``giau_gre_pins.txt``
     - pin table: edge, order, pin, direction, layer and centre
     - ``flow/handoff/pin_table.tcl`` on the routed database
   * - ``gre_tile/``, ``gre_gather/``
     - each partition's database, GDS, netlist, abstract, timing models and
       parasitics
     - the abstract and models that each partition's finishing stage wrote
       from its routed database and extracted parasitics, with which the top
       was built and signed off

The top netlist instantiates ``gre_tile`` and ``gre_gather``. To time it, read
either their timing models or their netlists and parasitics, the latter with
``read_spef -path u_tile0`` and so on.

The base revision's folder holds 772 MB, from ``make handoff`` on the top of
5f043a2 (1 min 50 s at two threads). The second revision's folder holds
795 MB, from ``make handoff-eco`` on run eco14 (2 min at two threads): its
top files are the sizes below within 5% (database 141.1 MB, GDS 132.7 MB,
SPEF 46.7 MB each, netlist 2.7 MB, LEF 139 kB, Liberty 658 to 659 kB, pin
table 65 kB). Its partition folders are the base's byte for byte (database,
GDS, netlist, abstract and timing models), except the SPEF files, which the
hand-off extracts again for each revision and which differ from the base's
only in their ``*DATE`` line.

.. list-table::
   :header-rows: 1

   * - File
     - Top
     - ``gre_tile``
     - ``gre_gather``
   * - Database
     - 134.5 MB
     - 32.7 MB
     - 73.0 MB
   * - GDS
     - 129.8 MB
     - 21.3 MB
     - 47.2 MB
   * - Netlist
     - 2.6 MB
     - 1.6 MB
     - 3.6 MB
   * - LEF
     - 139 kB
     - 28 kB
     - 90 kB
   * - Liberty, each corner
     - 658 kB
     - 134 kB
     - 402 kB
   * - SPEF, each corner
     - 41.9 MB
     - 22.8 MB
     - 54.9 MB
   * - SDC, each mode and corner
     - 4 to 5 kB
     -
     -
   * - Pin table
     - 65 kB
     -
     - 

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 1.25 ns or slower, setup uncertainty 35 ps, hold 8 ps. It may stop
       outside reset
   * - ``fab_clk``
     - 1.6667 ns or slower, asynchronous to ``clk`` at any ratio, setup
       uncertainty 50 ps, hold 8 ps. It may stop outside reset, and
       transfers across the crossing then wait until it runs again
   * - ``rst_n``
     - active low, asynchronous assertion, at least 16 cycles of the slower
       clock (26.7 ns at the rated ``fab_clk``). It is also the AXI4
       interface reset, so the controller must be reset with it
   * - ``fab_rst_n``
     - active low, asynchronous assertion, at least 16 cycles of the slower
       clock (26.7 ns at the rated ``fab_clk``)

You must keep both clocks running throughout any reset, power-up included,
because each half of the two clock-crossing FIFOs stops and clears only on
edges of its own clock. The resets can be asserted alone, together or in any
order, and their release is synchronized inside the block. Each reset pin is
timed to reach its synchronizers within 1.25 ns and has no hold check. What
each reset clears is given in the interface page (Resets), and the minimum
length is derived in the specification (Clocks, resets and test).

Clock latency
-------------

You should balance your clock at each clock pin against the mean arrival at
the block's registers over all three levels, since the port budgets below
count from that point. The table gives the arrivals from an ideal edge at the
pin, on the routed base layout with extracted parasitics and the 5% derates.
Mean is the midpoint of the mean early and mean late arrival, earliest is the
earliest early arrival, and latest the latest late arrival. The second
revision has the same tree.

.. list-table:: Arrival at the top level's own registers (4,589 on clk, 410 on fab_clk)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean early
     - Mean late
     - Earliest to latest
   * - ``clk``
     - SS
     - 441.2 ps
     - 508.1 ps
     - 415.6 to 538.9 ps
   * - ``clk``
     - TT
     - 353.9 ps
     - 406.9 ps
     - 331.1 to 432.4 ps
   * - ``clk``
     - FF
     - 310.0 ps
     - 355.9 ps
     - 287.9 to 383.1 ps
   * - ``fab_clk``
     - SS
     - 113.4 ps
     - 136.6 ps
     - 103.6 to 145.4 ps
   * - ``fab_clk``
     - TT
     - 88.7 ps
     - 105.8 ps
     - 82.6 to 112.5 ps
   * - ``fab_clk``
     - FF
     - 76.1 ps
     - 90.3 ps
     - 71.7 to 96.2 ps

The partitions' registers lie in the same window, since the top's tree is
balanced to them.

The sign-off constraints drive each clock pin with ``BUFx4_ASAP7_75t_R``, as
every input, which adds about 45 ps at SS to every arrival. With that driver
the latest ``clk`` arrival is 587.8 ps at SS and 401.4 ps at FF
(``checks/flat_timing``), against the specification's insertion limit of
595 ps, and the skew over all registers is at most 60.9 ps at SS and 52.9 ps at FF (526.9 to 587.8 ps over all 14,563 clk registers at SS). The sign-off run reads the mean arrival at the top's registers, with the driver, as 519.7 ps at SS, 405.6 ps at TT and 349.1 ps at FF for clk, and 148.2, 111.1 and 92.5 ps for fab_clk.

Port timing budgets
-------------------

Budgets apply to the pins of each group in both directions. Minimum input and
output delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output is loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base revision
     - Second revision
   * - R and B inputs, ``rready``, ``bready``
     - ``clk``
     - 500 ps
     - 650 ps
   * - AR and AW outputs, ``arready``, ``awready``
     - ``clk``
     - 550 ps
     - 550 ps
   * - W outputs, ``wready``
     - ``clk``
     - 500 ps
     - 625 ps
   * - ``cmd_*``, ``rsp_*``
     - ``fab_clk``
     - 750 ps
     - 750 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk`` (chain 23 ``fab_clk``)
     - 500 ps
     - 500 ps
   * - every port in ``shift``, ``scan_en`` included
     - both at 10 ns
     - 2.5 ns
     - 2.5 ns

Every AXI4 output leaves a register with no logic after it, except the fixed
fields (``arsize``, ``wstrb`` and the like), which are tied constants. Every R
and B input enters a register. ``arready``, ``awready`` and ``wready`` are the
exception: each drives the load enable of its own group's output register,
because AXI4 needs the payload held until the handshake.

Stand-alone constraints
-----------------------

The sign-off constraints (``constraints/giau_gre/func.sdc`` and
``shift.sdc``) count every port budget from the clock's mean arrival at the
block's registers. They pick a register near that mean when they are read
and use it as the reference pin of every port delay, through a helper that
only the sign-off installation provides. The hand-off constraints give the
same budgets as plain numbers, so you can read them in any tool:

- Each clock is defined at its pin, with no driving cell, and propagated
  through the block's own tree.
- Every input delay is the budget plus the clock's mean arrival at the top
  level's registers, and every output delay is the budget minus that
  arrival. A ``-max`` delay uses the mean late arrival and a ``-min`` delay
  the mean early arrival, both with the 5% derates. The arrivals differ by
  corner, so there is one file for each mode and corner.
- Everything else is copied unchanged: uncertainty, derates, case analysis,
  the ``BUFx4_ASAP7_75t_R`` drivers of the data inputs, the 10 fF loads, the
  reset bounds and the crossing exceptions.

At SS, for example, the mean late arrival of ``clk`` is 508.1 ps, so the
500 ps budget of the R inputs becomes ``set_input_delay -max 1008.1`` and
``-min 441.2``. The sign-off constraints remain the definition of the budgets.
The two forms differ by a few picoseconds to a few tens of picoseconds
because the sign-off's reference register does not sit exactly at the mean,
and because its clock pins carry the ``BUFx4_ASAP7_75t_R`` driver.

The second revision's files are written from
``eco/constraints/giau_gre/func.sdc`` and from the base's ``shift.sdc``,
because its shift budgets are the base's.

The timing models hold their setup and hold values without the derates, and
each arc has one delay table, so they are optimistic at the boundary (on the
base revision up to 51 ps on input setup at SS and 27 ps on output hold).
Use them for planning, and time the boundary with the netlist and
parasitics.

Pins
----

The south edge carries the whole AXI4 port on M5 and M7, and the west edge the
command port, both clocks, both resets and the scan pins, on M4 and M6.
Within each AXI4 group the pins follow the AXI4 signal-table order (id, addr,
len, size, burst, lock, cache, prot, qos, valid, ready for AR and AW; data,
strb, last, valid, ready for W; id, data, resp, last, valid, ready for R; id,
resp, valid, ready for B), with bus bits ascending from west to east. The
controller's own port list was not available when the order was set, so the
order is open until the controller team confirms it. Both revisions' orders
are held in one pin-order file, ``flow/pins/pin_order.tcl``, which is the only
place to change them, and ``giau_gre_pins.txt`` of each revision is generated
from its routed database.

Scan
----

The block has 24 scan chains of SDFH flops, each within one clock domain.
Synchronizer flops are not scanned. Shift runs at 100 MHz on both clocks with
``scan_en`` = 1 and ``test_mode`` = 1, and both resets held inactive. In
``test_mode`` the reset synchronizers pass the reset pins straight through.
Every clock gate's test enable is tied to ``scan_en``. Sign-off times
``scan_en`` as an input at the shift rate, so every scan flop behind a clock
gate is timed in shift.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock
     - Flops
   * - 3:0, 7:4, 11:8, 15:12
     - ``u_tile0`` to ``u_tile3``, four each
     - ``clk``
     - 979 a tile (245, 245, 245 and 244)
   * - 19:16
     - ``u_gather``
     - ``clk``
     - 6,058 (1,515, 1,515, 1,515 and 1,513)
   * - 22:20
     - top
     - ``clk``
     - 4,569 (1,523 a chain)
   * - 23
     - top
     - ``fab_clk``
     - 390

After a shift you must apply both resets before functional use.

Power and IR drop
-----------------

Partitions put their supply pins on M6. The top routes to M7 and puts M7
straps over the whole die, which you feed from above. The static IR-drop
limit is 3% per rail. It is shared as 1% inside each partition and 2% in the
top, since the drops of the levels add, and your grid's drop down to the M7
straps must fit in what is left.

On the sustained workload (TT, activity of the bench's sustained run on the
final netlist), sign-off reads 138.5 mW for the whole block, of which
128.3 mW are the macros' assumed power (2.5 mW for each accumulator bank and
1.5 mW for each smaller macro) and 4.2 mW the clock. The partitions' own
runs read 25.7 mW for a tile and 21.6 mW for the gather.

.. list-table:: Static IR drop at the sustained workload's power
   :header-rows: 1

   * - Rail
     - Top (limit 2%)
     - ``gre_tile`` (limit 1%)
     - ``gre_gather`` (limit 1%)
     - Worst sum
     - Left to the die of the 3%
   * - ``VDD``
     - 1.20%
     - 0.73%
     - 0.78%
     - 1.98%
     - 1.02%
   * - ``VSS``
     - 1.18%
     - 0.78%
     - 0.72%
     - 1.96%
     - 1.04%

Each level's drop is computed with ideal supplies at its own pins, so the
sum adds the top's worst point to a partition's worst point, which is
pessimistic where they lie apart.

Estimates
---------

The SRAM macros have only a typical-corner view. At the partitions each
view's own corners are used, and at the top the write queue is timed with a
10% derate on its typical view, so every timing figure that includes a macro
is an estimate. Macro power is taken as 2.5 mW for each ``fakeram_256x128``
and 1.5 mW for each smaller macro, as the specification assumes, and cell
power comes from the sustained workload's activity on the final netlist.
