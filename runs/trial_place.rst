Trial placement of every level
==============================

The first synthesized netlists of all three levels were carried through
floorplan, power grid, scan swap and stitching, global placement,
``repair_design``, ``repair_timing`` and detailed placement at commit
``ef313f7``. Timing is at the slow corner with ideal clocks, scan flops,
clock gates, 5% OCV and the flow SDC. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Worst setup slack
     - TNS
     - Cell area (um2)
   * - ``gre_tile``
     - 52.04% (target 52)
     - +98.4 ps
     - 0
     - 1,665.2
   * - ``gre_gather``
     - 54.22% (target 54)
     - +215.8 ps
     - 0
     - 4,253.2
   * - ``giau_gre``
     - 16.47%
     - -1,302.1 ps (functional paths +165.0 ps)
     - -1,081.9 ns
     - 2,837.4

The top's failing paths all started at ``scan_en`` and ``test_mode``. Its
flow SDC gave those ports a second input delay on ``fab_clk``, and the
crossing bound of 1,250 ps then replaced the test multicycle on them. The
flow SDC now times both ports on one test cycle, and the top is placed again
in the clock tree runs. The same paths cost the tile -222.6 ps at global
placement before the multicycle was added (+80.7 ps after).

The outlines were rederived from these netlists (see the floorplan
document). The tile came out at 1,665 um2 of cells against the 2,900 um2 the
plan assumed, and the gather at 4,253 um2 against 2,300 um2, so the tile
shrank to 98.064 x 91.26 um and the gather grew to 94.824 x 125.55 um.

Not checked at this stage: hold (no clock tree yet), IR drop, and the top's
timing against routed partition views (the views came from placed partitions).

.. image:: giau_gre_place.png
   :width: 60%
