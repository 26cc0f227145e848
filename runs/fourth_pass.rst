Fourth pass: the clock balance through the hierarchy
====================================================

This pass makes a fifth attempt at the clock balance of the specification's
clocking section (review case DR11): every register of all levels within
100 ps of every other and at most 595 ps after the clock port, both read by
``checks/flat_timing`` as the late arrival at the slow corner. The top of
b5b1da8 read 635.0 ps and 105.5 ps.

What the routed top showed
--------------------------

The top's register latencies were read three ways on the top of b5b1da8
(midway between early and late, SS): on the placement estimate of its tree
stage, on the global-route estimate, and with sign-off's extracted
parasitics.

==========================  ======  ======  ======  ===============
estimate                    first   mean    last    error per branch
==========================  ======  ======  ======  ===============
placement (tree stage)      506.4   548.7   581.7   13.7 ps (sd)
global route                563.4   602.3   651.3   6.3 ps (sd)
extracted (sign-off SPEF)   518.1   548.5   590.8   reference
==========================  ======  ======  ======  ===============

All ps, over the 4,589 top registers. The placement estimate had the mean
right but single branches up to 22 ps off either way, which is why the tree
stage's balance (gate balancing within 15 ps) came apart after routing: the
response FIFO's clock gates came out 40 ps late, the reset synchronizers'
leaf 129 um from its parent. The global-route estimate reads every latency
about 53 ps late, but from branch to branch it tracks extraction within
6.3 ps (4.2 ps after a linear fit), so it can balance branches against each
other.

The partitions' registers lie behind their clock pins at 256.5 to 288.8 ps
(tile) and 255.0 to 299.9 ps (gather), read from each routed partition with
its own parasitics. On the b5b1da8 top the four tile pins were reached 43 ps
apart (tile2 earliest), which alone set the earliest register of all levels.

make signoff from a clean checkout, end to end
----------------------------------------------

A fresh clone of c511d71 in a scratch folder, an empty HOME and
``make -j3 signoff THREADS=4`` ran every stage of every level and every
check, and finished in 167 min (beside other runs). It is the first
complete run of ``make signoff``; it ended in failure, for the two reasons
below.

======================  ==================================================
step                    result
======================  ==================================================
``gre_tile``            rebuilt, SIGNOFF PASS, 27 checks
``gre_gather``          rebuilt, SIGNOFF PASS, 27 checks
``giau_gre``            rebuilt, SIGNOFF FAIL on ``record`` alone (28
                        passed): cell area 3,874.8 um2 against the
                        recorded 3,795.9 (2% allowed); setup +21.0 ps,
                        hold +15.6 ps
scan shift              800, 800 and 4,800 bits, 0 wrong: PASS
four-state simulation   0 unknown control outputs: PASS
flat timing             setup +20.2 ps, hold +5.3 ps; clk 664.4 ps and
                        131.3 ps at SS, 127.2 ps skew at FF: FAIL
targets                 PASS
======================  ==================================================

The tile's databases and every partition view came out byte for byte as
recorded, and so did the top's floorplan, power grid and placement. The
top's tree stage did not. The first line of its log that differs is that of
its last step, ``optimize_mirroring``: 9,474 mirrored cells where the
recorded run mirrored 9,473 (``DPL-0020``), from the same placement and
scripts at the same thread count. Global routing and hold repair then
diverged (524 and 417 hold buffers at global route against 749, 74 and 1),
so the top's cell area moved by 2.1% and its clock came out worse than the
recorded top's (664.4 ps and 131.3 ps against 635.0 ps and 105.5 ps).

Two repeat runs narrow this down. The tree stage of the current scripts,
run twice at the same time from the top's placement in two scratch folders
whose paths have the same length (11 threads each), wrote the same database
byte for byte (9,470 mirrored cells), while the same stage run by ``make``
in the repository's build folder had mirrored 9,469 and written another.
Three sessions of ``optimize_mirroring`` alone on the placed top, in one
folder, gave the same 444 mirrored cells and orientations. So the stage
repeats in the same surroundings and not across folders, which points to an
order taken from object addresses inside the tool (as with the band group's
order that cfd03db fixed), but the step that does it was not found. Until
it is, a rebuild of the top need not repeat the recorded top, and
sign-off's ``record`` check can fail on a clean rebuild. This stays open.

