Design review
=============

The plan was reviewed before design work against the requirements alone, with
worked cases for ordinary operation, for limits, errors and mode changes, and
for the budgets. A second reading of the plan added cases R1 to R6. Cases A1 to
A4 came up while the partition interfaces were fixed, and B1 and B2 at the
closure of the base revision, before its routed database was frozen for the
second revision. Cases C1 to C4 are defects found at the block's ports and
in the second revision's constraints after release 1.0. Each row gives the
failing case, its severity, the fix, and the test or run that covers it.
Testbench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With wready registered at the pin, the W register cannot tell that
       beat D0 was taken, so it sends D0 twice or withdraws it (AR and AW
       alike)
     - serious
     - arready, awready and wready drive the load enables of their own
       group's output registers. Other inputs stay registered at the pin
     - ``backpressure`` with AXI4 protocol assertions
   * - DR2
     - A completion pushed into the response FIFO is lost or delivered
       depending on the cycle in which fab_rst_n arrives
     - serious
     - fab_rst_n discards every response not yet taken. ``STATUS`` in the
       clk domain, not reset by fab_rst_n, tells which jobs finished
     - ``reset_fab`` (cycles 0 to 8 after a push, and rsp_ready held low)
   * - DR3
     - An 8-bit exponent sum wraps: 0x7F00 x 0x7F00 gives 0.25, 0x0080 x
       0x0080 gives 16
     - serious
     - Exponent with two extra bits, overflow to infinity, underflow and
       denormals to zero, IEEE NaN and infinity with one canonical NaN
     - ``arith`` against the reference model's vectors
   * - DR4
     - Interleaved beats of four IDs all read bank 0 within four cycles, and
       a second burst's beats collide with the first on banks 1 to 3. A tag
       read per beat needs 5 accesses in 4 cycles
     - serious
     - Bank scheduler at the R input holds a beat on a port or word
       conflict. Tags are read on the first beat and held per ID in flops
     - ``interleave``, SRAM wrapper assertions, pipeline model
   * - DR5
     - A feature base of 0x0FC0 crosses 4 KB, 0x10 reads 112 bytes, and an
       output base of 0xFFFFFFC0 runs past 2^32
     - serious
     - Bases hold bits 31:7 and a write with nonzero low bits is answered
       with status 2. Structure reads are aligned and split at 4 KB
     - ``errors``, protocol assertions on AR and AW
   * - DR6
     - The kit's SRAM models OR new data into the old word and drive X when
       idle
     - serious
     - Own models for all four macro types: overwrite, hold read data,
       defined read during write
     - ``degrees`` (degree 2), every run
   * - DR7
     - A slot retired at tag lookup is evicted before its last writes, and a
       degree-1 destination evicts the previous occupant's sum
     - serious
     - Decrement on a row's last beat, eviction reads behind the slot's last
       beat, first-touch bits cleared at allocation, slot freed after its
       evictions pass the lookup
     - ``degrees``, message model
   * - DR8
     - Write-back on the same bus caps throughput at 89.98% at mean degree
       16
     - serious
     - Independent R and W channels in the sustained run, mean degree 24.
       The ceilings, with the eviction cost of row A1, are 90.7% and 87.4%
       with a shared bus, both stated
     - ``workload`` (FIGURE throughput_pct), ``sharedbus``
   * - DR9
     - Three lanes need two cycles a beat because a bank word has no write
       mask
     - moderate
     - LANES is 4 or 2. Four are built
     - first synthesis cell counts, ``workload``
   * - DR10
     - With port registers next to their pins, the ECO sends 712 nets across
       x = 216 in a 12 um band
     - serious
     - W, AR and AW port registers stand in the middle of the band in both
       revisions
     - pin-move trial on a copy of the placed top, with global routing
   * - DR11
     - The top's registers sat 300 ps ahead of the partitions' registers
     - serious
     - Top registers balanced to 500 to 595 ps, partitions at 550 plus or
       minus 50 ps
     - flat timing and skew over all registers after the top's tree: met
       on the top of 39d71c1 (clk 518.4 to 592.0 ps at SS)
   * - DR12
     - With scan_en held at 1 the flow sees gated registers unclocked in
       shift and repairs no shift hold
     - serious
     - The flow's SDC leaves scan_en free. Only sign-off SDCs hold it
     - ``signoff run --only timing``, shift hold at the fast corner
   * - R1
     - Sign-off shift mode holds scan_en at 1, so flops behind clock gates
       get no setup or hold check on their scan inputs
     - serious
     - The project's flat timing script times shift with scan_en free at
       both corners and fails on a scan flop with no clock. The sign-off
       shift constraints leave scan_en free as well since B1
     - ``checks/flat_timing`` on the sign-off netlists and parasitics of
       every level: shift with scan_en free passes at SS and FF, every
       scan flop clocked (top of 39d71c1)
   * - R2
     - After rst_n alone, the rest of a command packet cut by the reset is
       parsed as a new header
     - serious
     - The fab_clk side tracks packet boundaries in state that rst_n does
       not clear, and discards the rest of a cut packet
     - ``reset_clk``
   * - R3
     - A queued job reads the previous job's output before it is written
     - serious
     - A job issues no read until the previous job's last B response
     - ``jobs``
   * - R4
     - Clearing one crossing FIFO half lets the other half read stale words
     - serious
     - Each reset first blocks transfers and holds both pointers, and clears
       them only after the other half is disabled
     - ``reset_both``, ``reset_fab``, ``reset_clk`` (reset phases swept
       against ``fab_clk``; the synchronizer delay itself is not randomized)
   * - R5
     - Eight first beats for bank 0 in eight cycles are read up to six
       cycles late, past the 16-cycle limit
     - serious
     - Bank conflicts are found at the R input, where the beat number gives
       the bank, and rready is lowered there. An assertion bounds the wait
       to four cycles
     - ``interleave``, pipeline model
   * - R6
     - A base write while a job is queued changes that job's addresses
     - serious
     - Each job copies every base register when its packet is accepted
     - ``jobs``
   * - A1
     - Eviction reads in cycles of their own take 4 of every 104 pipeline
       cycles at degree 24 and cap throughput near 91.8%
     - serious
     - An eviction read shares a cycle with a structure beat, which uses no
       bank, or takes a cycle with no beat. This does not give what it
       claimed: structure beats come in bursts far apart, so most eviction
       reads wait 8 cycles and then hold ``rready`` low, 5.4 cycles of an R
       beat per destination at degree 24. The ceiling is 90.7% with
       independent channels and 87.4% with a shared bus, and the 90% target
       is met (91.1% on the sustained graph). The specification's Throughput
       section states both
     - ``workload``, ``sharedbus``, ``runs/throughput_probe``
   * - A2
     - The slot of an R beat is known only after the tag lookup, so the
       scheduler cannot see a read of the same word one cycle later
     - serious
     - The scheduler holds any command for a bank one cycle after another
       for that bank
     - ``interleave``, pipeline model
   * - A3
     - Rows of one slot can finish in consecutive cycles under interleaving,
       and the slot table has one port
     - moderate
     - Decrements are queued and forwarded in the slot manager
     - ``interleave``
   * - A4
     - A slot freed when its evictions are issued can be allocated again
       before its eviction reads the first-touch bits, so the row is written
       as zeros
     - serious
     - The slot is freed when its bank 3 eviction passes the lookup
     - ``degrees``, message model
   * - B1
     - Sign-off's shift mode holds scan_en at 1, so the command itself times
       no scan path behind a clock gate: 10,617 of 14,933 scan flops have no
       clock edge there. Timed free, scan_en missed hold at FF into five
       command-port registers by 2 ps, because the top's flow constraints
       moved the hold check of scan_en and test_mode back by a multicycle and
       the flow never repaired it
     - serious
     - Every level's shift constraints leave scan_en free, timed as a shift-rate
       input. The top's flow constraints keep the one-cycle bound on the test
       inputs without the hold multicycles
     - ``signoff run`` of every level, shift hold and setup at SS and FF with
       every scan flop clocked (``runs/scan_clocks.tcl``), and
       ``checks/flat_timing`` in shift (runs/seventh_pass.rst)
   * - B2
     - Flat clk insertion of 592.0 ps at SS leaves 3 ps under the 595 ps
       limit, and the second revision freezes the tree, so no later pass can
       mend a miss. The port's driver drove 118 um of wire to the tree's root,
       and the trunk ran at minimum width
     - moderate
     - The balance of the routing stage keeps the limit (587.8 ps, skew
       60.9 ps). Three attempts at the cause missed the aim of 580 ps: a
       trunk with the root beside the port and double-width trunk nets
       (600.4 ps extracted), a buffer at the clk port (614.5 ps extracted),
       and partitions without their root delay chains (spread 104.5 ps at
       global route, over the skew limit). The aim stays pending
     - ``checks/flat_timing`` on the sign-off netlists and parasitics at SS
       and FF (runs/seventh_pass.rst); the attempts in runs/seventh_pass.rst,
       runs/eighth_pass.rst and runs/eleventh_pass.rst
   * - C1
     - A job whose edge stream ends in the last beat below 2^32 (rowptr
       0xFFFFFFEE to 0xFFFFFFF1) wraps the edge fetch's beat count to 0, and
       16 more four-beat weight reads (and index reads for ends above
       0xFFFFFFF8) go to the bottom of the arrays, 2 to 4 KB outside them
     - serious
     - The next beat's number has one bit more than a beat number
     - ``degrees`` (every AR beat of four such jobs against the beats that
       the job may read), index queue proofs (``make check-gather-proofs``)
   * - C2
     - A parser answer held with ``rsp_ready`` low is overtaken by the
       completion of a job that starts behind it, a sixth job starts when
       five completions already fill the crossing and ``rsp_data``, and a
       read parsed in a job's last cycle leaves after the job's response
       with the count from before the job
     - serious
     - Answers and completions are merged by age, a job is offered only with
       a free place and no held answer, answers wait while a job is offered,
       and a read in a job's last cycle sees ``STATUS`` and the job log as
       they are after the job
     - ``jobs`` (a read swept over ten cycles around a job's end, held
       answers in three variants, twelve jobs with ``rsp_ready`` low)
   * - C3
     - Responses dropped by ``fab_rst_n`` leave only the last finished job's
       tag and status readable, so an earlier job's write error is lost
     - serious
     - A job log of eight entries (``JOB_LOG0`` to ``JOB_LOG7``), reset only
       by ``rst_n``, covers the at most seven jobs whose responses a
       ``fab_rst_n`` can drop
     - ``reset_fab`` (two and seven dropped jobs with errors), ``reset_clk``
       (log cleared by ``rst_n``), ``errors`` (log registers read-only)
   * - C4
     - The second revision's constraints and limits timed ``wready`` at
       500 ps and ``rready`` and ``bready`` at 500 ps, weaker than the
       budgets of 625 and 650 ps that apply to each group in both directions
     - serious
     - Both constraint files and the limits of the second revision set 625
       and 650 ps on those pins, and the ECO script reports each pin's slack
     - ``signoff run signoff/giau_gre_eco.toml`` (``slack``), the ECO
       script's extraction
