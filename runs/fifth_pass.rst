Fifth pass: a repeatable top, and a sixth clock balance
=======================================================

This pass makes the top's tree stage repeat from any folder, rebuilds every
level on a machine whose build folder started empty, and makes a sixth
attempt at the clock balance of the specification's clocking section
(review case DR11): every register of all levels within 100 ps of every
other and at most 595 ps after the clock port, read by
``checks/flat_timing`` as the late arrival at the slow corner.

The top's tree stage without the mirroring pass (420a908)
---------------------------------------------------------

The fourth pass found that the top's tree stage wrote another database in
another folder. The step is its last one, ``optimize_mirroring``: run on
one placed top (the recorded ``4_place.odb`` of 1c1e5a9, 11 threads), it
mirrored 9,469 cells in the repository's build folder and 9,470 in a
scratch folder, and 9,470 again in the build folder once a 3,000-character
variable was added to the environment. Run with an empty environment
(``env -i``), it repeated the recorded tree stage in the build folder and
not in the scratch folder. So the pass's result hangs on the session's
memory layout (its path and environment strings), not on its inputs.

Without the pass, four runs of the tree stage from that placement wrote the
same database byte for byte (MD5 beginning ``8f13b0ba``): two scratch
folders with paths of different lengths, one of them with the padded
environment and an empty HOME, and the build folder, at 11 threads. In one
pair of runs, 2 and 11 threads gave the same tree stage. The top's tree stage now leaves the pass
out (``flow/scripts/cts.tcl``); the partitions keep it, since their tree
stages came out byte for byte in the clean checkout of the fourth pass.

A rebuild on a new machine
--------------------------

This pass ran on a machine whose build folder was empty: every level was
rebuilt with ``make -j3 signoff THREADS=4`` at 6c789f8 from synthesis on,
in the repository's folder.

* ``gre_tile``: SIGNOFF PASS, 28 checks, ``record`` passed 17 of 17 (setup
  +58.5 ps, hold +6.9 ps, 97,274 um of wire, as recorded at de01817).
* ``gre_gather``: SIGNOFF PASS, 28 checks, ``record`` passed 17 of 17
  (setup +70.6 ps, hold +5.3 ps, 208,430 um of wire, as recorded at
  2e66a0f).
* ``giau_gre``: the tree stage wrote ``5_cts.odb`` with the MD5
  ``8f13b0ba70ce03c2666109ae36ae5e58``, which begins as that of the runs
  on the earlier machine (whose full sums were not kept).

The routing stage was stopped once its balance had run (below), changed
and started again from the tree stage's database; the tile's and the
gather's results were kept (``make -o``).

The global route and the balance also repeat. The routing stage of the
next section, run by ``make`` at 11 threads in the build folder, and a
trial of the same script at 4 threads with its results in a scratch folder
printed the same twelve balance lines (``FLW-0122``) to the last digit.

Sixth attempt: registers far from the tree, a ceiling, a longer reach
---------------------------------------------------------------------

On the top of 1c1e5a9 every register but four lay within 515.9 to
594.4 ps (flat, SS). The four were the reset synchronizers of ``clk`` at
the west edge, on a leaf 129 um from its parent, and no tree net within
reach could take their leaf. Three changes to
``flow/giau_gre/route/clock_balance.tcl`` (6c789f8):

