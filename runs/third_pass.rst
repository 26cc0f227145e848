Third pass: the top signed off, a clean rebuild, and the clock balance
=====================================================================

This pass mends the top's last sign-off miss (two slew pins), runs
``make signoff`` from a clean checkout, and makes a fourth attempt at the
clock balance through the hierarchy (review case DR11).

Top: slew by threshold swaps (f24278d)
--------------------------------------

Sign-off's electrical check of the second-pass top read 0.3323 ns at
``r_id[2]$_DFF_P_/D`` and 0.3316 ns at ``hold4669/Y`` (limit 0.32 ns, SS),
on a 14 fF net driven by the RVT hold delay cell ``hold4669``
(``HB4xp67``). Timed with sign-off's own parasitics, that path had 141.9 ps
of hold slack at FF, so the delay cell could be faster: as LVT its rising
slew reads 268.7 ps and the path's hold 127.4 ps (as SLVT, 231.4 ps and
118.2 ps).

The routed-repair stage (``flow/scripts/eco.tcl``) now mends slew the way it
mends setup and hold, by threshold swaps that keep every footprint and pin:
the driver of each pin within 16 ps of the 320 ps limit moves one flavor
faster, and the move is taken back if the worst hold slack falls below the
stage's margin or below what it was. The flow's extraction found three pins
within the margin and the stage moved two delay cells::

   [INFO FLW-0086] 6_eco: 3 pins within 16 ps of the 320 ps slew limit.
   [INFO FLW-0093] 6_eco swap pass 0: 1 paths below the margin, 7 cells to SLVT, worst setup 13.4 ps.
   [INFO FLW-0084] 6_eco slew: hold4669 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L.
   [INFO FLW-0084] 6_eco slew: hold8975 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L.
   [INFO FLW-0085] 6_eco slew pass 0: 2 cells faster, 0 pins still within the margin.
   [INFO FLW-0096] 6_eco: setup_slack_SS_ps 13.4 hold_slack_SS_ps 46.8 setup_slack_FF_ps 250.5 hold_slack_FF_ps 16.7 tns_ps 0.0, 0 routing violations.

The tile and the gather have no pin within the margin (their worst slews at
sign-off are 0.2514 and 0.2811 ns), so the stage wrote their databases
unchanged and their later stages did not run again. The top's finishing
stage ran again (6 threads).

