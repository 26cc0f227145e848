Sixteenth pass: the second revision on the mended top, and two causes
=====================================================================

The RTL is that of befe092 (RTL freeze), unchanged in this pass, and so are
the base layouts of the fifteenth pass (runs/fifteenth_pass.rst): tile
b3813a0e, gather ab93ea1c, top e5547fc3 (MD5 of each 6_final.def). Machine:
15 cores at 2.0 GHz, stage threads as pinned in the Makefile (top 11).
``signoff`` 1.6d.

A kept net for the second revision
----------------------------------

The fifteenth pass's run of ``flow/eco/revision.tcl`` freed every band net
and, from its third routing round on, kept one violation::

   violation type: Metal Spacing  srcs: net:_01363_ net:VDD  bbox = (155.1060, 12.6730) - (155.1200, 12.7070) on Layer M3

Read on the base's routed database, ``_01363_`` runs from the QN pin of
``r_data[67]`` to the hold buffer ``hold5767`` and lies on M3 at
x = 154.980 to 154.998 um, y = 12.636 to 14.436 um, beside the via stack at
x = 155.1 um; 179 other signal nets and 13 clock nets have M3 wire within
x = 154.2 to 156.0 um and y = 11.5 to 22.0 um there. Neither of its two cells is
in the list of cells that the revision's edit step adds or moves
(``reports/revision_cells.txt``, 1,600 names). ``flow/eco/keep_nets.txt``
now keeps it::

   r_data67_hold  r_data??67??$_DFF_P_/QN  HB4xp67_ASAP7_75t_R/A  M3  154.99  12.8

The first form of the rule, ``r_data?67?$_DFF_P_/QN``, matched no net
(FLW-0217, the script stopped): the database writes a bus bit's brackets
with a backslash, so ``?`` stood for one character where there are two.
The script stopping there is the check on a rule that matches nothing,
seen to fail on a bad input. The point (154.99, 12.8) um is chosen so that
``_01379_`` (``r_data[51]`` to its hold buffer, at x = 155.45 um,
y = 13.41 to 13.51 um), whose driver and load have the same masters, lies
more than 0.5 um away.

The gather's tree stage, run again
----------------------------------

The gather's tree stage was run twice on the same placed database at 8
threads: first in the build of the fourteenth pass (its routing and
everything after come from that run, 5_cts.odb MD5 9d04180d), then again
when a change to the stage's scripts rewrote its stamp (5_cts.odb
ac670e4c). Their logs,
with elapsed times and memory lines taken out, have 3,594 lines each and
differ in two lines only, both at the last step, the mirroring pass after
the final legalization::

   3507c3507
   < [INFO DPL-0020] Mirrored 13314 instances
   > [INFO DPL-0020] Mirrored 13312 instances
   3509c3509
   < [INFO DPL-0022] HPWL after           169652.9 u
   > [INFO DPL-0022] HPWL after           169652.7 u

Everything before it (tree, repairs, 3,221 hold buffers, legalization)
reads the same. This is the effect for which ``flow/scripts/cts.tcl``
already leaves the mirroring pass out at the top, where the same placed
database gave 9,469 or 9,470 mirrored cells depending on the session's
folder and environment. The partitions keep the pass because their tree
stages had come out byte for byte in a clean checkout; this run shows that
the gather's does not always. Leaving the pass out at the partitions as
well would end it, but it changes the gather's tree stage and so its
layout, the top's and the second revision's, which need a new build and
sign-off of every level; it is not done in this pass.

``signoff run -j 3 signoff/giau_gre_eco.toml`` on this layout (00:49 to
01:12, stopped when the base top changed) had read::

   PASS  structure, equiv, crossings, placement, frozen (4 of 4), grid, bench (15 of 15), parasitics, corners, lvs (7 of 7), coverage, routing (6 of 6), macros, power
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 59 pins over; worst output3158/A 1.533 ns (at most 0.32), output3170/A 1.379 ns (at most 0.32)
   FAIL  slack        37 of 42 items passed
         fail setup/func/SS: -0.14425 ns (at least 0), scan_in[13] to u_tile3/scan_in[1]; 5 of 11490 endpoints miss, by 0.4099 ns in all
         fail output_setup/func/SS: -0.32276 ns (at least 0), m_axi_wdata[223]$_DFFE_PP_/QN to m_axi_wdata[223]; 46 of 396 endpoints miss, by 7.114 ns in all
         fail output_setup/func/FF: -0.15721 ns (at least 0), m_axi_wdata[223]$_DFFE_PP_/QN to m_axi_wdata[223]; 20 of 396 endpoints miss, by 1.58 ns in all

The drc, rtl and mutants checks had not finished. Sign-off's figure for
the W outputs (-322.8 ps at SS) is 27 ps worse than the script's.

