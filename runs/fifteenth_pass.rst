Fifteenth pass: sign-off of the mended top and the second revision on it
=========================================================================

The RTL is that of befe092 (RTL freeze), unchanged in this pass. Machine:
15 cores at 2.0 GHz, stage threads as pinned in the Makefile (top 11). The
layouts are those of the fourteenth pass (runs/fourteenth_pass.rst): tile
b3813a0e, gather ab93ea1c, top e5547fc3 (MD5 of each 6_final.def).

Top: routing and final stages
-----------------------------

The top's routing stage, on the tree of the fourteenth pass, read::

   [INFO FLW-0073] 6_1_grt: setup_slack_SS_ps 27.5 hold_slack_SS_ps 53.8 setup_slack_FF_ps 319.9 hold_slack_FF_ps 24.4 tns_ps 0.0 overflow 0
   [INFO FLW-0076] 6_route: 0 routing violations, 0 antenna violations.
   [INFO FLW-0086] 6_eco: 4 pins within 16 ps of the 320 ps slew limit.
   [INFO FLW-0089] 6_eco: 3 cells changed threshold flavor.
   [INFO FLW-0081] 6_final: setup_slack_SS_ps 58.4 hold_slack_SS_ps 36.6 setup_slack_FF_ps 347.9 hold_slack_FF_ps 18.2 tns_ps 0.0

   e5547fc3558933d9b5cf43dd7d24990f  build/giau_gre/6_final.def

One pin stayed within 16 ps of the slew limit after the routed-repair
stage's two passes; sign-off's ``electrical`` check judges it.

Top: sign-off
-------------

The first ``signoff run -j 3 signoff/giau_gre.toml --record`` (15:27 to
16:37, 4,268 s to its last check) read::

   FAIL  structure    6 of 7 items passed
         fail listed: 1 [[allow]] names that match no finding: constant_output rsp_data[59]
   FAIL  rtl          4 of 6 items passed
         fail outputs: 11 of 486 outputs differ from the RTL: m_axi_araddr[0], ... and 6 more
         fail registers: 88 of 5317 registers' next states differ from the RTL: m_axi_araddr[10], ... and 83 more
   figures: bench_throughput_pct=91.1 ... cell_area_um2=3803.5 ... power_mw=138.4 period_ns=1.25 setup_slack_ns=0.088029 hold_slack_ns=0.018212 timed_endpoints=29016
   SIGNOFF FAIL giau_gre (not signed off): 27 passed; failed: rtl, structure

Every other check passed: timing (setup +88.0 ps at SS, hold +18.2 ps at
FF), routing, DRC, LVS, IR, clocks, gate-level bench runs, mutants,
levels and goals.

Causes, read in the netlists:

* ``rsp_data[59]``: the mended configuration decoder takes a completion's
  word, whose status field comes from ``gre_status``'s 4-bit
  ``cmpl_status`` register, through the response FIFO, so synthesis no
  longer ties the status field's top bit to 0. The output register
  ``rsp_data[59]`` is a flop now, and the allow entry matched nothing. The
  entry is removed from both revisions' settings. Functionally the bit
  stays 0 (status codes run from 0 to 7); the flop is kept.
* ``rtl``: in the top's synthesis netlist, the flop named
  ``u_axi_port.u_ar_buffer.entry[0][2]`` takes ``ar_addr[5]`` on its D pin,
  which the RTL's ``entry[0][13]`` holds. Synthesis drops the 11 constant
  bits of each 46-bit entry (``arlen[7:2]``, ``araddr[4:0]``) and numbers
  the 35 flops left by their place among the remaining bits (0 to 34).
  Matched by name, bits 2 to 34 of both entries (66 flops) and the AR
  output register behind them (22 flops, ``m_axi_araddr[5]`` to
  ``[26]``) read as different, and ``m_axi_araddr[0]`` to ``[4]``, ties
  in the netlist, as different outputs. The gate-level bench runs pass on
  this netlist. The entries are now listed under ``[[retimed]]``, so what
  they feed rests on sign-off's random runs, as its help says for
  registers that synthesis moved. Why release 1.0's top, with the same
  RTL and synthesis script on this path, passed this check is not known;
  the sign-off command's version at that time is not recorded.

A trial synthesis that splits every net into bits before the coarse
optimizations (so that no bit could be renumbered) gave 15,691 cells
against 14,122 and an SLVT share of 14.8% against 5.9%, a different
netlist that would need a new layout; it was not taken. The renumbered
names stay a weakness of the netlist for anyone who reads it by name.