* Registers far from the tree move. A leaf that drives only registers
  (at most eight) and the tree builder's dummy loads, more than 80 um from
  its parent, whose registers lie outside the window, loses its
  registers: they move, with the cells within 15 um that serve only them
  (tie cells, hold buffers), by one offset next to the top's leaf whose
  registers lie nearest the common centre, and hang on that leaf
  (``FLW-0125``). The old leaf and its dummy loads go. Leaves at the edge
  whose registers lie inside the window (port registers beside the
  partitions' pins) stay.
* The window's late edge is capped at 586 ps of the global-route
  estimate: on the top of 1c1e5a9 the latest branch read 592.5 ps there and
  594.4 ps in flat timing. Each pass is scored by its spread plus twice what
  its latest branch passes the cap, and the best pass is kept.
* A tree net takes one new branch a pass (three before: a pair of clock
  gates swapped between two nets pass after pass), ten passes run (four
  before), and a late clock gate with no faster flavor left takes the next
  size up.

The first routing run of this machine (6c789f8) moved the synchronizers::

   [INFO FLW-0126] Clock balance: leaf clkbuf_leaf_103_clk_regs, 131.9 um from its parent, clocks 4 registers at 622.5 to 623.3 ps, outside the window.
   [INFO FLW-0125] Clock balance: 4 registers of clkbuf_leaf_103_clk_regs, 131.9 um from its parent, moved with 14 cells to clkbuf_leaf_9_clk_regs (0.4 ps off the centre): ...
   [INFO FLW-0122] clock balance before: SS 525.6 to 644.4 ps (spread 118.9, median 567.8), FF 342.7 to 444.4 ps (spread 101.7, median 376.1), global-route estimate.
   [INFO FLW-0122] clock balance after, pass 1 kept: SS 529.8 to 633.7 ps (spread 104.0, median 557.2), FF 344.0 to 441.9 ps (spread 97.8, median 369.0), global-route estimate.

but the latest branch, at 633.7 ps in every pass, was now tile 1. The tree
builder of this tree stage had hung the clock pin buffers of tiles 1 and 3
(at x = 109 and 224 um, y = 166 um) on one leaf at (165, 79) um, south of
the gather, with the gather's own pin buffer. Read on a global route of the
tree stage's database (4 threads, stopped there): the leaf's output at
228.3 ps, tile 3's buffer input at 265.4 ps, tile 1's at 312.5 ps. Tile
1's branch ran 42 um on M2 and M3 south of the gather before it climbed to
M7, 84 ps of wire; tile 3's ran on M4 and M5, 37 ps. The pin buffer is
SLVT already, and no tree net within 100 um brought it back halfway; the
nearest ones early enough were the delay chain ahead of the register tree,
101 to 108 um away. The run was stopped before repair.

A branch with no flavor left now looks up to 120 um away (8664955). Two
trials on the same tree stage, stopped after the balance, gave:

=============  ===============  ======  ===============================
far reach      kept pass, SS    spread  latest branch
=============  ===============  ======  ===============================
120 um         533.9 to 595.8   61.9    ``clkbuf_leaf_105_clk_regs``
160 um         533.9 to 594.7   60.8    ``_19065_`` (a clock gate)
=============  ===============  ======  ===============================

In both, tile 1 moved onto ``delaynet_106_clk`` in the first pass. The
branches that stay above the cap are the command FIFO's read-side leaf
(``clkbuf_leaf_105_clk_regs``, 12 registers at the west edge, 113 um from
its parent, whose registers must stay by the command port) and a few clock
gates that move between nets from pass to pass within 5 to 10 ps. A third
trial took buffers out of the delay chain ahead of the register tree when
the registers behind it read later than the rest, as a group; they read
earlier (median 547.1 ps over 2,025 registers, against 565.3 ps over the
12,538 others), so it took none out and ended as the first trial. It was
not kept.

The routing stage of 8664955, from the same tree stage (11 threads, build
folder)::

   [INFO FLW-0071] 6_1_grt before repair: setup_slack_SS_ps -55.6 hold_slack_SS_ps -8.5 setup_slack_FF_ps 282.6 hold_slack_FF_ps -44.1 tns_ps -171.8
   [INFO FLW-0122] clock balance before: SS 525.6 to 644.4 ps (spread 118.9, median 567.8), FF 342.7 to 444.4 ps (spread 101.7, median 376.1), global-route estimate.
   [INFO FLW-0122] clock balance after, pass 7 kept: SS 533.9 to 595.8 ps (spread 61.9, median 559.4), FF 339.7 to 406.5 ps (spread 66.8, median 370.5), global-route estimate.
   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps -18.6 hold_slack_SS_ps 43.7 setup_slack_FF_ps 238.1 hold_slack_FF_ps 25.0 tns_ps -18.6 overflow 0
   [INFO FLW-0076] 6_route: 0 routing violations, 0 antenna violations.
   [INFO FLW-0096] 6_eco: setup_slack_SS_ps 25.6 hold_slack_SS_ps 44.4 setup_slack_FF_ps 264.0 hold_slack_FF_ps 12.8 tns_ps 0.0, 0 routing violations.

The one path left below zero at global route (-18.6 ps, from ``scan_in[13]``
into tile 3, on the tile's view) came out +25.6 ps worst over the top after
extraction. ``signoff run -j 14 signoff/giau_gre.toml --record`` read
SIGNOFF PASS with 29 checks (setup +31.0 ps, hold +12.8 ps).
``checks/flat_timing`` met the clock for the first time and failed on
setup::

   flat_timing SS func: func: worst setup slack -25.0 ps at u_tile3/gen_lane[0].u_lane.big_mantissa_q[4]$_SDFFCE_PN0P_/SI
   flat_timing SS func: clock clk: 14563 registers, insertion 592.0 ps at u_tile1/s5_slot[1]$_DFFE_PP_/CLK, earliest 518.4 ps at r_data[141]$_DFF_P_/CLK, skew 73.6 ps
   flat_timing FF func: clock clk: 14563 registers, insertion 403.0 ps at parser_rst_n$_DFF_P_/CLK, earliest 335.8 ps at u_tile2/gen_lane[3].u_lane.operand_sticky_limit[0]$_SDFFCE_PP0P_/CLK, skew 67.2 ps

Routed repair: the scan inputs' feedthroughs (39d71c1)
------------------------------------------------------

The failing path, read flat (SS, func): the scan input's budget of 500 ps
counts from the clock's arrival at a register near the mean of all levels,
550.9 ps; seven top buffers (six RVT, one LVT) and their wires take
``scan_in[13]`` from the west edge to tile 3's pin (1,501.2 ps), and inside
the tile a hold delay cell (146.2 ps) and an input buffer bring it to the
first scan flop at 1,705.0 ps, against 1,680.0 ps required. The top's own
timing, on the tile's view, counts the budget from the mean over its own
registers and the partitions' clock pins (515.0 ps on this top), so it had
about 36 ps more on every port path into a partition and passed it.

The routed-repair stage now sources a level's own steps from
``flow/LEVEL/eco/``. The top's step moves every buffer between a scan input
and the partition pin that it reaches through buffers alone to SLVT, and
takes a move back if the worst hold slack falls below the stage's margin::

   [INFO FLW-0128] 6_eco: 73 buffers on the scan inputs' feedthroughs to SLVT, 0 kept back for hold; worst setup 39.7 ps, worst hold 12.8 ps.
   [INFO FLW-0096] 6_eco: setup_slack_SS_ps 39.7 hold_slack_SS_ps 44.4 setup_slack_FF_ps 293.5 hold_slack_FF_ps 12.8 tns_ps 0.0, 0 routing violations.

The stage and the finishing stage ran again on the routed database of
8664955 (the routing stage did not change). The partitions' routed-repair
stage reads the same hook folder, where they have none; it was not run
again for them, and their databases are those of the rebuild above.

``signoff run -j 14 signoff/giau_gre.toml --record`` read SIGNOFF PASS with
29 checks (lock compared): setup +34.3 ps (SS), hold +12.8 ps (FF), worst
slew 0.2951 ns (limit 0.32), mean clock arrival 515.0 ps, skew 66.1 ps,
port skew 30.1 ps, IR drop 0.95% on VDD and 0.99% on VSS (limit 2%),
138.55 mW, 24,284 placed cells
(3,870.3 um2), 259,196 um of wire, 0 router and 0 DRC violations, LVS
clean. ``checks/targets.py`` passed (SLVT 1,640 of 24,284 top cells,
6.8%), ``checks/scan_shift`` shifted 800, 800 and 4,800 bits through the
tile, the gather and the top with 0 wrong, and ``checks/xprop --stage
final`` found no unknown control output in 700 samples.

``checks/flat_timing --jobs 2`` on the sign-off files::

   flat_timing SS func: func: worst setup slack 27.2 ps at scan_out[12]
   flat_timing SS func: func: worst hold slack 22.9 ps at u_gather/u_lookup.tags[741]$_DFFE_PP_/SI
   flat_timing SS func: clock clk: 14563 registers, insertion 592.0 ps at u_tile1/s5_slot[1]$_DFFE_PP_/CLK, earliest 518.4 ps at r_data[141]$_DFF_P_/CLK, skew 73.6 ps
   flat_timing FF func: func: worst hold slack 5.3 ps at u_gather/stream_end[11]$_SDFFE_PN0P_/SI
   flat_timing FF func: clock clk: 14563 registers, insertion 403.0 ps at parser_rst_n$_DFF_P_/CLK, earliest 335.8 ps at u_tile2/gen_lane[3].u_lane.operand_sticky_limit[0]$_SDFFCE_PP0P_/CLK, skew 67.2 ps
   flat_timing SS shift: shift, scan_en free: worst setup slack 722.3 ps at u_cmd_if.u_rsp_fifo.wr_bin[1]$_SDFFE_PP0P_/D
   flat_timing FF shift: shift, scan_en free: worst hold slack 5.3 ps at u_gather/stream_end[11]$_SDFFE_PN0P_/SI
   FLAT TIMING PASS

The clock balance through the hierarchy (DR11) is met: clk reaches every
register of all levels within 518.4 to 592.0 ps at SS (73.6 ps) and 335.8
to 403.0 ps at FF (67.2 ps); fab_clk 170.0 ps and 25.3 ps (SS). The late
arrivals over the levels (SS, sign-off parasitics):

============  ==========  ======  ======  ======
group         registers   first   mean    last
============  ==========  ======  ======  ======
top           4,589       518.4   551.2   588.9
``u_gather``  6,058       528.4   549.4   579.6
``u_tile0``   979         540.7   552.2   574.3
``u_tile1``   979         558.4   569.9   592.0
``u_tile2``   979         523.2   534.6   556.7
``u_tile3``   979         558.3   569.7   591.8
============  ==========  ======  ======  ======

The margin under the insertion limit is 3.0 ps, at tiles 1 and 3, whose
pin buffers the balance hung on new nets (tile 1 on the delay chain ahead
of the register tree). The global-route estimate read the latest branch
at 595.8 ps and flat timing the latest register at 592.0 ps.

The top from a clean checkout
-----------------------------

A clean clone of 3efa8c4 in another folder, with an empty environment
(``env -i``, only PATH, PDK_ROOT and PYTHON_EXE set) and an empty HOME, was
given the tile's and the gather's results and the top's synthesized
netlist of this pass, and ran ``make final-giau_gre`` (the top's stages at
11 threads, beside the CI run). Its floorplan, grid, placement and tree
stage databases came out byte for byte as those above (MD5 of
``5_cts.odb`` ``8f13b0ba70ce03c2666109ae36ae5e58``). Its routing stage
printed the same log as that of 8664955, figure for figure, up to global
route (``FLW-0073``, setup -18.6 ps, hold +25.0 ps), and wrote the same
route guides and, read back as DEF, the same global-routed design; the
binary ``6_1_grt.odb`` files differ in something that neither holds.
The detailed route, the routed repair (the same 73 swaps) and the finishing
stage followed with the same logs; the routed database read back as DEF,
the final netlist and the final DEF came out byte for byte as those of this
pass, and the final SPEF differs only in its date line. The binary
databases and the GDS differ byte for byte; the GDS was not compared by
content. The top's sign-off and own checks were not run on this copy.

Left open
---------

* ``make signoff`` was not run again, uninterrupted, from a clean checkout
  at the final commit: this pass rebuilt every level from an empty build
  folder, but restarted the top's routing stage after the far-reach change
  and its routed-repair and finishing stages after the feedthrough step.
  The tile's and the gather's stamps for the routed-repair stage changed
  with the hook folder, so such a run will run that stage again for them.
* The global router put 42 um of the clock net to tile 1's pin buffer on
  M2 and M3, though the routing stage gives clock nets M4 and up
  (``set_routing_layers -clock``); why was not looked into.
* The balance leaves 3 ps under the insertion limit, and its last passes
  move a few clock gates back and forth by 5 to 10 ps on the global-route
  estimate, so another tree stage can land on either side of the limit.
