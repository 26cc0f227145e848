# Giau-GRE

Giau-GRE is the sparse gather-reduce engine of one HBM3 pseudo-channel. It
walks a compressed-sparse-column graph, reads a 64-element BF16 feature row
for every edge through a 256-bit AXI4 manager port, scales it by the edge
weight, accumulates it in FP32 into one of 256 destination slots and writes
finished rows back in BF16. Jobs and configuration arrive on a 64-bit
valid/ready command stream on the fabric clock. The design is closed in
ASAP7 at 800 MHz as three hardened levels: four reduce tiles (`gre_tile`),
the gather partition (`gre_gather`) and the top (`giau_gre`), with 21 SRAM
macros.

![Top level after routing](runs/giau_gre_final.png)

**State of this commit.** The RTL here mends four defects found at the
ports after release 1.0 (design review rows C1 to C3): structure reads past
the end of an edge stream that ends just below 2^32, responses that could
leave out of order or with a stale `STATUS`, a job started with no place
left for its response, and job status lost when `fab_rst_n` drops
responses (now kept in the job log `JOB_LOG0` to `JOB_LOG7`). The second
revision's constraints time `wready` at 625 ps and `rready` and `bready`
at 650 ps (row C4). Every bench run passes on the mended RTL, and the new
tests fail on the RTL of release 1.0.

The base revision of the mended RTL is laid out: tile and gather of the
fourteenth pass, and a top routed again in the sixteenth pass from the same
tree, with the clock balance judging each partition's branch on its
registers' late arrivals (b6d795d). Flat timing across the levels passes
on it: clk insertion 592.3 ps at SS (limit 595 ps), skew 86.2 ps at SS and
92.9 ps at FF (limit 100 ps), setup and hold met in both modes
(runs/sixteenth_pass.rst). Every level reads `SIGNOFF PASS`: tile (29
checks) and gather (28) in the fifteenth pass, the new top (29 checks,
setup +97.3 ps, hold +15.3 ps, throughput 91.1%) in the sixteenth, with
scan shift, the reset simulation and the layout targets passing. It is
**not signed off as a whole**: the second revision has no layout on the
new top. The script's global route sends the W nets round the crowded pin
band, so they miss setup (418.4 ps at SS on its extraction, run
eco17-control); four cures of the guides took the nets straight and the
detailed router then did not converge in its first round
(runs/seventeenth_pass.rst). `make signoff` from a clean checkout has not
run on these scripts, and would route the gather again, since its tree
stage's mirroring pass did not come out the same when run again (see
Open). The figures of this paragraph and of the table "Mended RTL" come
from the layouts named there; the seventeenth pass's runs used the
scripts of 3087776 to 0a3fd1e. The release-1.0 rows of the table
"Targets and results" and the paragraph below describe the layouts of
release 1.0, whose RTL has the defects above.

