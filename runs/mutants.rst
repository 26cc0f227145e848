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
   * - Stronger bench, this record's commit
     - 27 of 30 (90%), pass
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

Survivors that remain, and why no port shows them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``gre_sync`` bit 3 of the response FIFO's synchronized flags
     - It is the read side's stop flag. The read half has stopped at its
       first ``fab_clk`` edge before the cleared pointer arrives
   * - ``rd_cleared`` stuck at 1
     - It matters only if the read half's reset ends before it sees the write
       half stop, about 3 ``fab_clk`` cycles, far inside the 16-cycle minimum
   * - First-touch clear of slot 106
     - Slots are taken lowest free first, and no more than about 87 can be
       held at once: 16 queued destination records and the one being
       issued, 64 feature reads, the two decrement stages, the retire
       register and the slot being evicted. Holding W or AW off does not
       raise this, because the retire register then stalls the slot table
       and the read IDs stay taken. Slot 106 is therefore never allocated,
       and no bench can show the mutant
   * - ``units_idle`` and ``slots_idle`` terms
     - The dropped terms are implied by the remaining ones
   * - Index queue read enable stuck at 1
     - Idle reads return the entry the consumer already holds
   * - Tile bypass from an eviction
     - A feature beat two cycles after an eviction of its word cannot occur
       (protocol models)

The analysis of these survivors was done by reading the RTL, not by proof.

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

