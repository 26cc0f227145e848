Giau-GRE integration notes
==========================

Giau-GRE is delivered as one hard block, ``giau_gre``, in ASAP7. It contains
two hardened partitions (``gre_gather`` and four ``gre_tile``) and 21 SRAM
macros, runs its engine on ``clk`` at 800 MHz and its command stream on
``fab_clk`` at 600 MHz, and connects to the pseudo-channel controller through
one AXI4 manager port on its south edge. The outline, rederived from the first
placed netlists, is 324.432 um by 206.52 um, and it is fixed at RTL freeze. Two revisions are delivered, the base and the second stepping, which
differ only in the south-edge pin order and the AXI4 port budgets.

The design is not signed off. The README holds the current state of every
level, the measured figures and the open sign-off items. Figures on this page
that come from the plan rather than from a run are marked as planned.

Hand-off views
--------------

Every view is built per level (``gre_tile``, ``gre_gather``, ``giau_gre``)
into ``build/LEVEL/``. The top is built on the partitions' abstracts and
timing models.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
     - Built from
   * - Synthesized netlist (before scan)
     - ``synth-LEVEL``
     - ``1_synth.v``
     - RTL, by Yosys in the ORFS synthesis step
   * - LEF abstract
     - ``views-LEVEL``
     - ``views/LEVEL.lef``
     - the placed database
   * - Liberty, corners SS, TT and FF
     - ``views-LEVEL``
     - ``views/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the placed database with parasitics estimated from placement, so
       the arcs are estimates
   * - SDC, modes ``func`` and ``shift``
     - none, source files
     - ``constraints/LEVEL/func.sdc``, ``shift.sdc``
     - written by hand. ``flow.sdc`` serves the flow only and leaves
       ``scan_en`` free
   * - Routed database and GDS
     - no stage yet
     - ``6_final.odb``, ``6_final.gds``
     - the Makefile has no clock tree, routing or GDS stage yet
   * - Final netlist and SPEF per corner
     - none
     - under ``build/signoff/LEVEL/``
     - written by a sign-off run from the routed database
   * - Second stepping database, GDS and views
     - no stage yet
     -
     - the ECO script on the routed base database

``make signoff`` builds what the flow has stages for at every level and then
runs sign-off, whose checks on the layout fail until the routed database and
GDS exist.

The Liberty views are written one corner per session from an SDC without the
port driving cell, because a timing model otherwise counts that cell into
every arc and the parent counts it again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 1.25 ns, setup uncertainty 35 ps, hold 8 ps
   * - ``fab_clk``
     - 1.6667 ns, asynchronous to ``clk``, setup uncertainty 50 ps, hold
       8 ps
   * - ``rst_n``
     - active low, asynchronous assertion, at least 16 ``fab_clk`` cycles
       (26.7 ns). It is also the AXI4 interface reset, so the controller
       must be reset with it
   * - ``fab_rst_n``
     - active low, asynchronous assertion, at least 16 ``fab_clk`` cycles
       (26.7 ns)

You must keep both clocks running throughout any reset, at power-up
included, because each half of the two clock-crossing FIFOs stops and clears
only on edges of its own clock. The resets can be asserted alone, together or
in any order, and their release is synchronized inside the block. Each reset
pin is timed to reach its synchronizers within 1.25 ns and has no hold check.
What each reset clears is given in the interface page (Resets), and the
derivation of the minimum length in the specification (Clocks, resets and
test).

The clock tree inside the block is at most 595 ps deep from each clock pin to
every register of all three levels, with at most 100 ps of skew per domain.
Port budgets below are counted from the mean arrival of the clock at the
block's registers, so your clock at the controller should arrive in step with
that point, not with the block's clock pin.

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
     - Second stepping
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
   * - every port in ``shift``
     - both at 10 ns
     - 2.5 ns
     - 2.5 ns

Every AXI4 output leaves a register with no logic after it, except the fixed
fields (``arsize``, ``wstrb`` and the like), which are tied constants. Every R
and B input enters a register. ``arready``, ``awready`` and ``wready`` are the
exception: each drives the load enable of its own group's output register,
because AXI4 needs the payload held until the handshake.

Pins and revisions
------------------

The south edge carries the whole AXI4 port on M5 and M7. Within each group the
pins follow the AXI4 signal-table order, with bus bits ascending from west to
east. The west edge carries the command port, both clocks, both resets and the
scan pins, on M4 and M6.

.. list-table:: South edge, from west to east
   :header-rows: 1

   * - Revision
     - West third
     - Middle third
     - East third
   * - Base
     - AR, AW
     - R, B
     - W
   * - Second stepping
     - W
     - R, B
     - AR, AW

Both orders are held in one pin-order file, ``flow/pins/pin_order.tcl``,
which is the only place to change them. The controller's own port list was
not available when the order was set, so you should check the file against
it. The second stepping is made by an ECO script on the routed base database.
It moves the W, AR and AW pins and re-buffers their register-to-pin wires in
the pin band, while the partitions, macros, clock tree and every other pin
stay where they are. Both revisions must be proved equivalent to the same
frozen RTL and signed off.

Scan
----

The block has 24 scan chains of SDFH flops, each within one clock domain.
Synchronizer flops are not scanned. Shift runs at 100 MHz on both clocks with
``scan_en`` = 1 and ``test_mode`` = 1, and both resets held inactive. In
``test_mode`` the reset synchronizers pass the reset pins straight through.
Every clock gate's test enable is tied to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock
   * - 3:0, 7:4, 11:8, 15:12
     - ``u_tile0`` to ``u_tile3``, four each
     - ``clk``
   * - 19:16
     - ``u_gather``
     - ``clk``
   * - 22:20
     - top
     - ``clk``
   * - 23
     - top
     - ``fab_clk``

Chain lengths are known only after stitching on the placed design. After a
shift you must apply both resets before functional use.

Power
-----

Partitions put their supply pins on M6. The top routes to M7 and puts M7
straps over the whole die, which you feed from above. The static IR-drop limit
is 3% per rail, shared as 1% inside each partition and 2% in the top, since
the drops of the levels add. Your grid's drop down to the M7 straps is
outside this budget.

.. list-table:: Macro power assumed for IR drop (planned)
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram_256x128`` (accumulator banks)
     - 16
     - 2.5 mW
     - 40 mW
   * - ``fakeram7_64x256``, ``fakeram7_64x28``, ``fakeram_256x64``
     - 5
     - 1.5 mW
     - 7.5 mW

Cell power comes from the sustained workload's activity on the final
netlist, which needs the routed database. The SRAM macros have only a
typical-corner view, timed with a 10% derate, so every figure that rests on
them is an estimate.