Sign-off (``signoff run -j 5 signoff/giau_gre.toml --record`` at f24278d,
with the row ``giau_gre:electrical`` removed from ``signoff/pending``)::

   PASS  electrical   ... slew/func/SS: 0 pins over; worst hold9140/Y 0.2963 ns (at most 0.32)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS giau_gre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run with the row still in place failed only on it ("nothing fails
under the pending row giau_gre:electrical: remove the row"). Setup +50.7 ps
(SS), hold +16.7 ps (FF, partitions' views), port skew 25.4 ps (limit
62.5 ps), IR drop 1.11%, 138.6 mW: the figures recorded in ``signoff.csv``
are those of the second pass, since the two swapped cells lie on no
critical path.

Flat timing on the new sign-off files (``checks/flat_timing --jobs 4``) reads
as in the second pass: setup +9.8 ps (SS), hold +3.1 ps (FF, func) and
+5.3 ps (FF, shift), clk insertion 651.7 ps and skew 130.8 ps at SS,
126.6 ps at FF. FLAT TIMING FAIL on the clock targets only.

On the new final netlist, ``checks/scan_shift giau_gre`` shifted 200 bits
through each of the 24 chains (4,800 bits, 0 wrong, SCAN SHIFT PASS), and
``checks/targets.py`` passed (SLVT 1,538 of 23,558 cells, 6.5%; 698 pins in
place).

Clock balance through the hierarchy: what the routed top shows
--------------------------------------------------------------

Read on the second-pass top with the sign-off netlists and parasitics of all
three levels (SS, late arrivals, the same sessions as
``checks/flat_timing``), the clk registers spread as follows:

============  ==========  ======  ======  ======
group         registers   first   mean    last
============  ==========  ======  ======  ======
top           4,589       550.3   583.4   651.7
``u_gather``  6,058       547.6   568.6   598.8
``u_tile0``   979         566.2   577.6   599.7
``u_tile1``   979         561.4   572.9   595.0
``u_tile2``   979         521.0   532.4   554.5
``u_tile3``   979         540.0   551.4   573.5
============  ==========  ======  ======  ======

All ps. The partitions' registers lie within 550 plus or minus 50 ps; the miss
is the top's own late registers (about 500 above 595 ps). The four latest are
the reset synchronizers (``u_clk_reset`` and ``u_clk_fab_reset``, 651 ps),
which the placer put by the reset ports at x = 3 um: their leaf buffer
``clkbuf_leaf_103_clk_regs`` stands beside them and its parent
``clkbuf_3_3_0_clk_regs`` at x = 132 um, so the stage between them takes
101.8 ps (early, SS) where its siblings take 20 to 35. Next come 188
registers at 630 to 640 ps behind RVT clock gates (``u_cmd_if.u_rsp_fifo``
and others), whose gate balancing hung them on delay chains.

Every buffer of the top's tree is SLVT, so after routing no swap can make a
branch faster: the whole path from the root chain to the reset
synchronizers is SLVT except the root buffer ``clk_root_delay_02963``
(BUFx4, RVT; as SLVT it would take 27.4 ps off every register). Measured by
single swaps on the routed top: a lightly loaded chain buffer moves 2.9 ps
from LVT to SLVT and 5.4 ps from RVT to LVT, ``clkbuf_3_3_0_clk_regs``
8.2 and 12.9 ps, ``clkbuf_leaf_103_clk_regs`` 14.0 and 26.8 ps.

Fourth attempt: an LVT tree, trimmed after routing
--------------------------------------------------

The balance was set on the placement estimate in all three earlier attempts,
and the routed result missed it by single branches. This attempt keeps the
tree builder's balance but corrects it on the extracted routes, by threshold
swaps of clock buffers and clock gates, which keep every footprint and pin so
that no wire changes:

* ``cts.tcl`` builds the top's tree of LVT buffers (the partitions' stay
  SLVT), so that each branch can be made faster or slower after routing.
* ``eco.tcl`` reads, on its extraction of the routed top, the arrival of clk
  at each top register and at each partition's clock pin, adds each
  partition's earliest and latest register latency behind its pin (read from
  the routed partition with its own parasitics in a session of its own: tile
  277.1 to 310.6 ps at SS, gather 276.2 to 327.4 ps), lays a window 85 ps
  wide ending at most at 585 ps over the median at each corner, and then,
  round by round, swaps for each register or partition outside the window
  the clock cell nearest the root whose other registers the swap would not
  push out, taking back any swap that lowers the worst setup or hold slack
  below its margin.

Its figures for the second-pass top, before and after the trim, agreed with
flat timing to 3 ps (spread 133.6 ps against 130.8, latest 651.7 ps against
651.7). On that top (SLVT tree, scratch copy) the trim made 105 swaps, all
slower or towards faster clock gates, and left the spread at 121.0 ps and the
latest register at 651.7 ps.

The LVT run (scratch checkout, 7 threads, patch in
``attempts/clock_trim_lvt.patch``)::

   [INFO FLW-0060] after the tree: clk at SS over 4589 registers, latency 542 to 609 ps, mean 562 ps, skew 68 ps.
   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps 34.3 hold_slack_SS_ps 46.6 setup_slack_FF_ps 267.6 hold_slack_FF_ps 25.0 tns_ps 0.0 overflow 0
   [INFO FLW-0076] 6_route: 0 routing violations, 0 antenna violations.
   [INFO FLW-0079] 6_eco clock balance before the trim: 4594 sinks, spread 139.7 ps, latest 685.2 ps, 3439 late and 622 early, window SS {500 585} FF {349 434}.
   [INFO FLW-0076] 6_eco clock balance after the trim: 668 swaps, spread 118.9 ps, latest 640.7 ps.
   [INFO FLW-0096] 6_eco: setup_slack_SS_ps 13.6 hold_slack_SS_ps 41.5 setup_slack_FF_ps 295.0 hold_slack_FF_ps 12.8 tns_ps 0.0, 0 routing violations.

