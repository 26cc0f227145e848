Mutant runs on the top
======================

``signoff run signoff/giau_gre.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the eleven bench runs on each.

.. list-table::
   :header-rows: 1

   * - Bench
     - All draw (26 needed)
     - Control draw (14 needed)
   * - First bench, commit ``c4077c7``
     - 23 of 30 (76.7%), fail
     - 14 of 20 (70%), pass
   * - Stronger bench, d45b88a
     - 27 of 30 (90%), pass
     - 16 of 20 (80%), pass
   * - Bench with the reset sweeps, 13bbb8c
     - 28 of 30 (93.3%), pass
     - 16 of 20 (80%), pass

The first run did not start at all: with no mutant on, ``test=reset_clk``
failed on the RTL as Yosys reads it, because the mutant select that the
check puts on the reset synchronizer's asynchronous reset net made
``cmd_ready`` fall one ``fab_clk`` edge late. The synchronizer is now
simulated as written (``[[mutants.keep]]``), with that reason.

The stronger bench catches the survivors in tile rounding and sticky bits
(accumulation chains rotated through all 16 element positions), the row
walker's 4 KB split (row pointers around a page end), eviction pairing with
structure beats (``rready`` may not stay low behind structure beats alone),
and the walker's job end and the read issue's ID take (hangs and throughput).
The sustained run now fails below 90%.

