Twelfth pass: the uninterrupted clean run of both revisions
===========================================================

What was run
------------

A fresh clone of d42a369 (``git clone`` of the repository, so an empty
build folder) ran, from 06:52 to 12:44 on 2026-12-27, and exited with status 0::

   env -i PATH="$PATH" PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 \
       FLOW_HOME=/opt/orfs/flow HOME=<empty folder> \
       bash -c 'make -j3 signoff THREADS=4'

with no other run on the machine. d42a369 differs from d372370, whose clean
run was cut (runs/eleventh_pass.rst), only in README.md,
doc/design_review.rst, runs/ and a comment of flow/eco/revision.tcl. make
ran every step of ``signoff`` as written: the three base levels with their
``signoff run``, the base's own checks, then ``make eco`` from the base
top's database, the second revision's ``signoff run`` and its own checks.
The log was kept outside the clone and is not committed; the lines below
are copied from it, those marked with ``->`` condensed from several of its
lines.

Base revision
-------------

The layouts were written at 07:24 (tile), 08:10 (gather) and 09:04 (top),
and all three came out byte for byte as recorded::

   b3813a0e276504852b4da72c6726be2b  build/gre_tile/6_final.def
   4f75bd3855d40a3effa06c4fc5c2b09a  build/gre_gather/6_final.def
   54d305e070fba55cd365c8f0164b7fe5  build/giau_gre/6_final.def

These are the MD5 sums of the build of 5f043a2 (top) and 2e66a0f
(partitions), of the clean run of 0d0a56f and of the clean clone of
d372370. The sign-off of each level, run by make::

   SIGNOFF PASS gre_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gre_gather: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS giau_gre: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``record`` check of each level (17, 17 and 18 items) found every
recorded figure of runs/signoff.csv again. The lock check reads not
applicable in a clone, which has no locked limits beside it.

The base's own checks (``make own-checks``)::

   scan_shift: 13541 cells, 979 scan flops, 4 chains      -> SCAN SHIFT PASS
   scan_shift: 31297 cells, 6058 scan flops, 4 chains     -> SCAN SHIFT PASS
   scan_shift: 108429 cells, 14933 scan flops, 24 chains  -> SCAN SHIFT PASS
   XPROP PASS
   flat_timing SS func: func: worst setup slack 58.5 ps at u_tile3/gen_lane[3].u_lane.small_mantissa_q[21]$_DFFE_PP_/D
   flat_timing SS func: clock clk: 14563 registers, insertion 587.8 ps at u_beat_sched.beat_count[46][3]$_SDFFCE_PN0P_/CLK, earliest 526.9 ps at u_beat_sched.skid_data[3][124]$_DFFE_PP_/CLK, skew 60.9 ps
   flat_timing SS func: clock fab_clk: 410 registers, insertion 170.6 ps at u_cmd_if.u_cmd_fifo.storage[1][56]$_DFFE_PP_/CLK, earliest 146.2 ps at u_cmd_if.cmd_data_q[21]$_DFF_P_/CLK, skew 24.4 ps
   flat_timing FF func: func: worst hold slack 1.3 ps at u_beat_sched.data_stage[2][252]$_DFF_P_/D
   flat_timing FF shift: shift: worst hold slack 1.3 ps at u_beat_sched.data_stage[2][252]$_DFF_P_/D
   FLAT TIMING PASS
   targets: gre_tile: 2796 of 13537 cells are SLVT (20.7%, limit 32%)
   targets: gre_gather: 1773 of 31293 cells are SLVT (5.7%, limit 32%)
   targets: giau_gre: 1626 of 22967 cells are SLVT (7.1%, limit 32%)
   targets: pin order: 698 AXI4 pins on the south edge, 0 out of place
   TARGETS PASS

Second revision
---------------

