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

![Top level after placement](runs/giau_gre_place.png)

The design is **not signed off**. Every level is placed; the tile is routed
to GDS, the gather is routed with one violation left and the top has
reached global routing. The figures below come from the run and commit named in each row
(runs/ holds the records).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (`bench_throughput_pct`) | at least 90% of one row per 4 cycles | 91.36% | `signoff --only bench`, c3c783f |
| Shared-bus throughput (no target) | ceiling 91.8% | 88.57% | same |
| Bench runs on RTL | all pass | 11 of 11 | same |
| Coverage, lines and branches | 90% | passed (3 of 3 items) | `signoff --only coverage`, c3c783f |
| Mutants, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants`, see runs/mutants.rst |
| Cells at first synthesis | about 126,000 (tile 24,000, gather 19,000, top 11,000) | 94,303 (tile 13,368, gather 27,212, top 13,619) | `make synth-*` in a clean clone, 6e039f1 |
| SLVT share | at most 32% | tile 19.3%, gather 3.8%, top 5.5% | same |
| Utilization | tile 52%, gather 54% | 52.04%, 54.22% | trial placement, ef313f7 |
| Top channels | at most 12 um | 11.664 and 11.88 um (floorplan script) | top floorplan script, 358768f |
| Setup slack at placement, clk | within -62 ps | tile +98.4, gather +215.8, top +141.9 | trial placement, ef313f7; top 2c41ab8 (STA on the placed top) |
| Tile after routing (first run) | slack, clocks, routing checks of sign-off | setup +16.7 ps SS, hold +7.4 ps FF, 0 router violations, IR drop 0.71% (1% share) | runs/gre_tile_route.rst |
| Tile after routing (third run, fewer hold buffers), sign-off `--only timing,layout` | every check passes | 13 of 14 checks pass; slack fails at -25.5 ps setup (TNS -31.4 ps), hold +7.1 ps | runs/gre_tile_route.rst |
| Gather at global route and detailed route | no overflow, no router violation | 0 overflow, setup +17.9 ps SS, hold +7.6 ps FF; 1 router violation left (M4 spacing at a weight-queue pin) | runs/gre_gather_cts.rst |
| Top at global route | no overflow, insertion at most 595 ps, skew at most 100 ps | 0 overflow, setup -26.6 ps, own registers at 567 to 641 ps (skew 74 ps) | runs/giau_gre_route.rst |
| Second-revision pin band (trial) | routable | 0 overflow, west line at 84% of the band's tracks | runs/giau_gre_eco_trial.rst |
| Full sign-off, ECO, LVS, flat timing | see the specification | not yet run | |

Placement figures are estimates with ideal clocks. SRAM timing rests on the
kit's typical-only fakeram views with a 10% derate, so every timing figure
that includes a macro is an estimate.

## Status

Closed: specification, interface, design review table, protocol models
(`make model`), reference model, RTL of every unit, the self-checking
testbench, constraints by mode, synthesis, floorplan, power grid, scan swap
and stitching, and placement at every level.

Open:

- The tile misses sign-off setup by 25.5 ps after its third routed run (the
  first run passed every timing and layout check it ran, at +16.7 ps, but its
  database was replaced).
- The gather has one router violation and no GDS; the top stops at global
  route with -26.6 ps and its own registers at 567 to 641 ps, above the
  595 ps insertion limit.
- No full `signoff run`, DRC, LVS or routed flat timing at any level.
- The second-revision pin trial ran on the previous die (325.728 um wide) and
  is not repeated on the current one. The ECO itself is not written.
- RTL freeze is not declared, and the outline is not frozen.
- Known weaknesses of the bench: slots above about 84 are never allocated, so
  their first-touch clear is untested; synchronizer delays are not randomized
  in the reset tests; the mutant survivors in runs/mutants.rst are argued
  unobservable by reading, not by proof.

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
| `make signoff` | rebuilds every level and runs `signoff` and the own checks |
| `make check-selftest` | shows every own check failing on its bad input |

Stages rerun when the content of their inputs changes. `build/` may be a link
to a scratch disk.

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