Every level of the base revision is routed to GDS and signed off by a full
`signoff run`: the
tile, the gather and the top each read `SIGNOFF PASS`, with the outline
fixed at RTL freeze as goals of the limits and scan shift timed by sign-off
itself (every scan flop clocked in mode `shift`). Flat timing across the
levels (`checks/flat_timing`, every level's sign-off netlist and parasitics)
passes setup and hold in both modes and meets the clock balance through the
hierarchy: clk reaches every register of all levels within 526.9 to
587.8 ps at SS (limit 595 ps, skew 60.9 ps, limit 100 ps). `make signoff`
from a clean checkout of 0d0a56f, with an empty build folder and an empty
HOME, rebuilt all three layouts byte for byte as recorded and passed at every
level with every own check (runs/eighth_pass.rst). The figures below come
from those layouts (top of 5f043a2, partitions of 2e66a0f, the same files).
The second revision, made by an ECO script on the routed top (`make eco`),
reads `SIGNOFF PASS` in its own sign-off run (run eco14, script of 2b2f418,
runs/tenth_pass.rst): timing at both corners with every port budget met,
no routing violation, DRC and LVS clean, no clock cell or clock wire
changed. Each level of the base and the second revision also passed
`signoff run --release` (runs/ninth_pass.rst, runs/tenth_pass.rst).

**Release 1.0 is declared on commit d42a369.** `make signoff` from a clean
checkout of d42a369, with an empty build folder and an empty HOME, ran
uninterrupted from 06:52 to 12:44 on 2026-12-27 and passed: it rebuilt all
three base layouts and the second revision's layout byte for byte as
recorded (6_final.def of each), every level of both revisions read
`SIGNOFF PASS`, and every own check of both revisions passed
(runs/twelfth_pass.rst). Later commits mend its RTL and documents, as
the state paragraph above says, and are not released. One aim is not met and stays open (see Open): flat clk insertion
of 587.8 ps against an aim of 580 ps, inside the specification's 595 ps.
runs/ holds the records: runs/first_pass.rst for
the tile, runs/second_pass.rst for the gather, runs/fifth_pass.rst and
runs/seventh_pass.rst for the tops, runs/eighth_pass.rst for the clean run of
0d0a56f, the second clock attempt and the second revision's first runs,
runs/ninth_pass.rst for the release runs of the base and the second
revision's routing, runs/tenth_pass.rst for the routing that closed the
second revision, runs/eleventh_pass.rst for the third clock attempt,
runs/twelfth_pass.rst for the clean run of the release commit, runs/sixth_pass.rst
for the clean run of 211591a, runs/giau_gre_cell_growth.rst for the top's cell growth,
runs/mutants.rst for the mutant runs and the proofs of the survivors. RTL
freeze is declared below.

## Mended RTL: layouts and sign-off

Layouts of the RTL of befe092 (RTL freeze): tile of the thirteenth pass,
gather of the fourteenth, top routed again in the sixteenth from the
fourteenth's tree with the balance of b6d795d (runs/thirteenth_pass.rst,
runs/fourteenth_pass.rst, runs/sixteenth_pass.rst); partitions' sign-off
and own checks of the fifteenth pass with the settings of e8b0275
(runs/fifteenth_pass.rst), the top's of the sixteenth (d648cbe and after).
`signoff` 1.6d.

