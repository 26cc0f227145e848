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
revision after it; it is not done in this pass.

Hand-off views of the base
--------------------------

``make -o build/giau_gre/6_final.gds -o build/gre_tile/6_final.gds -o
build/gre_gather/6_final.gds handoff-base THREADS=3`` (21:10 to 21:14; the
``-o`` options keep make from routing the gather again, see above) wrote
778 MB into build/handoff/base/: database, GDS, LEF, Liberty SS/TT/FF,
netlist, SPEF of each corner, SDC of each mode and corner and the pin table
(698 pins on the south edge, 186 on the west edge) for the top and both
partitions, with no error in its three logs. Its timing views read::

   [INFO FLW-0162] SS clk: 4755 registers, mean early 443.0 ps, mean late 512.3 ps, from 423.3 to 561.2 ps
   [INFO FLW-0162] FF clk: 4755 registers, mean early 318.5 ps, mean late 367.2 ps, from 297.4 to 416.1 ps