Fifth attempt: balance at global route
--------------------------------------

Two changes (bbac146 to 1c1e5a9):

* The top's tree stage aims at 515 ps instead of 550 ps, so it adds no
  buffer ahead of the tree's root (``cts.tcl``). The insertion limit is read
  on the late arrival, about 7% above the midway latency that the stage
  balances.
* The routing stage sources ``flow/giau_gre/route/clock_balance.tcl`` after
  its first global route. It reads each routed partition's register
  latencies in a session of its own, then takes as branches every clock
  gate, every leaf buffer that drives only registers and each partition's
  clock pin buffer, and lays a window 70 ps wide (global-route estimate)
  around the median of all registers. Each branch with registers outside the
  window is hung on another tree net of the same clock, within 60 um, whose
  arrival plus 0.2 ps/um of wire brings it at least halfway back, at most
  three new loads a net a pass; a branch that no net serves moves one
  threshold flavor faster or slower. Four passes run, each routed again
  incrementally, and the pass with the narrowest spread at SS is kept.

Two faults of the first runs were fixed on the way: a loop variable at file
level overwrote the routing stage's corner list (``STA-0134``, 56d6adf), and
the incremental global route after the second repair round overflowed, since
it runs no congestion iterations; the stage now routes every net again then
(1c1e5a9). The balance scripts live in ``flow/giau_gre/route/``, which only
the top's routing stage reads (d428faa); the top's floorplan, grid and
placement were rebuilt byte for byte as at b5b1da8 on the way.

The run (11 threads, repository build folder, on the partitions' recorded
views and GDS; the tree stage from its placement, the rest from there)::

   [INFO FLW-0064] Added 0 buffers ahead of the tree root, mean latency 518 ps at SS.
   [INFO RSZ-0032] Inserted 4458 hold buffers.
   [INFO FLW-0122] clock balance before: SS 514.8 to 624.6 ps (spread 109.8, median 557.3), FF 334.6 to 429.3 ps (spread 94.7, median 366.2), global-route estimate.
   [INFO FLW-0122] clock balance after, pass 3 kept: SS 523.0 to 592.5 ps (spread 69.5, median 557.3), FF 337.7 to 403.7 ps (spread 66.1, median 366.2), global-route estimate.
   [WARNING FLW-0078] Incremental routing after repair round 1 overflows (GRT-0116). Routing every net again.
   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps -20.4 hold_slack_SS_ps 50.7 setup_slack_FF_ps 228.8 hold_slack_FF_ps 25.1 tns_ps -25.3 overflow 0
   [INFO FLW-0076] 6_route: 0 routing violations, 0 antenna violations.
   [INFO FLW-0096] 6_eco: setup_slack_SS_ps 13.7 hold_slack_SS_ps 46.2 setup_slack_FF_ps 259.9 hold_slack_FF_ps 19.3 tns_ps 0.0, 0 routing violations.

``signoff run -j 14 signoff/giau_gre.toml --record`` read SIGNOFF PASS with
29 checks (lock compared): setup +27.2 ps (SS), hold +19.3 ps (FF), mean
clock arrival 519.4 ps, port skew 28.2 ps (limit 62.5), IR drop 1.02%,
138.74 mW, 24,563 placed cells (3,897.1 um2), 0 DRC violations, LVS clean.
``checks/scan_shift giau_gre`` shifted 4,800 bits through 24 chains with 0
wrong, ``checks/xprop --stage final`` and ``checks/targets.py`` passed
(SLVT 1,531 of 24,563 cells, 6.2%).

``checks/flat_timing --jobs 4`` on the sign-off files::

   flat_timing SS func: func: worst setup slack 4.3 ps at u_tile3/gen_lane[0].u_lane.big_mantissa_q[4]$_SDFFCE_PN0P_/SI
   flat_timing SS func: clock clk: 14563 registers, insertion 634.5 ps at u_clk_reset.sync$_DFF_PN0_/CLK, earliest 515.9 ps at u_tile2/gen_lane[3].u_lane.operand_sticky_limit[0]$_SDFFCE_PP0P_/CLK, skew 118.6 ps
   flat_timing FF func: func: worst hold slack 5.3 ps at u_gather/stream_end[11]$_SDFFE_PN0P_/SI
   flat_timing FF func: clock clk: 14563 registers, insertion 451.0 ps at u_clk_reset.sync$_DFF_PN0_/CLK, earliest 329.7 ps at u_tile2/gen_lane[3].u_lane.operand_sticky_limit[0]$_SDFFCE_PP0P_/CLK, skew 121.2 ps
   FLAT TIMING FAIL

