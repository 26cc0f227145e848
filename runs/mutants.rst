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
     - Slots are taken lowest-free first and at most about 84 are live, so
       slot 106 is never allocated by any run. This is a weakness of the
       bench: slots above the live maximum are never exercised
   * - ``units_idle`` and ``slots_idle`` terms
     - The dropped terms are implied by the remaining ones
   * - Index queue read enable stuck at 1
     - Idle reads return the entry the consumer already holds
   * - Tile bypass from an eviction
     - A feature beat two cycles after an eviction of its word cannot occur
       (protocol models)

The analysis of these survivors was done by reading the RTL, not by proof.
