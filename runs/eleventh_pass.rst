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