With both settings mended (e8b0275), ``signoff run -j 3
signoff/giau_gre.toml --record`` (16:38 to 18:00) read::

   PASS  structure    7 of 7 items passed
   PASS  rtl          7 of 7 items passed, 2125 s
   PASS  drc          3 of 3 items passed, 4225 s
   PASS  mutants      3 of 3 items passed, 4281 s
   figures: bench_throughput_pct=91.1 bench_cycles=17984 bench_shared_bus_throughput_pct=88.54 synth_cells=14122 die_area_um2=67002 core_area_um2=66220 cell_area_um2=3803.5 wire_length_um=2.6446e+05 power_mw=138.4 period_ns=1.25 setup_slack_ns=0.088029 hold_slack_ns=0.018212 timed_endpoints=29016 exceptions=16 excepted_endpoints=16364 max_delays_ns=11.25
   SIGNOFF PASS giau_gre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +88.0 ps and hold +18.2 ps (sign-off's worst over the corners and
modes), throughput 91.1% on the sustained run.

Own checks of the base
----------------------

On the layouts above (tile b3813a0e, gather ab93ea1c, top e5547fc3)::

   make check-scan     tile 800 bits (4 chains), gather 800 bits (4 chains), top 4,800 bits (24 chains through both partitions), 0 wrong: SCAN SHIFT PASS at each level
   make check-xprop    RTL and netlist, every seed 0 samples with an unknown control output: XPROP PASS
   make check-targets  SLVT tile 2,796 of 13,537 cells (20.7%), gather 1,740 of 31,534 (5.5%), top 1,552 of 23,835 (6.5%); 698 AXI4 pins in order: TARGETS PASS
   make check-flat     FLAT TIMING FAIL: func at SS