The routed LVT tree came out later and wider than the SLVT one (685.2 ps and
139.7 ps before the trim); 668 swaps (629 faster, 39 slower) over 15 rounds
brought it to 640.7 ps and 118.9 ps, still over both limits, and the last
rounds found no cell left to swap. What limits it is the same branch as
before: the tree builder again fed the reset synchronizers at x = 3.6 um from
``clkbuf_3_3_0_clk_regs`` at x = 132 um, and that one stage took 137.7 ps
(501.8 to 639.5 ps). Every cell above it is shared with registers near the
window's early edge, so no swap there was allowed, and the cells of the
branch itself were already SLVT. The next registers are 19 ps earlier
(``parser_rst_n`` at 621.7 ps, a clock-domain synchronizer of the command
interface at 617.4 ps), also at the west edge.

Not kept: the committed flow stays as in the second pass, and the own check's
pending row stays with the second pass's figures. What the records point to
for a next attempt is the west-edge cluster itself: place the reset
synchronizers near the tree's centre, whose reset nets fan out over the whole
die in any case, or feed the cluster from the root chain, which passes
5 um from it, through a delay chain of its own.

make signoff from a clean checkout
----------------------------------

First run: a fresh clone of 1de1ff1 in a scratch folder, an empty HOME and
``make -j2 signoff THREADS=7`` (1 h 43 min).

* The tile and the gather were rebuilt from synthesis and ``signoff run``
  read SIGNOFF PASS for both, with the recorded figures (tile: setup
  +58.46 ps, hold +6.85 ps, 25.755 mW, 97,274 um of wire; gather: +70.63 ps,
  +5.33 ps, 21.596 mW, 208,430 um, 4,748.9 um2 of cells). The tile's
  synthesized netlist and its placed, tree, routed and final databases are
  byte for byte those recorded (made with 4 threads); only its GDS differs in
  bytes. The gather's databases differ in bytes from the recorded ones (made
  with 8 and 9 threads), while every figure of its stage reports and its
  sign-off is the same.
* The top stopped in its tree stage: hold repair after the tree reached its
  buffer cap (``[ERROR RSZ-0060] Max buffer count reached``, after
  ``Inserted 6227 hold buffers``; the recorded top had needed 4,772), so no
  top database, sign-off or own check could follow, and ``make`` failed.
  The own checks failed on the missing top files, as they should (scan shift,
  four-state simulation, flat timing and targets each "does not exist").

The cause was found by comparing the two builds stage by stage. The top's
floorplan and global placement were the same cell for cell, but the port
registers of the band group (``flow/giau_gre/floorplan.tcl``) were listed in
a different order: the script sorted the registers' odb handles, whose text
holds an address, so the order, and with it the legalization, changed from
run to run. The tree builder then saw sink regions 2 nm apart, built a
different tree (gate balancing spread 87 ps against 64), and hold repair
needed 1,455 more buffers. The tree stage, run again at 11 threads on that
placement, gave the 7-thread result again, so the thread count was not the
cause (the message of 365c8f9 names it as the cause; that was wrong).

Fixes (cfd03db): the band group is ordered by register name, and hold repair
after the tree may use up to 40% of the cells (the gather uses 11%, the tile
2%). Each level's stages also run at a pinned thread count now (tile 4,
gather 8, top 11; 365c8f9), since runs repeat exactly only at a fixed count.
With the group's order fixed, the top of any later build differs from the
signed-off one, which was built with one unrepeatable order.

Top rebuilt from the committed scripts (b5b1da8)
------------------------------------------------

With the band group ordered by name, the top was rebuilt from its floorplan
with the committed Makefile and scripts at 11 threads, in a scratch checkout
of b5b1da8 (``make -o build/gre_tile/6_final.gds -o
build/gre_gather/6_final.gds -o build/giau_gre/1_synth.v final-giau_gre``),
on the partitions' recorded views and GDS (copied; the tile's from de01817,
the gather's from 2e66a0f) and the recorded top netlist (its synthesis inputs
are unchanged)::

   [INFO FLW-0052] Placed 320 W, AR and AW port registers in the band.
   [INFO FLW-0066] Gate balancing pass 0: moved 28 clock gates, register spread 64 ps at SS.
   [INFO FLW-0064] Added 1 buffers ahead of the tree root, mean latency 550 ps at SS.
   [INFO RSZ-0032] Inserted 4768 hold buffers.
   [INFO FLW-0065] 5_cts: worst setup slack 12.9 ps, TNS 0.0 ps, worst hold slack 9.4 ps.
   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps -8.3 hold_slack_SS_ps 40.6 setup_slack_FF_ps 241.8 hold_slack_FF_ps 25.1 tns_ps -8.3 overflow 0
   [INFO FLW-0076] 6_route: 0 routing violations, 0 antenna violations.
   [INFO FLW-0086] 6_eco: 11 pins within 16 ps of the 320 ps slew limit.
   [INFO FLW-0085] 6_eco slew pass 0: 6 cells faster, 1 pins still within the margin.
   [INFO FLW-0096] 6_eco: setup_slack_SS_ps 12.1 hold_slack_SS_ps 41.4 setup_slack_FF_ps 255.4 hold_slack_FF_ps 17.4 tns_ps 0.0, 0 routing violations.

