Tenth pass: the second revision's routing with the held wires in the checker's sight
====================================================================================

Runs of this pass start from a copy of the routed base top (5f043a2) and run
``flow/eco/revision.tcl`` of the commit named at 11 threads, with the edit
step of the ninth pass unchanged (421 pins and 725 port cells moved, 55
repeaters removed, 317 register buffers, 1,177 changed nets and 6,095 band
nets freed).

Why the router's count and sign-off's differed
----------------------------------------------

The route step held every unchanged net as special wiring (its shapes as
special wires of shape type IOWIRE) and routed the freed nets around them.
On eco11's first round (``revision_routed_0.odb``), ``drt::check_drc`` over
the box x = 150 to 185 um, y = 5 to 45 um found:

.. list-table::
   :header-rows: 1

   * - How the unchanged nets were held
     - Markers in the box
   * - not held (every net regular, as sign-off reads the layout)
     - 65
   * - special wiring, shape type IOWIRE (the route step of eco2 to eco11)
     - 0
   * - special wiring, shape type STRIPE
     - 0
   * - special wiring, shape type NONE (the router then extends each end by half a width)
     - 3, at places that are not violations
   * - regular nets whose wires have the type FIXED
     - 65

In the held sessions, the seven new nets whose violations against clock wires
lie in that box kept their wires as regular nets, so the checker had them in
sight. So the router's checker does not report a new wire's
spacing to a held special signal net at all, though it does report shorts
and spacing to the VDD and VSS special nets. The router still kept clear of
most held wires (a fresh check finds dozens of violations, not thousands),
and what it missed only a fresh check sees. On the whole die, two runs of ``drt::check_drc`` on GCell grids
of 1.9 and 2.4 um (a bare run also reports false markers at its tiles'
edges; the markers that both grids find are kept) gave 58 markers on eco11's
first round, against 8 in the router's report; sign-off's routing check had
found 60 on eco9's finished database.

Fixed wiring
------------

A regular net whose wire has the type FIXED stays a net with pins and
wires, and the router neither reroutes it (a net with wires is routed only
when freed) nor rips it up (the router's ``canRipup`` refuses a fixed net, as its
source reads; every fixed round below counted 0 held wires changed). The type is
the one that each path of the wire's encoding carries, which ``dbNet
setWireType`` does not change, so the route step writes the nets out as DEF,
changes ``+ ROUTED`` to ``+ FIXED`` in the NETS section and reads them back
(``read_def -floorplan_initialize``). On eco11's database all 24,667 routed
nets came back with every shape unchanged.

