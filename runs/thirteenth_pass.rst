Thirteenth pass: the mended RTL, first layouts
===============================================

What changed
------------

Four defects at the ports were mended in the RTL, and the second revision's
ready budgets were corrected (design review rows C1 to C4):

* the edge fetch's next beat number has one bit more than a beat number, so
  a stream that ends in the last beat below 2^32 stops there (gather);
* the configuration decoder merges completions and parser answers by age,
  offers a job only with a free place in the response FIFO and no held
  answer, holds answers while a job is offered, and gives a read parsed in a
  job's last cycle ``STATUS`` as it is after the job (top);
* the job log ``JOB_LOG0`` to ``JOB_LOG7`` keeps the last eight finished
  jobs' numbers, tags and status, reset only by ``rst_n`` (top);
* the second revision's constraints and limits time ``wready`` at 625 ps
  and ``rready`` and ``bready`` at 650 ps, and the ECO script reports each
  of the three pins' slack and finds its kept band nets by driver, load and
  place.

The tile's RTL did not change.

Function
--------

``signoff run -j 3 signoff/giau_gre.toml --only lock,design,bench`` on the
mended RTL: every run passes, throughput 91.1% (unchanged), 15 of 15 items.
The new tests in ``degrees``, ``jobs``, ``reset_fab``, ``reset_clk`` and
``errors`` fail on the RTL of e5b119c and pass on the mended RTL; the
failure lines seen on the old RTL::

   ERROR degrees: job tag 80 read 63 beats outside its structure and rows
   ERROR jobs: 6 jobs started with rsp_ready low, at most 5 completions have a place
   ERROR jobs: STATUS read answered 2064000005530001 after the response of job tag 99, expected value 06630000
   ERROR jobs: response of job tag 150 left before the answer 1095000000000000 of a packet parsed ahead of the job

