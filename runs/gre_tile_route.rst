Reduce tile: clock tree to GDS
==============================

The tile (979 registers, 13 clock gates, four ``fakeram_256x128`` banks) was
taken from placement through the clock tree, routing and finishing with
``flow/scripts/cts.tcl``, ``route.tcl`` and ``finish.tcl``. Each stage runs
as ``LEVEL=gre_tile RESULTS=build/gre_tile THREADS=4 openroad -threads 4
-exit -no_init flow/scripts/STAGE.tcl``.

First run
---------

The tree reached the registers at 262 to 294 ps at the slow corner (mean
275 ps), near the 300 ps that the plan gives a partition, so no buffers were
added ahead of its root. The banks were first hung on the leaf of the few
ungated registers, through a buffer each, which put them 20 ps after the
registers' mean. A bank input needs 50 ps of hold, so hold repair added
1,188 buffers after the tree and 568 more at global route. Global routing
had no overflow, and detailed routing ended with no violation after four
iterations (4,770, 602, 398, 2, 0) in 20 minutes.

Sign-off (``signoff run signoff/gre_tile.toml --only timing,layout``) passed
every check that it ran:

::

   PASS  slack        36 of 36 items passed, 66 s
   PASS  clocks       10 of 10 items passed, 165 s
   PASS  routing      6 of 6 items passed, 127 s
   SIGNOFF PARTIAL gre_tile (not signed off): 14 passed; not applicable: antenna

Second run
----------

The second run used the scripts' present clock handling: each bank hangs on
the tap that puts it about 60 ps ahead of the registers (227 to 234 ps
against a mean of 282 ps), clock gates are rebalanced, and hold repair may
use the HB delay cells with a 10 ps margin. Hold repair then added 392
buffers after the tree, a third of the first run's.

Setup went the other way. Global route reported +5.7 ps after a second
repair round, and the extracted result was -7.7 ps. The failing path ends
on a lane register whose clock arrives 42 ps before its launching
register's (236 against 278 ps), so the estimate's error and the skew add.

::

   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps 5.7 hold_slack_SS_ps 26.1 setup_slack_FF_ps 258.5 hold_slack_FF_ps 10.2 tns_ps 0.0 overflow 0
   [INFO FLW-0081] 6_final: setup_slack_SS_ps -7.7 hold_slack_SS_ps 17.4 setup_slack_FF_ps 267.6 hold_slack_FF_ps 5.7 tns_ps -7.7

A third run repeated routing and finishing on the second run's clock tree
with a 20 ps setup margin at global route (``SETUP_MARGIN``). The repair
could not reach the margin (+5.7 ps again), and the extracted slack came out
at -18.2 ps. Sign-off agrees:

::

   FAIL  slack        35 of 36 items passed, 59 s
           fail setup/func/SS: -0.025515 ns (at least 0), gen_lane[0].u_lane.select_bank[0]$_DFFE_PP_/QN to gen_lane[3].u_lane.small_mantissa_q[6]$_DFFE_PP_/D; 2 of 2523 endpoints miss, by 0.03139 ns in all

Every other timing and layout check passed (hold +7.1 ps at FF, clock
latency 290 ps, skew 47 ps, port skew 27 ps). The early capture clock of the
lane registers came with the clock-gate rebalancing and the bank taps, so
the next step is to judge those moves on global-route parasitics, or to
leave the tile's gates as the tree builder placed them, as in the first
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - Register latency at SS (estimate)
     - 262 to 294 ps
     - 270 to 302 ps
   * - Bank clock against the registers' mean
     - 20 ps after
     - 50 ps ahead
   * - Hold buffers (tree, global route)
     - 1,188 and 568
     - 392 and 90
   * - Worst setup at SS, extracted
     - +16.7 ps
     - -18.2 ps (sign-off -25.5 ps)
   * - Worst hold at FF, extracted
     - +7.4 ps
     - +5.9 ps (sign-off +7.1 ps)
   * - Routing violations
     - 0
     - 0
   * - Cell area (no fill)
     - 1,857 um2
     - 1,778 um2
   * - Sign-off clock latency and skew
     - 285 ps and 50 ps
     - 290 ps and 47 ps

.. image:: gre_tile_route.png
   :width: 50%

Not checked
-----------

DRC and LVS were not run. The third run's database is the one in
``build/gre_tile``. The top was placed with the second run's views, whose
pins and outline are the same.
