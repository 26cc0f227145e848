Eleventh pass: the third clock attempt, and the clean rebuild of both revisions
==============================================================================

Clock insertion, third attempt: partitions without their root chains
--------------------------------------------------------------------

Flat clk insertion of the base is 587.8 ps at SS, against the specification's
595 ps and the closure's aim of 580 ps. The first two attempts changed the
top's trunk after its tree was built (seventh and eighth pass) and failed on
extraction. This attempt starts from where the delay comes from.

Where the 587.8 ps come from
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``runs/clock_groups.tcl`` reads the three levels flat on their sign-off
netlists and parasitics (top of 5f043a2, partitions of 2e66a0f), as
``checks/flat_timing`` does, and splits the late arrivals of clk by level::

   clock_groups: top: 4589 registers, 526.9 to 587.8 ps, mean 556.3, p10 538.0, p50 555.9, p90 571.3, latest u_beat_sched.beat_count[46][3]$_SDFFCE_PN0P_/CLK
   clock_groups: gather: 6058 registers, 532.7 to 583.9 ps, mean 553.7, p10 543.2, p50 554.2, p90 560.9, latest u_gather/u_lookup.tags[1034]$_DFFE_PP_/CLK
   clock_groups: tiles: 3916 registers, 542.2 to 585.0 ps, mean 558.3, p10 548.4, p50 556.5, p90 571.0, latest u_tile1/s5_slot[1]$_DFFE_PP_/CLK

All three levels end within 4 ps of each other, at the routing stage's
balance ceiling. The clock paths that the script prints show how each level
gets there:

- The gather's latest register: the top's tree reaches the gather's clock
  pin at 253.6 ps, three of the tree builder's delay buffers included
  (``delaybuf_23_clk`` to ``delaybuf_25_clk``, 54 ps). Inside the gather,
  the root chain of the clock-tree stage (``clk_root_delay_0``, a
  ``BUFx4_ASAP7_75t_R`` between the clock pin and the tree's root) adds
  53.4 ps, and the gather's own tree and clock gate the rest.
- The top's ungated registers hang below a chain of 18 delay buffers that
  the tree builder put at the root of the register tree
  (``delaybuf_105_clk`` to ``delaybuf_122_clk``, from 32.8 to 382.0 ps),
  which matches the register tree to the macro tree: the partitions' clock
  pins plus the internal latency that their timing views give.

The clock-tree stage of each partition adds such a root chain until its
registers' mean latency reaches 270 ps (a target of 300 ps, less 30), to
follow the plan's placement of every register near 550 ps. At the
clock-tree stage of the base, the chains added 86 ps in the tile (two
buffers, mean 199 to 285 ps) and 64 ps in the gather (one buffer, mean
223 to 287 ps), and the partitions' views gave a latest internal latency
of 295.8 ps (tile) and 311.8 ps (gather). Since the top's register tree is
balanced to the partitions, the chains set the level of every register of
all levels.

The attempt
^^^^^^^^^^^

Take the chains out (``PARTITION_LATENCY=0`` for the clock-tree stage, no
other change), so that the partitions' views give their trees' own latency
and the tree builder needs fewer delay buffers to match the top's register
tree to them. The common level should then fall by about the chains' delay,
and the top's own chain (target 515 ps mean) adds back only what the top
itself lacks. Run in a worktree of d372370 with the base's build folders,
every stage at its pinned thread count, from the partitions' clock-tree stage
to the top's global route and balance; judged at global route, as the
closure asks.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Base
     - Without partition root chains
   * - Tile registers after its tree, mean
     - 285 ps (2 chain buffers)
     - 199 ps (none)
   * - Gather registers after its tree, mean
     - 287 ps (1 chain buffer)
     - 223 ps (none)
   * - Latest internal latency in the views, tile and gather
     - 295.8 and 311.8 ps
     - 211.6 and 260.3 ps
   * - Partitions routed: setup SS, hold FF, router violations
     - tile +58.5, +6.9 ps; gather +70.6, +5.3 ps (sign-off)
     - tile +63.6, +8.9 ps; gather +72.6, +2.8 ps, 0 violations
       (routed-repair stage)
   * - Top's tree: delay buffers, clock pins reached
     - 123; gather 231 ps, tiles 219 to 238 ps
     - 100; gather 231 ps, tiles 250 to 287 ps
   * - Top's registers after its tree
     - 506 to 564 ps, mean 533 (spread 59)
     - 488 to 563 ps, mean 519 (spread 76)
   * - All registers before the balance, global route
     - 527.0 to 642.0 ps (spread 115.1, median 587.0)
     - 469.1 to 621.9 ps (spread 152.8, median 498.8)
   * - All registers after the balance, global route
     - 542.0 to 592.6 ps (spread 50.6, median 564.5)
     - 469.1 to 573.6 ps (spread 104.5, median 498.8)

The median of all registers came 65.7 ps earlier, as planned, but the late
edge only 19 ps: the top's registers stayed where they were (mean 519 ps
against 533 ps after the tree), and the tree builder reached the tiles'
clock pins later than before. The balance then could not close the window:
two leaves of the top's register tree stand far from their parents and no
tree net within reach is early enough
(``clkbuf_leaf_102_clk_regs``, 132.0 um, 4 registers at 584.5 to 585.3 ps;
``clkbuf_leaf_6_clk_regs``, 117.5 um, 567.6 to 568.1 ps), and its best pass
left a spread of 104.5 ps, over the specification's skew limit of 100 ps
and the balance's window of 70 ps. On the base the extraction read the
spread about 10 ps wider than this estimate (50.6 against 60.9 ps). The
run was stopped in the repair that follows the balance (hold at FF
-15.4 ps before repair), and the attempt is a miss: it trades the
insertion aim for the skew limit.