Setup and hold pass flat in both modes (hold +22.9 ps at SS). The clock
misses, and by more than the b5b1da8 top on skew. The late arrivals over
the levels (SS, the same sessions with the flow's parasitics for the top):

============  ==========  ======  ======  ======
group         registers   first   mean    last
============  ==========  ======  ======  ======
top           4,589       524.8   556.3   634.5
``u_gather``  6,058       532.8   553.8   584.0
``u_tile0``   979         552.9   564.3   586.4
``u_tile1``   979         545.5   556.9   579.0
``u_tile2``   979         515.9   527.3   549.4
``u_tile3``   979         538.8   550.2   572.3
============  ==========  ======  ======  ======

Every register but four lies between 515.9 ps and 594.4 ps (78.5 ps). The
four are the reset synchronizers of ``clk`` (``u_clk_reset`` and
``u_clk_fab_reset``, 634.5 ps): their leaf buffer also drives one of the
tree builder's dummy loads (``clkload11``), which the balance script took
for a clock cell, so it neither moved that leaf nor counted its registers
in its spread. ``u_tile2`` is the earliest, with its clock pin buffer moved
two flavors slower.

Trial: dummy loads
------------------

The balance was changed to move leaves that also drive dummy loads and to
count every register (``attempts/clock_balance_dummy_loads.patch``) and
the routing stage run again in a scratch checkout. The reset synchronizers'
leaf, 129 um from its parent at the west edge, then stood out at 624.6 ps
(global-route estimate) before balancing and 611.4 ps after: no tree net
within 60 um could bring it earlier, and its buffer is already SLVT. The
kept pass was wider (88.5 ps against 69.5 ps), so the run was stopped at
global route and the change taken back (88d2d4f). What the records point to
is the synchronizers' placement itself.

Trial: reset synchronizers by the tree
--------------------------------------

The four synchronizer flops were then put in a placement region 8 um square
in the middle of the top region, among the tree's leaves
(``attempts/reset_sync_region.patch``), and the top rebuilt from its
floorplan in a scratch checkout (11 threads). The region changed the whole
placement. The tree stage's mean latency rose from 518 ps to 556 ps, with
no root buffer to take out, and hold repair after the tree needed 6,811
buffers (4,458 before). At global route, before repair, setup read -77.1 ps
(-48.9 ps before), and the balance ended at a spread of 99.9 ps (69.5 ps
before), with the partitions' pin buffers at both ends (515.4 ps and
615.3 ps). The run was stopped there, since neither the level nor the
spread could come out better than in the fifth attempt. Not kept.

A second trial left the placement as it was and moved only the four flops
(and the tie cells beside them) to the centroid of the top's registers,
(143.2, 60.2) um, at the start of the tree stage
(``attempts/reset_sync_move.patch``; tree stage and global route in a
scratch folder, 11 threads). The tree builder still gave another tree:
mean 552 ps (518 ps before), 6,770 hold buffers, and at global route a
balanced spread of 85.5 ps around a median of 576.3 ps (69.5 ps around
557.3 ps before). Stopped at global route, not kept. The tree builder's
result moves a long way for a small change of its sinks, so the
synchronizers' branch may need a tree net of its own, built after the tree.

Not closed
----------

The clock balance through the hierarchy stays open after five attempts and
three trials, with the pending row ``own:flat_timing`` at this top's figures.
Placing the synchronizers elsewhere, by region or by moving them before
the tree, changed the whole tree, so a next attempt should leave the tree
as it is and feed the synchronizers' leaf from a tree net of its own,
started from the root after the tree is built and balanced with the rest. The
committed flow is the one of this run (1c1e5a9 and 88d2d4f build the same
top).
