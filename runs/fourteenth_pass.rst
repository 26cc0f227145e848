Fourteenth pass: the mended RTL's gather and top layouts
=========================================================

The RTL is that of befe092 (RTL freeze), unchanged in this pass. Machine:
15 cores at 2.0 GHz, stage threads as pinned in the Makefile (tile 4,
gather 8, top 11).

Gather
------

The routing stage, run again from the tree stage's database with the slew
margin of 7bc19cc, repaired one slew violation at global route and routed
with 0 violations after 20 iterations of the detailed router (9,977 after
the first)::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps 48.8 hold_slack_SS_ps 22.9 setup_slack_FF_ps 246.9 hold_slack_FF_ps 7.4 tns_ps 0.0 overflow 0
   [INFO FLW-0076] 6_route: 0 routing violations, 0 antenna violations.
   [INFO FLW-0086] 6_eco: 0 pins within 16 ps of the 320 ps slew limit.
   [INFO FLW-0081] 6_final: setup_slack_SS_ps 67.7 hold_slack_SS_ps 21.5 setup_slack_FF_ps 257.0 hold_slack_FF_ps 5.9 tns_ps 0.0

   ab93ea1c372c3e4b21b7ffe7b963e1fb  build/gre_gather/6_final.def

``signoff run -j 3 signoff/gre_gather.toml --record`` with the pending row
of the first layout still in signoff/pending passed every check but
``electrical``, which failed only because nothing failed under that row
("nothing fails under the pending row gre_gather:electrical: remove the
row"). With the row removed, ``signoff run -j 3 signoff/gre_gather.toml
--record`` read::

   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS gre_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4774.8 wire_length_um=2.1029e+05 power_mw=21.593 period_ns=1.25 setup_slack_ns=0.075188 hold_slack_ns=0.004854 timed_endpoints=32126 exceptions=3 excepted_endpoints=0

setup +75.2 ps at SS, hold +4.9 ps at FF.
``checks/scan_shift gre_gather`` on the final netlist: 800 bits through 4
chains, 0 wrong, ``SCAN SHIFT PASS``.

A weakness found here: the tree stage of the gather, run again by make after
cts.tcl gained its hook loop (no hook exists for the gather), wrote a
5_cts.odb that differs from the one the routed layout was built from
(9d04180d before, ac670e4c after; the tile's came out the same, bb559389).
Why is not found; the tree stage's own comment records that the mirroring
pass, which the partitions keep, gave environment-dependent results on the
top. make would therefore route the gather again. The top of this pass was
built with ``make -o build/gre_gather/6_final.gds -o
build/gre_tile/6_final.gds``, that is on the gather's routed layout above,
and a clean ``make signoff`` has not been run on these scripts.

Top: clock tree
---------------

The previous build stopped at global routing (runs/thirteenth_pass.rst).
Read on its tree-stage database, three causes showed:

* each of the 64 beat-counter clock gates drove its four registers through
  three tree buffers, about 95 ps behind the gate;
* two third-level buffers of the registers' tree stood at x = 120 um while
  their leaves lay at x = 160 to 218 um, and those registers came 60 to
  100 ps after the rest;
* the clk port's wire to the root of the partitions' and clock gates' tree
  (125 um by the placement estimate) ran 226 um round the south-west tile in
  the global route, which read that tree 47 ps later than the estimate,
  while the registers' tree, whose delay chain stood beside the port, read
  5 to 15 ps later. The gate balancing had balanced the two on the
  estimate, and the global route then read them 78 to 82 ps apart at the
  latest branches; the clock balance of the routing stage moved 122 and 93
  branches in its first passes and overflowed.

A hook of the top's tree stage (flow/giau_gre/cts/tree.tcl, sourced by
cts.tcl right after the tree builder) now hangs the registers of gates of
at most 8 registers within 25 um on the gate, moves tree buffers whose
loads' centre lies more than 20 um away to that centre (unless a macro
covers it), moves the delay chain's head from the port to the far root so
that the port's wire is common to both trees, and takes delay buffers out
of the registers' chain while the ungated registers' mean lies more than
8 ps above the tree stage's aim of 515 ps.

The tree stage of the top on the gather's new views (make, 11 threads)::

   [INFO FLW-0060] tree: clk at SS over 4755 registers, latency 507 to 638 ps, mean 560 ps, skew 131 ps.
   [INFO FLW-0100] Hung the registers of 64 clock gates on the gate, removing 192 tree buffers.
   [INFO FLW-0102] Moved 9 clock buffers from the clk port to clkbuf_0_clk, 134.8 um from the port: ...
   [INFO FLW-0103] Took 7 delay buffers out of the registers' chain: ...
   [INFO FLW-0067] Kept gate balancing pass 0, register spread 74 ps at SS.
   [INFO FLW-0064] Added 0 buffers ahead of the tree root, mean latency 523 ps at SS.
   [INFO FLW-0060] after the tree: clk at SS over 4755 registers, latency 496 to 570 ps, mean 524 ps, skew 74 ps.
   [INFO FLW-0068] u_gather/clk reached at 237 ps at SS.   (tiles 237 to 243 ps)
   [INFO FLW-0065] 5_cts: worst setup slack 28.2 ps, TNS 0.0 ps, worst hold slack 19.2 ps.

(14 tree buffers moved to their loads' centre.) A first build of the hook
trimmed by the mean of all registers: it took 9 buffers out, the gate
balancing then ended at a mean of 458 ps, and the root chain delayed the
partitions' pins to 276 to 282 ps as well, so it was stopped before
routing and the trim now reads the ungated registers (162ecb2).

Routing stage::

   [INFO FLW-0071] 6_1_grt before repair: setup_slack_SS_ps -22.3 hold_slack_SS_ps 43.3 setup_slack_FF_ps 266.4 hold_slack_FF_ps 8.1 tns_ps -22.3
   [INFO FLW-0122] clock balance before: SS 544.7 to 632.4 ps (spread 87.7, median 569.8), FF 360.1 to 442.9 ps (spread 82.7, median 382.2), global-route estimate.
   [INFO FLW-0122] clock balance after, pass 3 kept: SS 537.9 to 593.5 ps (spread 55.6, median 566.4), FF 357.0 to 424.3 ps (spread 67.3, median 377.8), global-route estimate.
   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps 27.5 hold_slack_SS_ps 53.8 setup_slack_FF_ps 319.9 hold_slack_FF_ps 24.4 tns_ps 0.0 overflow 0

The clock balance ran 6 passes of 95 to 2 moved branches with every
incremental route clean; release 1.0's top kept 542.0 to 592.6 ps at this
point (runs/seventh_pass.rst) and read 526.9 to 587.8 ps in flat timing.
