Seventeenth pass: detours in the second revision's global route
===============================================================

The RTL is that of befe092 (RTL freeze), unchanged in this pass, and so are
the base layouts: tile b3813a0e, gather ab93ea1c, top ddb0d9cc (MD5 of each
6_final.def, runs/sixteenth_pass.rst). Machine: 15 cores at 2.0 GHz.
``signoff`` 1.6d. Every run of ``flow/eco/revision.tcl`` below read the
top ddb0d9cc with ``flow/eco/keep_nets.txt``, whose rule matched
``_01363_`` each time, and ran from a checkout of the commit named in
runs/runs.csv.

Where the detours came from
---------------------------

The previous revision run (eco-keep-r_data67, on the top e5547fc3) missed
setup on the W outputs because 63 long nets were routed over three times
their span. Its edit step's database (``revision_placed.odb``) holds the
guides that the global route gave the 8,468 freed nets. Measured as the
half-perimeter of a net's guides' box against that of its pins' box, 58
of the 1,360 freed nets whose pins' box measures 30 um or more have guides
over 1.5 times their pins' box, and 55 over twice; a W net whose pins lie
at x = 70.5 to 113.8 um and y = 1.2 to 15.8 um has guides out to x = 8.0 um
and up to y = 104.3 um. The global route needed 28 extra iterations to
clear overflow, and the detours are how it cleared it: the band's 6,446
freed short nets and the long nets compete for the same room.

Three trials of the global route alone on that database (at 4 threads,
guides of the freed nets cleared first):

=====================================================  ==================  ============
Global route                                           guides > 1.5x box   guides, um
=====================================================  ==================  ============
one route, held wires in sight (the script's mode)     58 (55 over 2x)     165,876
long nets first (pins over 20 um apart), M2/M3 cut 0.6  0                   146,127
one route, then the 58 detoured nets again alone        0 (worst 1.02)      6,044 for the 58
=====================================================  ==================  ============

What the detailed router made of them
-------------------------------------

Each of the following ran the revision on the top ddb0d9cc, at 11 threads
unless said. The first routing round's violations by iteration:

==================  ============================================================  =================================================
Run                 Guides                                                        First round, violations per iteration
==================  ============================================================  =================================================
eco17-longfirst     long nets first for every freed net                            6,136 3,242 3,138 2,131 1,868 1,691 1,643 (stopped)
eco17-hidden        long nets first, held wires hidden (REVISION_SEE_HELD=0), 4    5,921 3,230 2,706 1,569 1,359 1,198 1,173 1,125 1,052 1,020 (stopped)
                    threads
eco17-repair        one route, 56 detoured nets again alone, M2/M3 cut 0.6         5,377 2,421 2,294 1,120 949 884 783 739 657 621 540 (stopped)
eco17-control       one route, no repair (REVISION_DETOUR=1000), 6 threads          5,043 1,570 1,379 242 69 44 42 42 9 9 15 4 10 ...
eco17-repair-m4     one route, 56 detoured nets again alone on M4 to M7            5,530 2,453 2,137 964 838 772 724 666 612 586 438 398 351 274 (stopped)
==================  ============================================================  =================================================

The control follows the previous run on the old top (4,817 1,663 1,497
277 120 32 28 ...). Every set of guides that takes the long nets straight
along the band leaves the detailed router with four to eight times the
control's violations by the fourth iteration. In eco17-repair the 56
nets' guides lay 2,592 um on M2 and 1,528 um on M3, though those layers
were cut by 0.6: with every other freed net set aside, the route saw the
band's lower layers empty. eco17-repair-m4 keeps them to M4 and above
(3,846 um on M4, 1,576 on M5, 373 on M6, 74 on M7 in a trial on the
control's database) and reads nearly as eco17-repair; it was stopped after 14 of its 20
iterations at 274 violations, when the session had to end. So the band has no
room for the long nets' straight routes on any layer while its 7,625
freed nets are routed at the same time; the detours are the global
router's answer to a real shortage, and curing them needs room, not
other guides.

The control, finished
---------------------

eco17-control ran the script's global route with the repair left out
(``REVISION_DETOUR=1000``) and one routing round (``REVISION_ROUNDS=1``),
then its finishing step, at 6 threads; its edit step ran the script of
eb3d658. Its figures, on the script's extraction::

   [INFO FLW-0220] Revision: 0 freed nets have guides over 1000 times their pins' box (worst 0.00); they get their guides again.
   [INFO FLW-0183] Revision: setup_slack_SS_ps -418.4 hold_slack_SS_ps 38.2 setup_slack_FF_ps -250.4 hold_slack_FF_ps -4.7 tns_ps -9137.2
     port_w_out_625ps_setup_SS_ps -418.4 port_w_out_625ps_setup_FF_ps -250.4
     port_wready_in_625ps_setup_SS_ps 53.4 port_wready_in_625ps_hold_SS_ps 91.9 port_wready_in_625ps_setup_FF_ps 248.5 port_wready_in_625ps_hold_FF_ps 37.7
     port_r_b_in_650ps_setup_SS_ps 37.4 port_r_b_in_650ps_hold_FF_ps 2.9
     port_rready_out_650ps_setup_SS_ps 314.6 port_bready_out_650ps_setup_SS_ps 284.1
     base_instances 29002 instances_added 878 instances_moved 722 instances_resized 138 instances_removed 43 added_or_moved_pct 5.52
     nets_rerouted 6021 clock_nets_changed 0 routing_violations 39

``runs/detour.tcl`` on its database: of 3,021 signal nets whose pins span
30 um or more, 96 are routed over twice their span and 60 over three
times (worst 5.79: ``net12042``, 66.6 um span, 386.1 um routed), against
39 and 5 of 2,362 on the base top. So on this top too the W outputs fail
through the same detours, by more than on the previous top (-295.4 ps).
The three ready ports meet their budgets on this extraction: ``wready``
+53.4 ps setup at SS and +37.7 ps hold at FF against 625 ps, ``rready``
+314.6 ps and ``bready`` +284.1 ps setup at SS against 650 ps. Hold at FF
reads -4.7 ps, which a later routing round or the finishing step's repair
would have to mend. None of these is a sign-off figure; no sign-off run
was made on a revision layout in this pass.

Flat timing of the base, again
------------------------------

``checks/flat_timing`` (what ``make check-flat`` runs) on the netlist and
parasitics of the top's full sign-off run of the sixteenth pass, with the
partitions' of the fifteenth, read the same figures as the run on the
``--only timing`` outputs: clk insertion 592.3 ps at SS and 426.1 ps at
FF, skew 86.2 ps at SS and 92.9 ps at FF; fab_clk 186.9 ps, skew 17.1 ps
at SS; setup +58.5 ps SS and +349.7 ps FF; hold +21.5 ps SS and +5.9 ps
FF; shift mode passes; ``FLAT TIMING PASS``.

CI
--

``.ci/run`` in a fresh clone of eb3d658 with an empty HOME passed in
2,282 s, with revision runs beside it on the machine; the FIFO reset
proof took 726 s of its 1,200 s limit there, against under 429 s before.