and in ``reset_fab`` ``STATUS`` read ``2044000026430000`` after two dropped
jobs (only the second job's tag, status 0), with no job log to read.

``make mutants`` (``signoff run -j 2 --only mutants,coverage``): coverage 3 of
3, mutants 3 of 3 items (28 of 30 and 16 of 20 caught), with six survivors
of the kinds that runs/mutants.rst lists: the gather's ``units_idle`` and
``slots_idle`` terms, the index queue enable, the response FIFO's
``rd_cleared``, a first-touch clear and the tile bypass.
``make check-gather-proofs`` on the mended edge fetch: the index queue's
prove, count and cover tasks PASS (139 s, 496 s, 6 s) and the planted
writes-only enable FAILS as it must. ``.ci/run`` on a clean clone of
fc1ab6c with an empty HOME passed in 1,731 s.

Layouts
-------

All three levels were built from an empty build folder on a new machine
(15 cores at 2.0 GHz), at the pinned thread counts, from 00:24 to 03:47.

The tile came out byte for byte as recorded::

   b3813a0e276504852b4da72c6726be2b  build/gre_tile/6_final.def

and ``signoff run -j 3 signoff/gre_tile.toml`` read
``SIGNOFF PASS gre_tile: 29 passed`` (``record`` 17 of 17, ``lock`` included).

The gather routed with 0 violations after 18 iterations of the detailed
router (10,263 after the first). The flow's own figures::

   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps 48.7 hold_slack_SS_ps 22.7 setup_slack_FF_ps 246.9 hold_slack_FF_ps 7.3 tns_ps 0.0 overflow 0
   [INFO FLW-0086] 6_eco: 25 pins within 16 ps of the 320 ps slew limit.
   [INFO FLW-0084] 6_eco slew: place2701 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL.
   [INFO FLW-0085] 6_eco slew pass 1: 0 cells faster, 23 pins still within the margin.
   [INFO FLW-0081] 6_final: setup_slack_SS_ps 62.3 hold_slack_SS_ps 23.5 setup_slack_FF_ps 254.0 hold_slack_FF_ps 5.1 tns_ps 0.0

``signoff run -j 3 signoff/gre_gather.toml --record``::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 16 pins over; worst _31544_/A 0.335 ns (at most 0.32), _31017_/A 0.3348 ns (at most 0.32)
   SIGNOFF FAIL gre_gather (not signed off): 27 passed; failed: electrical

Setup +71.7 ps and hold +3.8 ps at sign-off, 4,774.5 um2 of cells, 21.58 mW;
every other check passed, DRC, LVS and the outline goals included. All 16
pins are loads of one net, ``net2701``, driven by the placement buffer
``place2701`` (BUFx6f, 53 loads, mostly AND3x1 select gates). The
routed-repair stage made the driver SLVT and could go no further, since it
mends slew only by flavor swaps, which move no pin. The net needs a larger
driver or a split, which needs new routes. It stands in signoff/pending.
Layout picture: runs/gre_gather_mended_final.png.

The top stopped in the routing stage::

   [INFO FLW-0060] tree: clk at SS over 4755 registers, latency 501 to 646 ps, mean 552 ps, skew 145 ps.
   [INFO FLW-0066] Gate balancing pass 0: moved 82 clock gates, register spread 115 ps at SS.
   [INFO FLW-0067] Kept gate balancing pass 0, register spread 115 ps at SS.
   [INFO FLW-0064] Added 0 buffers ahead of the tree root, mean latency 582 ps at SS.
   [INFO FLW-0065] 5_cts: worst setup slack 29.2 ps, TNS 0.0 ps, worst hold slack 13.3 ps.
   [INFO FLW-0071] 6_1_grt before repair: setup_slack_SS_ps -59.5 hold_slack_SS_ps -13.2 setup_slack_FF_ps 243.3 hold_slack_FF_ps -46.5 tns_ps -1739.1
   [ERROR GRT-0116] Global routing finished with congestion.

The base top of release 1.0 (4,589 registers) left its tree at 519 to 581 ps
(skew 63 ps) and its first gate balancing pass at 64 ps of spread. The
mended top has 4,755 registers (the job log adds 166), and its tree came out
at a mean 30 ps later and twice as wide. The gate balancing did not settle:
passes 1 to 5 moved 26 to 28 gates back and forth between spreads of 115,
132, 183, 120 and 183 ps, and the first pass was kept. The clock balance of
the routing stage then moved leaves and gates by up to 118 ps, and the
incremental global route after its moves overflowed. With the tree's
estimate on M5, the latest registers after the tree are the beat counters
``u_beat_sched.beat_count[*]``, whose 64 clock gates of four registers each
carry two leaf buffers apiece, and the same counters held the latest
register of release 1.0 (587.8 ps). A read of the tree stage's database
(placement estimate, clock wires on M5, SS) puts the ungated registers at
583 to 695 ps (mean 631.5 ps) and 62 clock gates' registers 40 to 86 ps
later than that mean. The latest 20, each a gate of four beat-counter
registers at x = 190 to 207 um, y = 51 to 60 um, all hang on one tree net,
``clknet_2_0_0_clk_regs``, reached at about 610 ps at their clock pins, and
the gate balancing found no earlier tap near them. Why the tree builder
left that net so late in this layout (it also inserted 115 delay buffers to
balance clk) is not found yet.

Slew margin at global route
---------------------------

At the global-route estimate the loads of ``net2701`` read 300 to 306 ps
(``estimate_parasitics -global_routing`` on the gather's tree-stage
database, the stage's own settings), against 335 ps at sign-off. The
routing stage's ``repair_design`` now keeps a 10% slew margin (7bc19cc).
Run again from the routing stage, the gather's repair found the net::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps 48.8 hold_slack_SS_ps 22.9 setup_slack_FF_ps 246.9 hold_slack_FF_ps 7.4 tns_ps 0.0 overflow 0

(the first run had inserted 10 buffers on long wires and found no slew
violation). The tile's routing stage, run again with the margin, found no
slew violation, and its routed database came out the same, so its later
stages did not run again and its layout stays b3813a0e. The gather's
detailed routing was still running at the end of this pass (1,485
violations after its second iteration), so its new layout has no sign-off
yet, and the build folder still holds the first layout's finished stages.

Not run
-------

The top's layout, its sign-off and the base's own checks; ``make eco`` on a
new base, so the second revision's script, its kept-net rules (the rules
for release 1.0's two nets, which should stop the script on a new base) and
the new ready budgets have not run; ``make handoff``; a clean ``make
signoff``. The kept-net rule procedure alone, taken out of the script and
run on the mended top's tree-stage database (which has no signal wires yet),
stopped on the first rule as it should::

   [ERROR FLW-0217] Revision: keep rule r_data_scan_enable (BUF*/Y to *r_data*/SE on M3 at 155.2 14.5 um) matches 0 nets of this base (), where it must match one.

It has not been run on a routed base.