The tree came out as in the second pass (the same gate moves, root chain and
partition pin arrivals), with 4,768 hold buffers where the second pass had
4,772. The routed-repair stage found 11 pins near the slew limit and moved
six cells; the one left is ``tile_data[84]$_DFF_P_/SI``, whose driver could
not move without taking hold below its margin (sign-off reads it at
0.3087 ns, under the limit).

Sign-off of this top: ``signoff run -j 14`` in the scratch checkout read
SIGNOFF PASS with 28 checks (its lock check was not applicable there). The
results were then copied into the repository's build folder and
``signoff run -j 10 signoff/giau_gre.toml --record`` there read::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 789 s
   SIGNOFF PASS giau_gre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
 Setup
+33.3 ps (SS), hold +17.4 ps (FF, partitions' views), worst slew 0.3087 ns,
mean clock arrival 548.5 ps, skew 72.6 ps, port skew 30.3 ps, IR drop 1.11%
on VDD, 0 DRC violations, LVS clean, 138.59 mW, 23,573 placed cells.

Own checks on it: ``checks/scan_shift giau_gre`` 4,800 bits over 24 chains,
0 wrong (PASS); ``checks/targets.py`` PASS; ``checks/flat_timing``::

   flat_timing SS func: func: worst setup slack 6.0 ps at u_tile3/gen_lane[0].u_lane.big_mantissa_q[4]$_SDFFCE_PN0P_/SI
   flat_timing SS func: clock clk: 14563 registers, insertion 635.0 ps at u_cmd_if.u_rsp_fifo.storage[2][18]$_DFFE_PP_/CLK, earliest 529.5 ps at u_tile2/gen_lane[3].u_lane.operand_sticky_limit[0]$_SDFFCE_PP0P_/CLK, skew 105.5 ps
   flat_timing FF func: func: worst hold slack 5.3 ps at u_gather/stream_end[11]$_SDFFE_PN0P_/SI
   flat_timing FF func: clock clk: 14563 registers, insertion 434.2 ps at u_clk_reset.sync$_DFF_PN0_/CLK, earliest 336.3 ps at u_tile2/gen_lane[3].u_lane.operand_sticky_limit[0]$_SDFFCE_PP0P_/CLK, skew 97.9 ps
   flat_timing FF shift: shift, scan_en free: worst hold slack 5.3 ps at u_gather/stream_end[11]$_SDFFE_PN0P_/SI
   FLAT TIMING FAIL

Setup and hold pass flat in both modes (SS hold +22.9 ps func and shift).
The clock misses again at SS: insertion 635.0 ps and skew 105.5 ps; at FF
the skew is 97.9 ps, inside the limit.

The gather's tree and global route were also rerun at b5b1da8 in the working
build (8 threads): 3,090 hold buffers and global-route figures identical to
the second pass (setup +40.3 ps SS, hold +7.6 ps FF, 0 overflow). Its
detailed route was stopped in its eleventh iteration to free the cores for
the top, so the gather's routed results stay those of 2e66a0f, whose detailed
route ran at 9 threads from its global route; a rebuild at the pinned 8
threads need not repeat that route cell for cell. The first clean run's
gather, at 7 threads throughout, routed with 0 violations and signed off with
the recorded figures.

CI
--

``.ci/run`` passed in a clean clone with an empty HOME at cfd03db (1,082 s,
beside other runs) and at 0e1c81c (861 s); the later commits change only
records and the README.