``checks/flat_timing`` (every level's final netlist and parasitics)::

   flat_timing SS func: func: worst setup slack 58.5 ps at u_tile0/gen_lane[3].u_lane.small_mantissa_q[21]$_DFFE_PP_/D
   flat_timing SS func: func: worst hold slack 21.5 ps at u_gather/u_lookup.tags[458]$_DFFE_PP_/SI
   flat_timing SS func: clock clk: 14731 registers, insertion 597.1 ps at u_tile1/s5_slot[1]$_DFFE_PP_/CLK, earliest 522.0 ps at u_beat_sched.beat_count[32][3]$_SDFFCE_PN0P_/CLK, skew 75.1 ps
   flat_timing SS func: clock fab_clk: 411 registers, insertion 186.4 ps ..., skew 16.5 ps
   flat_timing SS func: error: clock clk: insertion 597.1 ps over 595 ps
   flat_timing FF func: func: worst setup slack 343.3 ps at scan_out[12]
   flat_timing FF func: func: worst hold slack 5.9 ps at u_gather/u_lookup.tags[458]$_DFFE_PP_/SI
   flat_timing FF func: clock clk: 14731 registers, insertion 429.6 ps ..., skew 76.6 ps
   (shift mode at SS and FF: PASS, 0 of 15102 scan flops without a clock)

The latest register lies in tile 1. Read on the top's final database with
its extracted parasitics (SS), the partitions' clk pins are reached at::

   u_tile0/clk 244.7 ps   u_tile1/clk 261.3 ps   u_tile2/clk 250.2 ps
   u_tile3/clk 239.2 ps   u_gather/clk 238.2 ps

Tiles 1 and 3 hang on one net, ``clknet_leaf_4_clk``, driven from
(166.6, 79.1) um, with about 317 um of wire (M4 to M7) to its four loads;
tile 1's pin buffer at (109.1, 165.8) um is reached 76 ps after the driver's
output and tile 3's at (224.0, 165.8) um 54 ps after it. Tile 1's 22 ps
over tile 3 sets the flat insertion 2.1 ps over the limit. The top's own
sign-off times the partitions through their views and passes its clock
checks. No attempt at this miss has been made in this pass; a tree that
gives each tile pin a branch of its own from the root's level is the
direction that the figures point to.

Second revision on the mended top
---------------------------------

``flow/eco/revision.tcl`` with release 1.0's two kept-net rules stopped at
FLW-0217 on the first rule (recorded in runs/thirteenth_pass.rst), since
those rules describe two nets of release 1.0's base that the router could
not route again there. Which nets of the new base need keeping is found
only by a run on it, so ``flow/eco/keep_nets.txt`` now holds no rule and
the first run frees every band net; release 1.0's list stands in
eco/release_1.0/keep_nets.txt.

The first run, on the top above (e5547fc3), stopped in its edit step::

   [INFO FLW-0187] Revision before repair: setup_slack_SS_ps -160.2 hold_slack_SS_ps 38.9 setup_slack_FF_ps 197.6 hold_slack_FF_ps 13.2
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net _00194_

``_00194_`` is the QN net of the ``m_axi_wvalid`` register, held
dont_touch since it reaches a register and a hold cell; one of its loads is
the buffer that the script puts behind each output register. Four trials
of the edit step, each on the same inputs with one change to the repair
call:

.. list-table::
   :header-rows: 1

   * - Repair call
     - Result at the placement estimate
   * - without buffer removal
     - stopped, ODB-0373
   * - without buffer removal, pin swaps and cloning
     - ran; setup -41.8 ps SS at ``u_evictor.read_pointer[4]``, from
       ``m_axi_wready``
   * - the same, with the inputs' combinational cones (68 cells) in scope
     - setup +14.3 ps SS
   * - the same, with threshold swaps allowed
     - setup +25.6 ps SS, +236.2 ps FF

The path that limited the second trial runs from ``m_axi_wready`` (input
delay 625 ps from the mean arrival, 557.6 ps) through the port's chain and
six gates to the evictor's read pointer, whose clock arrives at 473.5 ps,
84 ps before the mean; with only the first gate behind the chain in scope,
the five after it could not change. The script now takes the last form
(e0433b4).

The whole run of e0433b4 (started 16:03, 11 threads)::

   [INFO FLW-0184] Revision: moved 421 AXI4 pins.
   [INFO FLW-0185] Revision: moved 669 port cells, removed 43 repeaters.
   [INFO FLW-0195] Revision: buffered 319 output registers away from their chains.
   [INFO FLW-0219] Revision: took in 68 cells of the inputs' cones.
   [INFO FLW-0186] Revision: repair may change 2104 cells on 2077 nets of 698 ports.
   [INFO FLW-0187] Revision before repair: setup_slack_SS_ps -144.8 hold_slack_SS_ps 38.9 setup_slack_FF_ps 208.5 hold_slack_FF_ps 13.2
   [INFO FLW-0188] Revision after repair: setup_slack_SS_ps 25.6 hold_slack_SS_ps 38.9 setup_slack_FF_ps 236.2 hold_slack_FF_ps 13.2
   [INFO FLW-0189] Revision: removed the wires of 1179 changed nets.
   [INFO FLW-0194] Revision: removed the wires of 6392 more signal nets in the pin band.
   [INFO FLW-0180] Revision route: held 17094 nets (special), 8449 nets to route, 0 of them freed after the last round.
   [INFO FLW-0190] Revision route round 0 (special wiring held): 19 violations in the router's report, 67 in a fresh check, on 56 nets.
   [INFO FLW-0210] Revision route: 8 nets cut at a GCell line inside a pin are freed: ...
   [INFO FLW-0180] Revision route: held 25490 nets (fixed), 53 nets to route, 53 of them freed after the last round.

The fresh check after round 0 (67 markers: 24 end-of-line keep-out, 16
corner spacing, 14 shorts, 7 metal spacing, 6 end-of-line spacing) holds
18 markers against VDD or VSS, among them spacing to the VDD rail on M3 at
x = 155.1 um, y = 16.5 to 18.6 um, beside the place where release 1.0's
two kept nets shorted. Whether later rounds clear them decides which nets
this base needs to keep.

Round 1 (fixed wiring held, 53 nets) left 13 violations on 10 nets; 11 of
them lie on M3 at x = 154.4 to 155.6 um, y = 12.4 to 21.3 um, against the
VDD and VSS rails and the VDD via stack there (nets ``net2531``,
``net4578``, ``_01376_``, ``net4824``, ``net4498``,
``u_axi_port.w_data[132]``), the place of release 1.0's two kept nets.
Round 2 freed their 8 signal nets with 573 nets near them on loose wiring.

Round 2 left 1 violation on 2 nets, again at the VDD rail on M3::

   [INFO FLW-0190] Revision route round 2 (fixed wiring held): 1 violations in the router's report, 1 in a fresh check, on 2 nets.
   violation type: Metal Spacing  srcs: net:_01363_ net:VDD  bbox = (155.1060, 12.6730) - (155.1200, 12.7070) on Layer M3

Round 3, the script's last, then routed that net with 152 nets near it on
loose wiring.

At 20:35, 18 iterations into round 3, the router still held that 1
violation. The pass ended there, before the round's end, the finishing
steps and a sign-off of the second revision. On this base, as on release
1.0's, the router cannot route every band net again beside the VDD via
stack at x = 155.1 um on M3. The next run of the revision needs a kept-net
rule for the net that the base routes through that place, (155.1, 12.7) um
on M3 (``_01363_`` is the freed net in violation there). The ready
budgets' slack and the ECO's share of cells are therefore not measured.