What the three attempts show
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The late edge is held by the top's own register tree: its far leaves and
gated branches, which the tree builder delays to the partitions' level and
which the balance can only move between taps within reach. Moving the
trunk's root (first attempt) or driving the port's wire harder (second)
moved every branch the estimate misjudged; taking latency out of the
partitions (third) takes the partitions and the median down but leaves the
top's tail where it was. All three miss the aim of 580 ps. The base stays as
recorded: 587.8 ps, skew 60.9 ps at SS, inside the specification's 595 and
100 ps. A further attempt would have to shorten the top's register tree
itself (its leaves near their registers, and the macro tree's delay buffers
in place of the register tree's), and then the second revision made again
on the new base.

Clean rebuild of d372370
------------------------

A fresh clone of d372370 with an empty build folder ran ``make -j3 signoff
THREADS=4`` under ``env -i`` (only ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``FLOW_HOME`` set) with an empty HOME, from 00:49. Until 02:57 the third
clock attempt above ran beside it in its own worktree.

The run was cut at 02:57: the command that stopped the third attempt's
routing stage matched the processes by a pattern of their command line
(``RESULTS=build/giau_gre``), which the clean run's routing stage of the
base top also had, and ended that stage's make recipe too. make therefore
recorded the base top's routing as failed, did not run the base top's
``signoff run``, and failed the base's own checks for want of the top's
database. This was a mistake in how the run was stopped, not a failure of
the flow; from then on processes were stopped by number. The run went on
as written: its second-revision step (``make -k signoff-giau_gre_eco
SIGNOFF_ECO_AFTER=``) rebuilt the base top from its clock-tree database
through routing, routed repair and finishing, and then ran the ECO.
The orphaned router of the cut stage went on until 03:06 and wrote a
``6_route.odb``, which the rebuilt stage overwrote at its end; every later
file of the base top came from the rebuilt stage.

Since ``make signoff`` itself exited with a failure, this run is not the
uninterrupted clean run that release 1.0 asks for. What it shows, every step
by the clean clone's own make targets and scripts:

- All three base layouts came out byte for byte as recorded (6_final.def
  MD5 ``b3813a0e276504852b4da72c6726be2b`` tile,
  ``4f75bd3855d40a3effa06c4fc5c2b09a`` gather,
  ``54d305e070fba55cd365c8f0164b7fe5`` top, the same as the build of
  5f043a2 and as the clean run of 0d0a56f).
- The partitions' sign-off runs made by ``make signoff`` passed::

     SIGNOFF PASS gre_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS gre_gather: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- Once the rebuilt top was finished (03:43), its sign-off and the base's
  own checks were run in the same clone, under the same environment, by
  the commands of the make recipes (``signoff run -j 4
  signoff/giau_gre.toml``, then ``make own-checks THREADS=4``), beside the
  ECO::

     SIGNOFF PASS giau_gre: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
     SCAN SHIFT PASS (tile and gather 800 bits, top 4,800 bits through 24 chains, 0 wrong)
     XPROP PASS
     flat_timing SS func: clock clk: 14563 registers, insertion 587.8 ps at u_beat_sched.beat_count[46][3]$_SDFFCE_PN0P_/CLK, earliest 526.9 ps at u_beat_sched.skid_data[3][124]$_DFFE_PP_/CLK, skew 60.9 ps
     flat_timing FF func: func: worst hold slack 1.3 ps at u_beat_sched.data_stage[2][252]$_DFF_P_/D
     FLAT TIMING PASS
     TARGETS PASS

  The ``record`` check of each level (17, 17 and 18 items) found every
  figure equal to runs/signoff.csv: setup +58.5, +70.6 and +66.4 ps at SS,
  hold +6.9, +5.3 and +1.3 ps at FF (tile, gather, top), power 25.73,
  21.60 and 138.55 mW, IR drop 0.78%, 0.78% and 1.20%, no router or DRC
  violation. The lock check reads not applicable in a clone, which has no
  locked limits beside it.

- The second-revision step ran ``make eco`` (the script of 2b2f418, byte for
  byte the one in d372370) from the rebuilt base top to the end, as one run
  from its first round, at 11 threads. Its rounds took the same path as
  eco14's: 8 router violations and 58 fresh-check markers after round 0,
  then 4, 1 and 0, with 0 held wires changed in every fixed round; its
  extraction read setup +26.3 ps at SS and hold +1.1 ps at FF before the
  sign-off. Its layout is eco14's::

     fe092af88e9f3c390675d42334df9a30  build/giau_gre_eco/6_final.def (clean clone, and run eco14)

  The rounds' saved databases differ from eco14's as files but not as
  layouts: written out as DEF, rounds 1 and 2 are byte for byte eco14's
  (MD5 ``74907ec5ccc072eacb3e9d8d4837927b`` and
  ``4a548eeaca386d7b75726148d9611db7``). The base top's ``6_final.odb``
  of the clean clone is 64 bytes shorter than the recorded one while its
  DEF is the same; which stored field differs was not found. That a whole
  ``make eco`` ends on eco14's layout, which the previous pass could only
  argue, is shown by this run.
- The second revision's sign-off, run by ``make signoff`` after the ECO
  (``signoff run -j 4 signoff/giau_gre_eco.toml``, 06:00 to 06:33), passed::

     SIGNOFF PASS giau_gre_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

  The own checks of the second revision (``make own-checks-eco``), which
  ``make signoff`` runs last, had not finished when this pass ended; on
  this layout they passed for eco14 (runs/tenth_pass.rst), which was not
  repeated here.

Release 1.0 is therefore still not declared: it needs one uninterrupted
``make signoff`` from a clean checkout, with nothing else stopped by a
pattern on the machine meanwhile.
