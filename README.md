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
runs/third_pass.rst for the top, rebuilt from the scripts of b5b1da8).
RTL freeze is declared below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (`bench_throughput_pct`) | at least 90% of one row per 4 cycles | 91.36% | `signoff run` at every level, 332e103 (RTL of 60c25f5) |
| Shared-bus throughput (no target) | ceiling 91.8% | 88.57% | same |
| Bench runs on RTL and on the routed netlists (gatesim) | all pass | 11 of 11 on RTL; gate-level runs (gatesim) pass at every level | same |
| Coverage, lines and branches | 90% | passed (3 of 3 items) | same |
| Mutants, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants`, see runs/mutants.rst |
| Cells at first synthesis | about 126,000 (tile 24,000, gather 19,000, top 11,000) | 94,303 (tile 13,368, gather 27,212, top 13,619) | `make synth-*`, 6e039f1 |
| Cells after routing | (estimate) | tile 13,537, gather 31,293, top 23,573 | `signoff run` and `checks/targets.py`, 2e66a0f (partitions), b5b1da8 (top) |
| SLVT share after routing | at most 32% | tile 20.7%, gather 5.7%, top 6.5% | `checks/targets.py`, 2e66a0f (partitions), b5b1da8 (top) |
| Scan shift through every chain of the final netlists | all bits | tile and gather 800 bits each (4 chains), top 4,800 bits (24 chains through both partitions), 0 wrong | `checks/scan_shift LEVEL`, de01817 (tile), 2e66a0f (gather), b5b1da8 (top) |
| Utilization at placement | tile 52%, gather 54% | 52.04%, 54.22% | trial placement, ef313f7 |
| Top channels | at most 12 um | 11.664, 11.88 and 11.988 um | top floorplan script, 358768f |
| Tile sign-off | `SIGNOFF PASS` | **PASS**, 27 checks: setup +58.5 ps SS, hold +6.9 ps FF, latency 273 ps, skew 32 ps, IR 0.79%, 25.76 mW | `signoff run signoff/gre_tile.toml`, de01817 |
| Gather sign-off | `SIGNOFF PASS` | **PASS**, 27 checks: setup +70.6 ps SS, hold +5.3 ps FF, mean clock arrival 281 ps, skew 45 ps, IR 0.78% on VDD (limit 1%), 0 router violations, 21.60 mW | `signoff run signoff/gre_gather.toml --record`, 2e66a0f (runs/second_pass.rst) |
| Top sign-off | `SIGNOFF PASS` | **PASS**, 29 checks: setup +33.3 ps SS, hold +17.4 ps FF (partition views), DRC and LVS pass, worst slew 0.3087 ns (limit 0.32), mean clock arrival 548 ps, skew 73 ps, port skew 30 ps (limit 62.5), IR 1.11% (limit 2%), 138.6 mW | `signoff run signoff/giau_gre.toml --record`, b5b1da8 (runs/third_pass.rst) |
| Insertion and skew through the hierarchy, flat | at most 595 ps and 100 ps per domain | clk 635.0 ps and 105.5 ps at SS (fails; 97.9 ps skew at FF); fab_clk 168.1 ps and 23.7 ps; DR11 missed in four attempts | `checks/flat_timing`, b5b1da8 |
| Flat setup and hold, func and shift, SS and FF | at least 0 | setup +6.0 ps SS; hold +5.3 ps FF func and shift, +22.9 ps SS; all pass | same |
| Global routing overflow, router violations | 0 before detailed routing; 0 | 0 overflow and 0 router violations at every level | runs/first_pass.rst (tile), runs/second_pass.rst (gather), runs/third_pass.rst (top, b5b1da8) |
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
  clk insertion 635.0 ps (limit 595) behind the command interface's clock
  gates and skew 105.5 ps (limit 100) at SS on the top of b5b1da8 (651.7 ps
  and 130.8 ps on the earlier top), so the balance of the specification's
  clocking section (review case DR11) is not met after four attempts (RVT
  trees, SLVT trees, partition clock buffers; runs/second_pass.rst; an LVT
  tree trimmed by threshold swaps after routing, which reached 640.7 ps and
  118.9 ps and was not kept; runs/third_pass.rst). What limits it: the reset
  synchronizers sit by the reset ports at the west edge and the tree feeds
  them through one 129 um stage of 100 to 140 ps, and the top's SLVT tree
  cannot be made faster after routing. Flat setup and hold pass in both modes.
- `make signoff` from a clean checkout has not yet run through to the end.
  A clean run of 1de1ff1 rebuilt the tile and the gather with their
  recorded figures and signed both off, then stopped at the top's tree stage
  (hold repair at its buffer cap), because the top's band group was ordered
  by object address; that is fixed (cfd03db), and the top rebuilt from the
  committed scripts signs off (b5b1da8), but on the partitions' recorded
  results, not in one clean run (runs/third_pass.rst). The gather's recorded
  detailed route ran at 9 threads, so a rebuild at the pinned 8 threads need
  not repeat it cell for cell.
- The routed-repair stage mends only what threshold swaps can (setup, hold
  and slew): it adds no cell and reroutes no net, since detailed routing on
  a routed database rerouted every net in this flow.
- The second revision's ECO script is not written; its pin-band trial on
  the current die routes without overflow but loads the west line to 80%.
- Known weaknesses of the bench: slots above about 84 are never allocated, so
  their first-touch clear is untested; synchronizer delays are not randomized
  in the reset tests; the mutant survivors in runs/mutants.rst are argued
  unobservable by reading, not by proof.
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