Flat clk insertion: why the routing stage's balance let tile 1 through
--------------------------------------------------------------------

The top's routing stage balances the clock on the global-route estimate
(``flow/giau_gre/route/clock_balance.tcl``) and keeps the latest branch at
or below a ceiling of 586 ps, which leaves room under the specification's
595 ps. Its log on the routed top of the fifteenth pass gives each
partition's registers behind its clk pin, read from the routed partition
(midway between early and late arrival, SS)::

   [INFO FLW-0121] gre_tile registers behind clk: SS {979.0 256.5 267.3 288.8} FF {979.0 154.1 163.2 180.8}.

and lists tile 1's branch, with a centre of 552.2 ps, among the earliest
branches; its latest register there is 552.2 + (288.8 - 256.5) / 2 =
568.3 ps, 17.7 ps under the ceiling, so the balance did not touch it.
Flat timing (``checks/flat_timing``, sign-off extraction of every level,
late arrivals) reads that tile's latest register at 597.1 ps: 28.8 ps
later than the balance's figure. For the top's own registers the ceiling
was set from a top whose latest branch read 592.5 ps in the balance and
594.4 ps in flat timing, 1.9 ps apart. A partition branch's figure adds
the partition's extracted, midway latency to the global-route estimate of
the top's part, while flat timing takes late arrivals through both parts,
so the two measures differ more for a partition branch than for a top
register, and the ceiling does not bound the partitions' registers. A
correction belongs in the balance (a partition's late latencies, and a
margin for its branch measured against flat timing) and needs the top's
routing stage run again, with a new sign-off of the top and a new second
revision after it; the next section does the first part.

Read on the routed tile (b3813a0e) by ``partition_latency.tcl`` with late
arrivals, its registers lie 277.1 to 310.6 ps behind its clk pin at SS,
against 256.5 to 288.8 ps midway: the latest 21.8 ps later.

The top routed again, with partition branches on late arrivals
------------------------------------------------------------

``flow/giau_gre/route/partition_latency.tcl`` now writes each partition's
register latencies as late arrivals, the measure of flat timing, so the
balance adds a partition's late latency to the global-route estimate of
its clk pin, as flat timing adds them. Nothing else changed. The top's
routing, repair and finishing stages ran on the tree stage's database of
the fourteenth pass (5_cts.odb unchanged) at 11 threads, by the stages'
own commands from a checkout of ac512ee with this change (22:58 to 00:55;
the same commands that make runs), and the results were copied into
build/giau_gre with their stamps rewritten by make::

   [INFO FLW-0121] gre_tile registers behind clk: SS {979.0 277.1 288.5 310.6} FF {979.0 165.6 175.5 192.2}.
   [INFO FLW-0121] gre_gather registers behind clk: SS {6060.0 272.3 299.4 322.6} FF {6060.0 168.9 188.4 207.6}.
   [INFO FLW-0122] clock balance before: SS 561.0 to 632.4 ps (spread 71.4, median 592.8), FF 371.7 to 442.9 ps (spread 71.2, median 395.7), global-route estimate.
   clock balance move: u_tile0_clk_buffer3368 570.9 to 604.4 ps, by -22.4 ps from clknet_leaf_22_clk to delaynet_95_clk, expected miss 2.7 ps
   clock balance move: u_tile1_clk_buffer3369 572.7 to 606.3 ps, by -24.3 ps from clknet_leaf_4_clk to delaynet_94_clk, expected miss 1.8 ps
   clock balance move: u_tile2_clk_buffer3370 576.0 to 609.5 ps, by -27.5 ps from clknet_leaf_15_clk to clknet_1_1_0_clk, expected miss 8.1 ps
   [INFO FLW-0122] clock balance after, pass 5 kept: SS 534.8 to 594.8 ps (spread 59.9, median 568.0), FF 351.1 to 420.1 ps (spread 69.0, median 377.1), global-route estimate.
   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps 24.7 hold_slack_SS_ps 42.7 setup_slack_FF_ps 311.1 hold_slack_FF_ps 16.3 tns_ps 0.0 overflow 0
   [INFO FLW-0076] 6_route: 0 routing violations, 0 antenna violations.
   [INFO FLW-0089] 6_eco: 3 cells changed threshold flavor.
   [INFO FLW-0081] 6_final: setup_slack_SS_ps 94.6 hold_slack_SS_ps 41.1 setup_slack_FF_ps 365.4 hold_slack_FF_ps 15.3 tns_ps 0.0

   ddb0d9cc3c71f4e5fb3776478be7fc41  build/giau_gre/6_final.def