Holding every unchanged net as fixed wiring for the whole route step failed
twice on eco12 (script of this pass's first draft): the router stopped in
its second iteration with DRT-1231 on ``u_cmd_if.u_cmd_fifo.storage[1][63]``
pin D, once with the edit step's access points (``-no_pin_access``) and once
with its own pin access. The net's base wire ends twice inside that pin: at
x = 14.820 um, a GCell line where the base's router had cut the wire at its
worker's edge, and at the access point at x = 14.841 um. A worker whose box
ends at x = 14.820 um holds the first end but not the access point and
stops. Five nets of the held design have a wire cut so at a GCell line
inside one of their pins; the route step now frees them first.

The script of this pass (942e747):

* The first round holds the unchanged nets as special wiring, as before (it
  is fast, and routes the 8,147 freed nets to a few dozen violations).
* After each round a check step runs the router's checker afresh on the whole
  routed database (two GCell grids, markers on both kept), and the rounds
  free nets and choose the best round by its markers.
* Every later round holds the unchanged nets as fixed wiring, frees the nets
  of the check's markers (clock nets excepted) and those cut inside a pin, and
  routes them with every rule in sight. If the router still stops with
  DRT-1231, the pin's net is freed and the round starts again.
* Violations that a fixed round leaves have no room where they lie, so the
  signal nets with wire within 1 um of them are freed too.
* The route step counts the held nets whose wires changed; in every fixed
  round so far the count was 0.

fc5a09f changes the last of these and adds more (2b2f418 then takes the
cell shift out again):

* The nets near a violation that a fixed round left keep their wires as
  routed (not fixed) wiring, which the router may rip up and route again
  where its markers call for it, instead of losing their wires; a box names
  its layer, and only wires on that layer and the routing layers next to it
  count as near.
* A stopped run can resume from a saved round (``REVISION_RESUME_ROUND``).
* A violation between the same nets after two fixed rounds was to move the
  cell of those nets nearest it (any cell without a clock pin) by 1 um. As
  written, it compared a fixed round with the round before it whatever that
  round's wiring, so in eco15 it fired after round 1 (whose pairs VDD with
  ``net4498`` and VDD with ``net3779`` the special first round had too),
  removed the wires of ``hold3786`` and ``hold4505`` (legalized back to their
  places) and left eco14's path. 2b2f418 takes it out; eco14 never had it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run, script
     - Round, wiring held
     - Nets routed
     - Router's violations by iteration
     - Fresh check
   * - eco12, first draft
     - 0, fixed
     - 8,147
     - 5,660, then DRT-1231 (twice, with and without its own pin access)
     - none
   * - eco13, 942e747 before the 1 um freeing was added to it
     - 0, special
     - 8,147
     - 4,442, 1,882, 1,878, 544, 445, 328 ... 8 after 20 (as eco11)
     - 58
   * -
     - 1, fixed
     - 43
     - 519, 107, 46, 32, 32, 10, 6 ... 4 after 20
     - 4 (the same four); 0 of 24,624 held wires changed
   * -
     - 2, fixed
     - 6 (the nets of the four)
     - 145, 62, 38, 31, 24, 24, 9, 9, 9, 8, 8 after 11
     - stopped: the six nets find no room where the four lie
   * - eco14, 942e747
     - 0 and 1
     - as eco13
     - as eco13, iteration for iteration (4,442 ... 8; 519, 107, 46, 32,
       32, 10, 6, 6, 5, 5, 5, 3, 3, 3, 3, 3, 10, 10, 4, 4)
     - 58, then 4
   * -
     - 2, fixed, every signal net with wire within 1 um of the four freed
     - 583
     - 3,675, 733, 516, 333, 244, 230 ...
     - stopped; the same round at 4 threads (test dt) ended at 42 after 20
   * - eco14 resumed, the script of 2b2f418 (from round 2, on eco14's saved
       rounds 0 and 1)
     - 2, fixed; the 447 signal nets with wire within 1 um of the four, on
       their layer or the next, keep routed wiring that the router may rip up
     - 6
     - 145, 62, 38, 24, 24, 6, 4, 4, 1 ... 1 after 20; the router rerouted 66 of
       the 447
     - 1 (``net562`` against ``_02968_`` on M2 at (105.3, 5.5) um); 0 of 24,214
       held wires changed
   * -
     - 3, fixed; 168 near nets routed wiring
     - 2
     - 84, 44, 3, 3, 1, 1, 1, 1, 0; 27 of the 168 rerouted
     - **0**; 0 of 24,497 held wires changed