make then ran ``make eco`` (the script of 2b2f418, byte for byte the one
in d42a369) on the rebuilt base top, from its first round to its end, at 11
threads (09:48 to 12:01, by the files' times). Its rounds took eco14's path: 8 router
violations and 58 fresh-check markers after round 0, then 4, 1 and 0, the
rounds after the first holding the routed wiring fixed. The script's own
extraction before sign-off::

   setup_slack_SS_ps 26.3 hold_slack_SS_ps 8.6 setup_slack_FF_ps 292.5 hold_slack_FF_ps 1.1 tns_ps 0.0
   port_w_out_625ps_setup_SS_ps 149.4 port_r_b_in_650ps_setup_SS_ps 55.5 port_r_b_in_650ps_hold_FF_ps 20.4
   base_instances 27877 instances_added 875 instances_moved 746 instances_resized 50 instances_removed 55
   added_or_moved_pct 5.81 blocks_changed 0 nets_rerouted 5812 nets_new 875 nets_kept 18017
   clock_nets_changed 0 routing_violations 0

Its layout is eco14's, byte for byte::

   fe092af88e9f3c390675d42334df9a30  build/giau_gre_eco/6_final.def

The second revision's sign-off, run by make (``signoff run -j 4
signoff/giau_gre_eco.toml``, 12:01 to about 12:36), seven of its check
lines and its verdict::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS giau_gre_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its own checks (``make own-checks-eco``), the last step of ``make signoff``::

   -> scan_shift: 109249 cells, 14933 scan flops, 24 chains; compared 4800 bits, 0 wrong -> SCAN SHIFT PASS
   -> xprop: 8 runs (RTL and netlist, quiet and three random seeds), 0 samples with an unknown control output -> XPROP PASS
   flat_timing SS func: func: worst setup slack 30.4 ps at _19119_/D
   flat_timing SS func: clock clk: 14563 registers, insertion 587.9 ps at u_beat_sched.beat_count[46][3]$_SDFFCE_PN0P_/CLK, earliest 527.4 ps at u_beat_sched.beat_count[51][0]$_SDFFCE_PN0P_/CLK, skew 60.5 ps
   flat_timing FF func: func: worst hold slack 1.1 ps at m_axi_awaddr[8]$_DFFE_PP_/D
   -> flat_timing FF func: clock clk: 14563 registers, insertion 401.4 ps, earliest 348.9 ps, skew 52.5 ps
   -> flat_timing SS shift, FF shift: 0 of 14933 scan flops have no clock (scan_en free)
   FLAT TIMING PASS
   targets: giau_gre: 1630 of 23787 cells are SLVT (6.9%, limit 32%)
   -> targets: pin order: south_thirds(eco) in flow/pins/pin_order.tcl gives 698 pins; 0 out of place
   TARGETS PASS
   EXIT 0

These are the figures recorded for eco14 (runs/tenth_pass.rst).

The clock-wire check is not part of ``make signoff``; it was run in the
same clone, under the same environment, right after the run ended
(``make check-clock-wires``, 12:44)::

   clock_wires: compared 806 clock nets: 37654 wire and via shapes, 6729 pins with their cells' masters and places
   clock_wires: PASS

Release 1.0
-----------

This is the uninterrupted ``make signoff`` from a clean checkout that release
1.0 asks for: both revisions rebuilt from committed files byte for byte as
recorded, every level of both revisions ``SIGNOFF PASS``, every own check of
both revisions passing, with no step cut or run by hand. Release 1.0 is
declared on d42a369. Together with the release runs (``signoff run
--release``) of every base level (runs/ninth_pass.rst) and of the second
revision (runs/tenth_pass.rst) on these same layouts, every sign-off item
of both revisions has passed, and signoff/pending is empty. Between the
checkouts of those release runs (8122c2d for the base, fc5a09f for the
second revision) and d42a369, ``git diff`` shows no change to signoff/
other than the emptied signoff/pending, and none to the RTL, the
constraints, the checks, the tests, the Makefile or the base's flow; the
ECO's script, make file and kept-net list (flow/eco.mk, flow/eco/) changed, and their whole run in this clean clone wrote the
layout that the second revision's release run had signed off. One aim stays
open and is not a sign-off item: flat clk insertion of 587.8 ps at SS
against the aim of 580 ps (runs/eleventh_pass.rst), inside the
specification's 595 ps.
