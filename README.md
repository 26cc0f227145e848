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

Every level is routed to GDS and signed off by a full `signoff run`: the
tile, the gather and the top each read `SIGNOFF PASS`. The design as a
whole is not yet closed: flat timing across the levels passes setup and hold
but misses the insertion and skew targets of the clock balance through the
hierarchy, which stays open in `signoff/pending`. The figures come from the
run and commit named in each row (runs/ holds the records:
runs/first_pass.rst for the tile, runs/second_pass.rst for the gather,
runs/fourth_pass.rst for the top of 1c1e5a9 and the first complete
`make signoff`; runs/third_pass.rst for the earlier tops).
RTL freeze is declared below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (`bench_throughput_pct`) | at least 90% of one row per 4 cycles | 91.10% (91.36% before the bench's clock phase was drawn from the seed) | `signoff run signoff/giau_gre.toml`, 1c1e5a9 (RTL of 60c25f5) |
| Shared-bus throughput (no target) | ceiling 91.8% | 88.54% | same |
| Bench runs on RTL and on the routed netlists (gatesim) | all pass | 11 of 11 on RTL; gate-level runs (gatesim) pass at every level | same for the top; 332e103 and the clean run of c511d71 for the partitions |
| Coverage, lines and branches | 90% | passed (3 of 3 items) | same |
| Mutants, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants`, d45b88a, see runs/mutants.rst |
| Cells at first synthesis | about 126,000 (tile 24,000, gather 19,000, top 11,000) | 94,303 (tile 13,368, gather 27,212, top 13,619) | `make synth-*`, 6e039f1 |
| Cells after routing | (estimate) | tile 13,537, gather 31,293, top 24,563 | `signoff run` and `checks/targets.py`, 2e66a0f (partitions), 1c1e5a9 (top) |
| SLVT share after routing | at most 32% | tile 20.7%, gather 5.7%, top 6.2% | `checks/targets.py`, 2e66a0f (partitions), 1c1e5a9 (top) |
| Scan shift through every chain of the final netlists | all bits | tile and gather 800 bits each (4 chains), top 4,800 bits (24 chains through both partitions), 0 wrong | `checks/scan_shift LEVEL`, de01817 (tile), 2e66a0f (gather), 1c1e5a9 (top) |
| Utilization at placement | tile 52%, gather 54% | 52.04%, 54.22% | trial placement, ef313f7 |
| Top channels | at most 12 um | 11.664, 11.88 and 11.988 um | top floorplan script, 358768f |
| Tile sign-off | `SIGNOFF PASS` | **PASS**, 27 checks: setup +58.5 ps SS, hold +6.9 ps FF, latency 273 ps, skew 32 ps, IR 0.79%, 25.76 mW | `signoff run signoff/gre_tile.toml`, de01817 |
| Gather sign-off | `SIGNOFF PASS` | **PASS**, 27 checks: setup +70.6 ps SS, hold +5.3 ps FF, mean clock arrival 281 ps, skew 45 ps, IR 0.78% on VDD (limit 1%), 0 router violations, 21.60 mW | `signoff run signoff/gre_gather.toml --record`, 2e66a0f (runs/second_pass.rst) |
| Top sign-off | `SIGNOFF PASS` | **PASS**, 29 checks: setup +27.2 ps SS, hold +19.3 ps FF (partition views), DRC and LVS pass, worst slew 0.3034 ns (limit 0.32), mean clock arrival 519 ps, port skew 28 ps (limit 62.5), IR 1.02% (limit 2%), 138.7 mW | `signoff run signoff/giau_gre.toml --record`, 1c1e5a9 (runs/fourth_pass.rst) |
| Insertion and skew through the hierarchy, flat | at most 595 ps and 100 ps per domain | clk 634.5 ps and 118.6 ps at SS (fails; 121.2 ps skew at FF), set by four reset synchronizers; every other register within 515.9 to 594.4 ps; fab_clk 167.0 ps and 23.5 ps; DR11 missed in five attempts | `checks/flat_timing`, 1c1e5a9 |
| Flat setup and hold, func and shift, SS and FF | at least 0 | setup +4.3 ps SS; hold +5.3 ps FF func and shift, +22.9 ps SS; all pass | same |
| Global routing overflow, router violations | 0 before detailed routing; 0 | 0 overflow and 0 router violations at every level | runs/first_pass.rst (tile), runs/second_pass.rst (gather), runs/fourth_pass.rst (top, 1c1e5a9) |
| `make signoff` from a clean checkout | every check passes | ran to the end at c511d71 (167 min): tile and gather PASS, top FAIL on `record` alone (cell area 2.1% off the recorded top), scan, four-state and targets PASS, flat timing FAIL (clock) | clean clone, empty HOME, `make -j3 signoff THREADS=4` (runs/fourth_pass.rst) |
| Second-revision pin band (trial, current die) | routable | 0 overflow; west line 80% of the band's tracks (M4 95%), east line 50% | runs/giau_gre_eco_trial.rst, de01817 |

SRAM timing rests on the kit's typical-only fakeram views with a 10% derate
at the top and the views' own corners in the partitions, so every timing
figure that includes a macro is an estimate.

## Status

Closed: specification, interface, design review table, protocol models
(`make model`), reference model, RTL of every unit, the self-checking
testbench, constraints by mode, synthesis, floorplan, power grid, scan swap
and stitching, placement, clock trees, routing, the routed-repair stage,
fill and GDS at every level, and the sign-off of all three levels (`SIGNOFF PASS` each).

**RTL freeze** is declared on the RTL of commit 60c25f5, unchanged through
this pass: the routed runs called for no RTL change (every miss below is
physical). From here on an RTL change needs a reason from a report,
a review or a failing test. The outline at freeze: die 324.432 x 206.52 um,
tile 98.064 x 91.26 um, gather 94.824 x 125.55 um.

Open:

- Flat timing across the levels (`checks/flat_timing`) fails on the clock:
  on the top of 1c1e5a9, clk insertion 634.5 ps (limit 595) and skew
  118.6 ps (limit 100) at SS, 121.2 ps of skew at FF, so the balance of the
  specification's clocking section (review case DR11) is not met after five
  attempts (runs/second_pass.rst, runs/third_pass.rst, runs/fourth_pass.rst).
  The fifth balances the top's clock branches against the routed
  partitions on the global-route estimate, which brought every register but
  four within 515.9 to 594.4 ps. The four are the reset synchronizers of
  clk, placed by the reset ports at the west edge and clocked through one
  129 um stage of the tree, for which no nearer tree net exists. Two
  trials that placed them by the tree (a region, or a move before the tree)
  changed the whole tree and were stopped at global route. Flat setup and
  hold pass in both modes.
- `make signoff` from a clean checkout ran to the end once, at c511d71
  (167 min), and failed: the tile and the gather were rebuilt and signed off,
  but the top's tree stage mirrored one cell more than the recorded run
  (`optimize_mirroring`, from the same placement and thread count), its
  routing and hold repair diverged, and sign-off's `record` check failed on
  its cell area (2.1% off); flat timing failed on the clock as above. The
  top's tree stage repeats byte for byte in two folders of equal path
  length but not across folders, so some step orders objects by address;
  it was not found, and the top is not yet rebuilt exactly from a clean
  checkout (runs/fourth_pass.rst).
- The routed-repair stage mends only what threshold swaps can (setup, hold
  and slew): it adds no cell and reroutes no net, since detailed routing on
  a routed database rerouted every net in this flow.
- The second revision's ECO script is not written; its pin-band trial on
  the current die routes without overflow but loads the west line to 80%.
- Known weaknesses of the bench: the mutant survivors in runs/mutants.rst
  are argued unobservable by reading, not by proof, and the random clock
  phases and reset offsets of the reset tests caught none of the
  synchronizer survivors.
- A finding of the bench runs: no more than about 87 destination slots can
  be held at once (runs/mutants.rst), so slots 87 to 255 of the slot manager
  are never allocated. The RTL keeps the 256 slots of the specification; the
  bench reaches slots 0 to 85 twice and fails on a first-touch clear broken
  for slot 80 or for slots 64 and up.
- The pending rows are in `signoff/pending`; each has its figure.

## Using the repository

The test command is

    make ci

which runs `signoff run --only lock,design,bench` at every level, mutants and
coverage on the top, the tile through global placement, `signoff run --early`
at every level and the floorplan check with its failing case. `.ci/run`
installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make synth-LEVEL` | ORFS synthesis with clock gates and multi-Vt, into `build/LEVEL/1_synth.v` |
| `make place-LEVEL` | floorplan, power grid, scan and placement stages |
| `make model` | the two Murphi models and their planted faults (needs rumur) |
| `make signoff` | rebuilds every level and runs `signoff` and the own checks; with `-j3` each level's sign-off starts once its GDS is written |
| `make signoff-LEVEL` | one level's build and `signoff run` |
| `make check-selftest` | shows every own check failing on its bad input |

Stages rerun when the content of their inputs changes. `build/` may be a link
to a scratch disk. The physical stages run at a pinned thread count per level
(`STAGE_THREADS_gre_tile` 4, `STAGE_THREADS_gre_gather` 8,
`STAGE_THREADS_giau_gre` 11), the counts of the recorded runs; `THREADS`
sets synthesis, benches and `signoff run`.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. `make model` needs Debian's `rumur`. The model's unit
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