The balance's last pass read the latest branch at 594.8 ps, over its
ceiling of 586 ps, so it kept its best pass. Flat timing
(``checks/flat_timing``, on that checkout, with this top's netlist and
parasitics from ``signoff run signoff/giau_gre.toml --only timing`` and
the partitions' from their sign-off runs of the fifteenth pass)::

   flat_timing SS func: func: worst setup slack 58.5 ps at u_tile3/gen_lane[3].u_lane.small_mantissa_q[21]$_DFFE_PP_/D
   flat_timing SS func: func: worst hold slack 21.5 ps at u_gather/u_lookup.tags[458]$_DFFE_PP_/SI
   flat_timing SS func: clock clk: 14731 registers, insertion 592.3 ps at u_config.state[2]$_DFF_P_/CLK, earliest 506.1 ps at u_gather/u_walker.rowptr_beat[26]$_DFFE_PP_/CLK, skew 86.2 ps
   flat_timing SS func: clock fab_clk: 411 registers, insertion 186.9 ps ..., skew 17.1 ps
   flat_timing FF func: func: worst setup slack 349.7 ps at scan_out[12]
   flat_timing FF func: func: worst hold slack 5.9 ps at u_gather/u_lookup.tags[458]$_DFFE_PP_/SI
   flat_timing FF func: clock clk: 14731 registers, insertion 426.1 ps at u_config.state[2]$_DFF_P_/CLK, earliest 333.2 ps ..., skew 92.9 ps
   flat_timing FF func: clock fab_clk: 411 registers, insertion 118.5 ps ..., skew 11.3 ps
   (shift mode at SS and FF: PASS, 0 of 15102 scan flops without a clock)
   FLAT TIMING PASS

clk insertion is 592.3 ps at SS, within the specification's 595 ps, and
the latest register is now the top's own; tile 1's latest register no
longer leads. The spread grew: the gather's earliest register comes at
506.1 ps, so skew is 86.2 ps at SS and 92.9 ps at FF, within 100 ps but
with 7.1 ps left at FF. The gather's pin buffer moved twice in the balance
and ended on a slower flavor; the balance's window does not hold the
gather's early registers in, since its figure for a partition branch is
its late range.

The kept-net rule on the new top
--------------------------------

The script's ``keep_rule_nets`` procedure, run alone on the new top's
routed database (ddb0d9cc) with ``flow/eco/keep_nets.txt``, reads::

   [INFO FLW-0218] Revision: keep rule r_data67_hold matches _01363_.

No revision run was made on the new top in this pass.

Hand-off views of the base
--------------------------

``make -o build/giau_gre/6_final.gds -o build/gre_tile/6_final.gds -o
build/gre_gather/6_final.gds handoff-base THREADS=3`` (the ``-o`` options
keep make from routing the gather again, see above) ran first on the top of
the fifteenth pass (21:10 to 21:14, 778 MB) and again on the new top
(01:17 to 01:28): 776 MB in build/handoff/base/, database, GDS, LEF,
Liberty SS/TT/FF, netlist, SPEF of each corner, SDC of each mode and corner
and the pin table (698 pins on the south edge, 186 on the west edge) for
the top and both partitions, with no error in its three logs. The new top's
timing views read::

   [INFO FLW-0162] SS clk: 4755 registers, mean early 441.3 ps, mean late 510.8 ps, from 408.8 to 556.3 ps
   [INFO FLW-0162] FF clk: 4755 registers, mean early 318.1 ps, mean late 367.2 ps, from 287.6 to 412.6 ps

Own checks of the new top
-------------------------

::

   checks/scan_shift giau_gre    24 chains through both partitions, compared 4800 bits, 0 wrong: SCAN SHIFT PASS
   checks/targets.py             giau_gre: 1561 of 24092 cells are SLVT (6.5%, limit 32%); 698 AXI4 pins on the south edge, 0 out of place: TARGETS PASS
   checks/xprop --stage final    RTL and netlist, quiet and three random seeds, 700 or 701 samples each, 0 with an unknown control output: XPROP PASS

The layout picture runs/giau_gre_final.png is the new top's (its
finishing stage's 6_final.png).

Sign-off of the new top
-----------------------

``signoff run -j 3 signoff/giau_gre.toml --record`` on ddb0d9cc (01:16 to
02:40, at d648cbe's settings) read::

   figures: bench_throughput_pct=91.1 bench_cycles=17984 bench_shared_bus_throughput_pct=88.54 synth_cells=14122 die_area_um2=67002 core_area_um2=66220 cell_area_um2=3828.9 wire_length_um=2.6394e+05 power_mw=138.37 period_ns=1.25 setup_slack_ns=0.097295 hold_slack_ns=0.015288 timed_endpoints=29016 exceptions=16 excepted_endpoints=16364 max_delays_ns=11.25
   SIGNOFF PASS giau_gre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv holds its recorded figures. ``.ci/run`` in a fresh clone of
b6d795d with an empty HOME passed in 1,838 s.
