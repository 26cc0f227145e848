Twelfth pass: the uninterrupted clean run of both revisions
===========================================================

What was run
------------

A fresh clone of d42a369 (``git clone`` of the repository, so an empty
build folder) ran, from 06:52 on 2026-12-27::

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
are copied from it.

Base revision
-------------

All three layouts came out byte for byte as recorded::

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

At 11:31 the second revision's step (``make eco`` from the base top's
database) was in its third routing round, on the same path as eco14's
(8 router violations and 58 fresh-check markers after round 0, then 4);
its result is recorded here when the run ends.