| Figure | Tile | Gather | Top |
|---|---|---|---|
| 6_final.def (MD5, first 8 digits) | b3813a0e | ab93ea1c | ddb0d9cc (e5547fc3 before the sixteenth pass) |
| `signoff run --record` | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks |
| Sign-off setup, SS / FF | +58.5 / +274.0 ps | +75.2 / +261.0 ps | +97.3 ps, worst of both corners (flow's own: +94.6 / +365.4 ps) |
| Sign-off hold, SS / FF | +27.8 / +6.9 ps | +21.5 / +4.9 ps | +15.3 ps, worst of both corners (flow's own: +41.1 / +15.3 ps) |
| Flat timing (`checks/flat_timing`, all levels) | | | **PASS**: clk insertion 592.3 ps at SS (limit 595 ps), skew 86.2 ps; FF 426.1 ps, skew 92.9 ps (limit 100 ps); fab_clk 186.9 ps, skew 17.1 ps at SS; setup +58.5 ps SS, +349.7 ps FF; hold +21.5 ps SS, +5.9 ps FF; shift mode passes (the previous top e5547fc3 failed at 597.1 ps). Run first with the netlist and parasitics of `signoff run --only timing`, then again (`checks/flat_timing`, seventeenth pass) on those of the full sign-off, with the same figures |
| Sustained throughput (`bench_throughput_pct`) | | | 91.1% (target 90%), shared bus 88.54%, 138.37 mW |
| Scan shift (`make check-scan`) | 800 bits, 4 chains, 0 wrong | 800 bits, 4 chains, 0 wrong | 4,800 bits, 24 chains through both partitions, 0 wrong |
| Reset simulation (`make check-xprop`) | | | PASS, RTL and netlist |
| Placed cells (`make check-targets`), SLVT share | 13,537, 20.7% | 31,534, 5.5% | 24,092, 6.5% |
| Hand-off views, base (`make handoff-base`) | | | built, 778 MB, no error (runs/sixteenth_pass.rst) |
| Second revision on this base | | | **not made**: every run of the seventeenth pass either detoured the W nets or did not converge in routing. With the script's global route (run eco17-control, one routing round, 39 violations left) the W outputs miss setup by 418.4 ps at SS and 250.4 ps at FF, 60 long nets routed over three times their span (5 in the base); `wready` +53.4 ps, R and B inputs +37.4 ps, `rready` +314.6 ps, `bready` +284.1 ps setup at SS against 625 and 650 ps; 5.52% of the base's 29,002 instances added or moved (script's extraction and count). Guides that take the long nets straight along the band left the first routing round with 4 to 8 times the control's violations and were stopped (runs/seventeenth_pass.rst) |

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (`bench_throughput_pct`) | at least 90% of one row per 4 cycles | 91.10% (91.36% before the bench's clock phase was drawn from the seed) | `signoff run signoff/giau_gre.toml`, top of 5f043a2 (RTL of 60c25f5) |
| Shared-bus throughput (no target) | ceiling 87.4% at degree 24 (specification, Throughput) | 88.54% | same |
| Bench runs on RTL and on the routed netlists (gatesim) | all pass | 11 of 11 on RTL, also with the bench of 573ba2d (`reset_clk` resets in each cycle of a one-row job); gate-level runs (gatesim) pass at every level on the earlier bench, and have not run on the bench of 573ba2d | same for the top; the partitions' runs at 7142846; the RTL runs of 573ba2d in runs/mutants.rst |
| Coverage, lines and branches | 90% | passed (3 of 3 items) | same |
| Mutants, all and control draws | 26 of 30, 14 of 20 | 28 of 30, 16 of 20; of the six survivors, three are proved invisible at the ports, one is never reached (proved invariants, argued bound), two are argued by reading | `signoff run --only bench,mutants,coverage`, bench of 13bbb8c, and the same figures with the bench of 573ba2d (branches 99.83%), see runs/mutants.rst |
| Cells at first synthesis | planned about 126,000 (tile 24,000, gather 19,000, top 11,000); corrected estimate 108,300 after routing (tile 13,500, gather 31,300, top 23,000), see the specification's Throughput section | 94,303 (tile 13,368, gather 27,212, top 13,619) | `make synth-*`, 6e039f1 |
| Outline fixed at RTL freeze (goals) | top 324.432 x 206.52 um, tile 98.064 x 91.26 um, gather 94.824 x 125.55 um | met at every level (`goals`: die area, width and height) | `signoff run`, 7142846 (partitions), 5f043a2 (top) |
| Scan flops clocked in sign-off's shift mode | every scan flop timed | tile 979 of 979, gather 6,058 of 6,058, top 4,959 of 4,959 at SS and FF (10, 2,196 and 2,080 with scan_en held) | `runs/scan_clocks.tcl` on the sign-off netlists, 7142846 (runs/seventh_pass.rst) |
| Cells after routing | (estimate; corrected per level in the specification) | tile 13,537, gather 31,293, top 22,967 (24,284 before the scan chains kept each clock gate's flops together) | `signoff run` and `checks/targets.py`, 2e66a0f (partitions), 5f043a2 (top) |
| SLVT share after routing | at most 32% | tile 20.7%, gather 5.7%, top 7.1% | `checks/targets.py`, 2e66a0f (partitions), 5f043a2 (top) |
| Scan shift through every chain of the final netlists | all bits | tile and gather 800 bits each (4 chains), top 4,800 bits (24 chains through both partitions), 0 wrong | `checks/scan_shift LEVEL`, partitions of 2e66a0f, top of 5f043a2 |
| Utilization at placement | tile 52%, gather 54% | 52.04%, 54.22% | trial placement, ef313f7 |
| Top channels | at most 12 um | 11.664, 11.88 and 11.988 um | top floorplan script, 358768f |
| Tile sign-off | `SIGNOFF PASS` | **PASS**, 28 checks: setup +58.5 ps SS, hold +6.9 ps FF, outline goals met, 6,176 timed endpoints with scan_en free in shift, IR 0.79%, 25.73 mW | `signoff run signoff/gre_tile.toml`, layout of 2e66a0f, at 7142846 (runs/seventh_pass.rst) |
| Gather sign-off | `SIGNOFF PASS` | **PASS**, 28 checks: setup +70.6 ps SS, hold +5.3 ps FF, outline goals met, 32,116 timed endpoints, IR 0.78% on VDD (limit 1%), 0 router violations, 21.60 mW | same, gre_gather |
| Top sign-off | `SIGNOFF PASS` | **PASS**, 28 checks: setup +66.5 ps SS, hold +1.3 ps FF (partition views), DRC and LVS pass, outline goals met, mean clock arrival 520 ps, port skew 26 ps (limit 62.5), IR 1.20% VDD and 1.18% VSS (limit 2%), 138.5 mW | `signoff run signoff/giau_gre.toml --record`, 5f043a2 (runs/seventh_pass.rst) |
| Insertion and skew through the hierarchy, flat | at most 595 ps and 100 ps per domain | **pass**: clk 587.8 ps and 60.9 ps at SS, 401.4 ps and 52.9 ps at FF; fab_clk 170.6 ps and 24.4 ps at SS. The aim of at most 580 ps is not reached: two attempts at the cause failed on extraction (a double-width trunk, 551 ps at global route and 600.4 ps extracted; a buffer at the clk port, 580.3 ps at global route and 614.5 ps extracted), and a third, partitions without their root delay chains, left a spread of 104.5 ps at global route, over the skew limit (runs/eleventh_pass.rst). The aim stays pending at 587.8 ps | `checks/flat_timing`, 5f043a2 and the clean run of 0d0a56f (runs/seventh_pass.rst, runs/eighth_pass.rst); `runs/clock_groups.tcl` and the third attempt on d372370 (runs/eleventh_pass.rst) |
| Flat setup and hold, func and shift, SS and FF | at least 0 | setup +58.5 ps SS; hold +1.3 ps FF and +11.2 ps SS in both modes; 0 of 14,933 scan flops without a clock in shift; all pass | same |
| Global routing overflow, router violations | 0 before detailed routing; 0 | 0 overflow and 0 router violations at every level | runs/first_pass.rst (tile), runs/second_pass.rst (gather), runs/seventh_pass.rst (top) |
| `make signoff` from a clean checkout, both revisions | every check passes | **passed** at d42a369, the release commit, 06:52 to 12:44: all three base layouts and the second revision's byte for byte as recorded (6_final.def MD5 of each), `SIGNOFF PASS` at every level of the base (28, 28 and 29 checks, `record` passing) and for the second revision (30 checks), scan shift, four-state reset, flat timing and layout targets PASS for both revisions | `env -i`, empty HOME, `make -j3 signoff THREADS=4` from a fresh clone (runs/twelfth_pass.rst); the base alone earlier at 0d0a56f (runs/eighth_pass.rst) |
| Second revision release run | `signoff run --release` passes | **PASS**, 31 checks, `record` 19 of 19 | `signoff run signoff/giau_gre_eco.toml --release` on run eco14 (script of 2b2f418) at fc5a09f (runs/tenth_pass.rst) |
| Base release runs | `signoff run --release` passes at every level | **PASS** at every level: tile 29 checks, gather 29, top 30, `record` included | `signoff run signoff/LEVEL.toml --release` on the recorded base layouts, checkout of 8122c2d (runs/ninth_pass.rst) |
| Second revision (ECO on the routed top): sign-off | `SIGNOFF PASS` | **PASS**, 30 checks (`record` written): setup +28.8 ps SS, hold +1.1 ps FF; router violations 0, DRC 0, LVS clean; IR 1.20%; 138.66 mW; mean clk arrival 521.3 ps SS, port skew 26.7 ps | `signoff run signoff/giau_gre_eco.toml --record` on run eco14 (script of 2b2f418) at fc5a09f, 23:10 to 23:44 (runs/tenth_pass.rst) |
| Second revision: timing | setup and hold met at SS and FF; W outputs against 625 ps, R and B inputs against 650 ps | **met**: `electrical` 13 of 13, `slack` 42 of 42 at sign-off (setup +28.8 ps SS, +294.3 ps FF; hold +8.6 ps SS, +1.1 ps FF; shift setup +714.6 ps SS); script's extraction: W outputs +149.4 ps, R and B +55.5 ps setup SS and +20.4 ps hold FF, AR and AW +209.5 ps | same |
| Second revision: limits of the ECO | clock tree frozen; at most 12% of the top's cells added or moved | `frozen` PASS; `checks/clock_wires.tcl` PASS (806 clock nets, 37,654 shapes and 6,729 clock pins as in the base); 875 cells added, 746 moved, 50 resized, 55 removed (sign-off's count 6.81% of the top's 23,787 placed cells; the script's 5.81% of 27,877 instances); 5,812 nets rerouted, 18,017 kept shape for shape; partitions untouched (GDS, database, netlist, abstract and Liberty byte for byte the base's) | same |
| Second revision: proof and own checks | equivalent to the RTL and the base's synthesis; own checks pass | `equiv` and `rtl` PASS; scan shift (24 chains, 4,800 bits, 0 wrong), four-state reset, flat timing (clk 587.9 ps, skew 60.5 ps at SS; setup +30.4 ps SS, hold +1.1 ps FF; 0 of 14,933 scan flops unclocked in shift) and targets (698 AXI4 pins in the second revision's order, SLVT 6.9% at the top) PASS | `make own-checks-eco` on eco14 (runs/tenth_pass.rst) |
| Second revision: routing | 0 router violations; DRC and LVS pass | **met**: 0 in the router's report and 0 in a fresh check of the whole database after the script's fourth round; sign-off `routing` 6 of 6, `drc` 3 of 3, `lvs` 7 of 7 | same (runs/tenth_pass.rst) |
| Hand-off views of both revisions | database, GDS, LEF, Liberty SS/TT/FF, netlist, SPEF per corner, SDC per mode and corner, pin table | built: base 772 MB (top of 5f043a2), second revision 795 MB (eco14) | `make handoff` (doc/integration.rst) |

SRAM timing rests on the kit's typical-only fakeram views with a 10% derate
at the top and the views' own corners in the partitions, so every timing
figure that includes a macro is an estimate.

## Status

Closed (for release 1.0; for the mended RTL, what the table "Mended RTL"
marks as passing): specification, interface, design review table, protocol models
(`make model`), reference model, RTL of every unit, the self-checking
testbench, constraints by mode, synthesis, floorplan, power grid, scan swap
and stitching, placement, clock trees, routing, the routed-repair stage,
fill and GDS at every level, the sign-off of all three levels of the base
revision (`SIGNOFF PASS` each, with the outline goals and shift mode timed
with scan_en free), flat timing across the levels with the clock balance
through the hierarchy (review cases DR11, B1), the hand-off views of the
base revision (`make handoff`), the corrected cell estimates, and `make
signoff` from a clean checkout of 0d0a56f, which rebuilt every layout byte
for byte and passed every check, and `signoff run --release` at every level
of the base, the second revision by ECO (`make eco`, `SIGNOFF PASS` on run
eco14 with no routing violation, DRC or LVS error), the hand-off views of
both revisions (`make handoff`), and `make signoff` of both revisions from
a clean checkout of the release commit d42a369 (runs/twelfth_pass.rst). The own checks, `make handoff` and `make
signoff` take the second revision too (`--revision eco`, `make
own-checks-eco`, `make signoff-giau_gre_eco`).

**RTL freeze** is declared again on the RTL of commit befe092, which mends
the defects of rows C1 to C3 of the design review; release 1.0 was frozen
on the RTL of 60c25f5. An RTL change needs a reason from a report, a review
or a failing test. The outline at freeze: die 324.432 x 206.52 um,
tile 98.064 x 91.26 um, gather 94.824 x 125.55 um.

Open:

- Flat clk skew of the mended layouts is 92.9 ps at FF and 86.2 ps at SS,
  within the specification's 100 ps but with 7.1 ps left at FF: the balance
  brought the partitions' late registers in (insertion 592.3 ps, from 597.1
  ps on the previous top) and the gather's earliest register now comes at
  506.1 ps at SS (runs/sixteenth_pass.rst).
- The second revision is not signed off on the mended base and has no
  layout on its top (ddb0d9cc). The cause is room in the pin band: the
  new port plan takes the W nets about 100 um along the south edge, and
  the band's 7,625 freed nets (1,179 changed, 6,446 band nets) fill it.
  The script's global route clears the overflow by sending 56 long nets
  round the band (guides out to x = 8 um and up to y = 110 um); they are
  routed 3 to 6 times their span, and the W outputs miss setup by 418.4 ps
  at SS on the script's extraction (run eco17-control). Three cures of the
  guides were tried in the seventeenth pass: long nets first for every
  freed net, long nets first with the held wires hidden, and the detoured
  nets routed again alone (on M2 and up, then on M4 and up). Each takes the
  long nets straight, and each left the first routing round with four to
  eight times the control's violations (964 to 2,131 against 242 after
  the fourth iteration) (runs/seventeenth_pass.rst). The next step is room
  rather than guides: tracks kept free for the revision in the base's
  band, which needs the top routed again and signed off, then the
  revision and its sign-off. The script now routes the detoured nets again
  on M4 and up by default (`REVISION_DETOUR`); the ready budgets stand at
  625 and 650 ps in both SDCs and the limits and are not met in any run
  (the W outputs fail), so the item stays open.
  Release 1.0's kept-net list stands in eco/release_1.0/keep_nets.txt,
  read by `make eco` at d42a369.
- `make signoff` from a clean checkout and `signoff run --release` have not
  run on the mended RTL; `make handoff-base` has (778 MB, no error). The
  gather's tree stage, run again by make, wrote a different database: its
  two logs agree line for line up to the mirroring pass after the last
  legalization, which mirrored 13,314 cells in one run and 13,312 in the
  other (runs/sixteenth_pass.rst), the effect for which the top already
  leaves that pass out. So `make` would route the gather again; the top of
  this pass was built with `make -o build/gre_gather/6_final.gds -o
  build/gre_tile/6_final.gds`. Leaving the pass out at the partitions
  changes every layout and is not done yet.
- In the top's netlist the AR buffer's flops are numbered by their place
  among the non-constant bits (`entry[0][2]` holds `araddr[5]`), so a
  reader who goes by name is misled, and sign-off's RTL comparison rests on
  random runs for them (`[[retimed]]` in the top's settings). A synthesis
  that kept the RTL's numbering changed the netlist (15,691 cells against
  14,122) and was not taken. `rsp_data[59]`, always 0, is a flop now.
- In release 1.0, flat clk insertion was 587.8 ps against the specification's 595 ps, and
  the aim of 580 ps was not met after three attempts at the cause, so it
  stays pending with that figure. A double-width trunk (600.4 ps) and a
  buffer at the clk port (614.5 ps, skew 117 ps) failed on extraction,
  both judged sound by the global-route estimate (runs/seventh_pass.rst,
  runs/eighth_pass.rst). The third took out the partitions' root delay
  chains (64 and 86 ps), which set the level that the top's register tree
  is delayed to: the median of all registers fell 65.7 ps at global
  route, but the top's far leaves stayed at up to 585 ps and the spread
  (104.5 ps) passed the skew limit, so it was stopped there
  (runs/eleventh_pass.rst). What limits the late edge is the top's own
  register tree: its far leaves and gated branches, delayed by the tree
  builder to the partitions' level, which the balance can only move
  between taps within reach. Hold at FF is +1.3 ps at the top's sign-off
  and in flat timing.
- The top's 25 ps hold margin still puts a hold cell on nearly every scan
  hop (4,999 cells), and 115 constant outputs each take a tie cell, a kept
  buffer and a port buffer: both are on the list for area and power
  recovery after release (runs/giau_gre_cell_growth.rst).
- The routed-repair stage of the base mends only what threshold swaps can;
  the ECO script's held-net routing (fixed wiring from the second round)
  is the way to add cells there, not yet used.
- Mutant survivors (runs/mutants.rst): two, the dropped terms of the
  gather's `units_idle` and `slots_idle`, are argued unobservable by reading
  only. The slot bound behind the slot-106 survivor is argued from proved
  invariants. The proofs of the others rest on assumptions about the
  neighbouring units (doc/checks.rst), some of them argued from the RTL.
  The reset sweeps of the bench found one survivor observable only with
  help from a formal counterexample.
- A finding of the bench runs and the proofs: no more than 87 destination
  slots can be held at once, so no slot above 88 is ever allocated
  (invariants proved, the bound argued from them, doc/checks.rst). The RTL
  keeps the 256 slots of the specification; the bench reaches slots 0 to 85
  twice and fails on a first-touch clear broken for slot 80 or for slots 64
  and up.
- `signoff/pending` holds two rows, both of the second revision
  (`giau_gre_eco:slack` and `giau_gre_eco:electrical`); every sign-off run
  of the mended base passes.
- The gate-level runs (gatesim) have not run on the bench of 573ba2d,
  whose `reset_clk` resets the engine in each cycle of a one-row job; they
  need the routed netlists, and the layouts were not rebuilt for a bench
  change.

Noted and left as it is: global routing puts leaf clock nets on M2 and M3,
since OpenROAD limits only clock nets that drive no register to the clock
layers (M4 to M7). In the routed top, 68% of the leaf nets' clock wire lies
on M2 and M3, against 7% of the other clock nets' (runs/sixth_pass.rst).
Sign-off and flat timing read these wires from the extracted parasitics.

## Using the repository

The test command is

    make ci

which runs `signoff run --only lock,design,bench` at every level, mutants and
coverage on the top, the tile through global placement, `signoff run --early`
at every level, the floorplan check with its failing case and the proof of
the crossing FIFO's reset handshake. `.ci/run` installs what it needs and
calls it.

| Target | What it does |
|---|---|
| `make synth-LEVEL` | ORFS synthesis with clock gates and multi-Vt, into `build/LEVEL/1_synth.v` |
| `make place-LEVEL` | floorplan, power grid, scan and placement stages |
| `make model` | the two Murphi models and their planted faults (needs rumur) |
| `make signoff` | rebuilds every level and runs `signoff` and the own checks, then does the same for the second revision; with `-j3` each level's sign-off starts once its GDS is written |
| `make signoff-LEVEL` | one level's build and `signoff run` |
| `make signoff-giau_gre_eco` | the second revision's build and `signoff run`, after the base top's run |
| `make own-checks`, `make own-checks-eco` | the own checks (scan shift, reset simulation, flat timing, targets) of the base or the second revision |
| `make eco` | the second revision, by the ECO script on the routed base top, into `build/giau_gre_eco/` |
| `make check-clock-wires` | compares every clock net's routing in the second revision with the base's, shape for shape |
| `make handoff` | the hand-off views of each revision in `HANDOFF_REVISIONS` (default `base eco`) into `build/handoff/REVISION/` |
| `make check-selftest` | shows every own check failing on its bad input |
| `make check-fifo-proof` | the crossing FIFO's reset handshake proofs (about 2 minutes, in CI) |
| `make check-tile-bypass-proof` | the tile bypass proof (about 25 minutes) |
| `make check-gather-proofs` | the index queue and slot count proofs (about 20 minutes) |

Stages rerun when the content of their inputs changes. `build/` may be a link
to a scratch disk. The physical stages run at a pinned thread count per level
(`STAGE_THREADS_gre_tile` 4, `STAGE_THREADS_gre_gather` 8,
`STAGE_THREADS_giau_gre` 11), the counts of the recorded runs; `THREADS`
sets synthesis, benches and `signoff run`.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, SymbiYosys with ABC, Z3 and Yices (the proofs) and Python 3. `make model` needs Debian's `rumur`. The model's unit
tests run with plain `python3`, since pytest is not on the machine.

## Documents

- `doc/specification.rst`: structure, arithmetic, partition interfaces,
  pipeline, clocks, resets, test and floorplan summary
- `doc/interface.rst`: ports, packets, registers, resets and ordering
- `doc/floorplan.rst`: floorplan, pins, power grid and their derivation
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review cases, fixes and the tests that cover them
- `doc/protocol_models.rst`, `doc/checks.rst`
- `runs/`: the run table and records