Survivors after the bench of d45b88a, and what became of them. The earlier
analysis had judged all seven unobservable by reading. One of those
arguments was wrong, so each was checked again, by simulation or by a
proof:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``gre_sync`` bit 3 of the response FIFO's write-side synchronizer
       inverted (the read half's stop flag)
     - Observable, now caught by ``reset_fab``. The earlier argument held
       only for a reset that starts from a running FIFO. The formal check
       ``checks/fifo_reset_equiv`` found a counterexample: if a second reset
       starts before the read half has restarted from the first, the write
       half never sees the read half stop, skips its clear, and a word pushed
       between the resets is read out after the second one
   * - ``rd_cleared`` of the response FIFO stuck at 1
     - Proved invisible at the FIFO's ports with resets of at least 16
       ``fab_clk`` cycles (``checks/fifo_reset_equiv``)
   * - First-touch clear of slot 106
     - Slot 106 is never taken. The invariants that name a place for every
       held slot are proved (``checks/gather_proofs``), and the step to the
       bound of 87 held slots is argued from them
   * - ``units_idle`` and ``slots_idle`` terms
     - Argued by reading: the dropped terms are implied by the remaining
       ones. A formal attempt on the gather's idle logic did not finish in
       this pass
   * - Index queue read enable stuck at 1
     - Proved invisible: both macros hold the same words and show the held
       entry whenever the read issue samples it (``checks/gather_proofs``)
   * - Tile bypass from an eviction or an empty s4
     - Proved invisible (``checks/tile_bypass_proof``): the word that the
       original reads in that case equals the sum register that the bypass
       gives. It rests on the scheduler's bank spacing, which the router
       asserts in every bench run

Each proof lists its assumptions in the own checks document (Reset handshake
of the crossing FIFO, Tile bypass without its valid terms, Index queue enable
and slot count).

Later bench changes
-------------------

The backpressure test now ends with a phase that holds W, then AW, then W
off for 2,000 cycles each during a job of 900 destinations of degree 1, so
that retired slots pile up and the high slots are taken a second time while
their bank words still hold the previous rows' sums. With signoff's seed,
slots 0 to 85 are taken at least twice. The test fails if any turn holds
fewer than 60 slots at once, a bound that the scoreboard computes from the
ports alone. Run on scratch copies of the RTL (outside the repository), it
failed with the first-touch clear turned off for slot 80 ("destination 281
element 0 is bd56, expected 3a16") and for every slot from 64 up, where the
earlier bench passed. It still passes with the clear turned off for slot
106, as the table above explains.

The reset tests now start ``fab_clk`` at a phase drawn from the seed, move it
against ``clk`` by up to one period before each reset, assert each reset at a
random offset, and release two resets up to one ``fab_clk`` period apart.
Reset edges are kept 20 ps clear of both clocks' edges, since on an edge the
zero-delay simulation decides by event order which edge sees the reset.

``signoff run signoff/giau_gre.toml --only mutants`` on the changed bench:
27 of 30 and 16 of 20, the same seven survivors as before. The random reset
timing caught none of the synchronizer survivors. Coverage: lines 100%
(1,239 of 1,239), branches 99.49% (589 of 592). The sustained run reads
91.10% (was 91.36%), since ``fab_clk`` now starts at another phase.

A finding from these runs: since at most about 87 slots can be held, slots
87 to 255 of the slot manager (their free-list entries, first-touch bits and
slot table words) are never used. The RTL keeps the 256 slots of the
specification; the point is listed in the README.


Two resets in a row (13bbb8c)
-----------------------------

``reset_fab`` now ends with 21 jobs whose last B is held by the memory
model. For each, ``fab_rst_n`` is asserted just after a ``fab_clk`` edge
that a ``clk`` edge follows within 0.1 to 0.6 ns, held for 30 ns (18
``fab_clk`` and 24 ``clk`` periods, so the release keeps that alignment),
and asserted again 0.15 ns before the third ``fab_clk`` edge after the
release, the edge at which the read halves would restart. The write half of
the response FIFO restarts about a ``clk`` cycle earlier. The B is let
through at 0.4 ns steps around the first release, so the completion is
pushed in each cycle around that gap. A completion whose undisturbed arrival
falls before the second release must never reach the port. ``reset_clk``
also fails a response for a read that the port had taken before ``rst_n``.

On scratch copies of the RTL (outside the repository), the response FIFO
with the inverted stop flag failed ``reset_fab`` at seeds 1 to 7 (24 errors
each, the completion of three sweep points taken after the second release),
and the RTL as written passed all eleven runs at seed 1 and ``reset_fab`` at
seeds 1 to 7. ``reset_fab`` now takes 32 us of simulated time, against the
watchdog's 50 us.

``signoff run signoff/giau_gre.toml --only bench,mutants,coverage`` on this
bench: 28 of 30 and 16 of 20, bench 15 of 15 items, coverage 3 of 3 items,
sustained throughput 91.1%.


A lost reset in the tile's write stage
--------------------------------------

With the reset of ``s5_valid`` in ``gre_tile`` left out, all eleven runs of
the bench of 3794ddf passed at signoff's seed (run here on a scratch copy of
the RTL). The flop then keeps its value through ``rst_n``; if a tile holds an
eviction in its write stage when the reset arrives, the tile sends that
result once more after the release, the evictor queues it, and a W beat
leaves the port with no job running. The bench starts from zeros, and its
resets in traffic fell at random points, none inside that window of four
cycles per row.

``reset_clk`` now runs a one-row job with a fixed read latency of 8 cycles,
measures the cycles from its first read to its first W beat, and then asserts
``rst_n`` once in each of those cycles and four more (100 resets with
signoff's seed), a new job each time. The scoreboard fails on any W beat
while no job runs. On a scratch copy of the RTL with that reset removed
(outside the repository), ``reset_clk`` failed at seeds 1 to 8 with 4 errors
each, "W beat with no job running", one for each reset that met the row's
four eviction results in the write stage; the RTL as written passed
``reset_clk`` at seeds 1 to 8 and all eleven runs at seeds 1 to 4.
``reset_clk`` now takes 41 us of simulated time, against its watchdog's
60 us.

``signoff run signoff/giau_gre.toml --only lock,design,bench,mutants,coverage``
on this bench: bench 15 of 15 items, mutants 28 of 30 and 16 of 20 with the
same six survivors, coverage 3 of 3 items (lines 100%, branches 99.83%),
sustained throughput 91.1%. The gate-level runs (gatesim) have not run on
this bench, since they need the routed netlists, which this change did not
rebuild.