eco14 then finished round 3 as the script does (fill, extraction, flavor
swaps, GDS). Its figures (the script's own extraction and timing):

* setup +26.3 ps at SS and +292.5 ps at FF, hold +8.6 ps at SS and +1.1 ps at
  FF, TNS 0; W outputs +149.4 ps against 625 ps at SS; R and B inputs +55.5 ps
  against 650 ps at SS and +20.4 ps hold at FF; AR and AW +209.5 ps; ready
  inputs +26.3 ps. Four of the revision's own cells swapped to SLVT.
* 875 cells added, 746 moved, 50 resized, 55 removed (5.81% of the base's
  27,877 instances); 5,812 nets rerouted, 875 new, 18,017 kept shape for
  shape, 0 clock nets changed, partitions untouched.
* 0 routing violations in the router's report and in the fresh check.

``checks/clock_wires.tcl`` on eco14 against the base: PASS, 806 clock nets,
37,654 wire and via shapes, 6,729 pins with their cells' masters and places.

Whether the resumed run equals a whole run
------------------------------------------

eco13 and eco14 ran the same script from the start and matched iteration for
iteration through rounds 0 and 1. The resumed run took eco14's saved rounds 0
and 1 and ran the script that 2b2f418 commits (the file in eco14's worktree)
from round 2 to the finish. Run eco15 ran fc5a09f from the start at 11
threads: its ``revision_routed_0.odb`` and ``revision_routed_1.odb`` and its
check reports of both rounds are byte for byte eco14's (MD5
b6634e19563b0127b23692b67f8568ae and fc83a3d14217c5b0144e57603bb29573 for
the databases), so a whole run reaches eco14's round 2 on the same inputs.
eco15 then took the cell shift of fc5a09f (above) and was stopped. A whole
run of 2b2f418 to the end was not made in this pass, so that ``make eco``
ends on eco14's database rests on this argument and on the repeatability
seen so far, not on a completed run.

Sign-off of the second revision (eco14)
---------------------------------------

eco14's files were copied into the main build folder
(``build/giau_gre_eco/``), its stamp written by ``make
build/giau_gre_eco/eco.stamp`` at fc5a09f (and again at 2b2f418, whose
script is eco14's), and ``signoff run
signoff/giau_gre_eco.toml --record -j 4`` ran from 23:10 to 23:44::

   PASS  frozen       4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS giau_gre_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures of that run (build/signoff/giau_gre_eco/report.json): setup
+28.8 ps at SS and +294.3 ps at FF, hold +8.6 ps at SS and +1.1 ps at FF
(``func``; ``shift`` setup +714.6 ps at SS); router violations 0, DRC
violations 0; wire length 314,698 um, 239,625 vias; IR drop 1.20% (8.4 mV);
power 138.66 mW; mean clk arrival 521.3 ps at SS and 350.1 ps at FF, port
skew 26.7 ps, clock skew 57.0 ps; cells added 875, moved 746, resized 50,
removed 55 (``eco_cells_added_moved_pct`` 6.81, goal at most 12); utilisation
80.5%.

The pending rows of the second revision (routing, LVS, DRC) were removed
with this run, so ``signoff/pending`` is empty.

Hand-off views
--------------

``make handoff-eco THREADS=2`` on eco14 wrote ``build/handoff/eco/`` (795 MB)
in about 2 minutes. Its partition folders equal the base's byte for byte
(database, GDS, netlist, abstract, the three Liberty files), except the three
SPEF files of each partition, which the hand-off extracts again and which
differ from the base's only in their ``*DATE`` line (``diff`` shows that one
line).

Own checks on the second revision (eco14)
-----------------------------------------

``make own-checks-eco THREADS=4`` after the sign-off run, all PASS:

* scan shift: 109,249 cells, 14,933 scan flops in 24 chains; 200 bits
  shifted through each chain, 4,800 bits compared, 0 wrong.
* four-state reset simulation (``checks/xprop --stage final --revision
  eco``): PASS.
* flat timing with the second revision's SDC: ``func`` setup +30.4 ps at SS,
  hold +8.6 ps at SS and +1.1 ps at FF; clk over 14,563 registers 527.4 to
  587.9 ps at SS (skew 60.5 ps) and 348.9 to 401.4 ps at FF (skew 52.5 ps);
  fab_clk 170.6 ps, skew 24.4 ps at SS; ``shift`` with scan_en free: 0 of
  14,933 scan flops without a clock, setup +714.6 ps at SS, hold +1.1 ps at
  FF.
* targets: SLVT share tile 20.7%, gather 5.7%, top 6.9% (limit 32%); 698 AXI4
  pins on the south edge in the second revision's order, 0 out of place.

Release run of the second revision (eco14)
------------------------------------------

``signoff run signoff/giau_gre_eco.toml --release --out
build/signoff/giau_gre_eco_release -j 4`` on the same files, after the
recorded run and alongside the own checks, from 23:45 to 00:16::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS giau_gre_eco: 31 passed; not applicable: antenna, rebuilt, faults

(``faults`` has no ``[[fault]]`` listed, ``rebuilt`` no committed view, and the
kit has no antenna rules.)
