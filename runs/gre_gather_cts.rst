Gather clock tree: skew and hold buffers
========================================

The gather holds 6,058 registers behind 102 clock gates and four SRAMs. Its
first clock tree met setup with room to spare, but hold repair then added
7,509 buffers to a block of 27,000 cells, and the registers' latencies
spread over 81 ps at the slow corner, most of the 100 ps that every level
shares. Four runs of ``flow/scripts/cts.tcl`` on the same placed database
found the causes and the fix.

Cause
-----

The latencies of the ungated registers spread from 290 to 328 ps, while
those behind clock gates spread from 249 to 338 ps. The tree builder puts
the gates' clock pins on a tree of their own and balances the branches
behind them only coarsely. The first run's lines:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 102 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2196 sinks.
   [INFO FLW-0060] tree: clk at SS over 6058 registers, latency 251 to 332 ps, mean 295 ps, skew 81 ps.

Narrowing the spread did not cut the hold buffers, however. Counting what
each hold buffer drives showed that 3,682 of them fed a scan input directly
and 2,506 more fed other hold buffers, mostly on the way to a scan input.
On ASAP7 a hop from one scan flop's QN to the next flop's SI misses hold at
the fast corner by a few picoseconds even with no skew, so with a 15 ps
margin nearly every hop took two ``BUFx2`` cells.

::

   [INFO RSZ-0046] Found 4304 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -61.984 | -33919.773 | u_issue.record_slots[6][5]$_DFFE_PP_/SI

Fix
---

Hold repair may now use the HB delay cells (``HB1xp67`` to ``HB4xp67``,
RVT), which the flow's general list keeps out for their weak drive, and the
margin is 10 ps. One delay cell mends a scan hop. After the tree, each clock
gate whose registers' mean latency is more than 15 ps off that of the
ungated registers moves to a tap of the tree that is earlier or later by
most of the difference. Several passes run and the narrowest one is kept.
Each SRAM is clocked from a buffer of its own, hung on the tap that puts it
about 60 ps ahead of the registers, so that its 50 ps input hold needs no
buffers and its read path gains the same.

Results
-------

Slack is at placement, after the tree, repair and legalization, with
estimated parasitics (placement estimate, M5 resistance for clock wires).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register spread (SS)
     - Hold buffers
     - Worst setup
     - Worst hold
     - Cell area
   * - 1
     - stock tree, 15 ps margin, buffers only
     - 86 ps
     - 7,509
     - +68.0 ps
     - +7.1 ps
     - not kept
   * - 2
     - gate balancing, three passes
     - 68 ps
     - 8,448
     - +84.5 ps
     - +7.0 ps
     - 5,086 um2
   * - 3
     - delay cells, 10 ps margin, one pass kept
     - 76 ps
     - 3,442
     - +21.5 ps
     - +3.6 ps
     - 4,821 um2
   * - 4
     - delay cells, damped passes, best pass kept
     - 57 ps
     - 3,741
     - +67.4 ps
     - +3.6 ps
     - 4,852 um2

Run 4's scripts are the committed ones. The SRAMs land 30 to 75 ps ahead of
the registers' mean of 316 ps. Run 1's log was overwritten, so its area is
not given.

Not checked
-----------

The spread is the tree builder's estimate at placement. Extracted figures
come from the routed run and from sign-off.

Routing on the new netlist
--------------------------

The gather was placed again on its new netlist and run through the same
tree (spread 45 ps after gate balancing, 56 ps with the SRAMs, mean 334 ps
at SS, 3,612 hold buffers). Global routing had no overflow, with M3 at 58%
and M2 at 45% of the derated capacity, and gave +17.9 ps setup and +7.6 ps
hold after repair. Detailed routing took 1 h 44 min on four threads and
stopped with one violation, which it could not clear in its last 30
iterations:

::

   violation type: Metal Spacing
           srcs: net:index_data\[0\] inst:u_weight_queue.u_macro
           bbox = (33.6460, 78.4800) - (33.6820, 78.5280) on Layer M4

It sits on an M4 pin of the mirrored weight queue. Fill, GDS, the routed
views and sign-off of the gather were not run.
