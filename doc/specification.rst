Giau-GRE specification
======================

Giau-GRE is a sparse gather-reduce engine for one HBM3 pseudo-channel. It
walks a compressed-sparse-column graph, reads one 64-element BF16 feature row
for every edge, scales the row by the edge weight and accumulates it in FP32
into one of 256 destination slots. Finished rows are rounded to BF16 and
written back. What you see at the ports is in the interface page. This page
is the plan of the design: its structure, arithmetic, pipeline, throughput,
clocks, resets, test, floorplan and timing budgets.

Structure
---------

The design is closed as three hardened levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Memories
   * - ``giau_gre`` (top)
     - 1
     - command interface (``fab_clk``), configuration decoder and job queue,
       AXI4 port registers, beat scheduler and router, evictor and write
       queue, job status
     - write queue (``fakeram7_64x256``)
   * - ``gre_gather``
     - ``u_gather``
     - row walker, edge fetch, read issue, slot manager, tag lookup
     - index queue and weight queue (``fakeram7_64x256``), tag table
       (``fakeram7_64x28``), slot table (``fakeram_256x64``)
   * - ``gre_tile``
     - ``u_tile0`` to ``u_tile3``
     - four lanes, four accumulator banks, bypass, eviction rounding
     - four banks (``fakeram_256x128``)

Tile ``k`` owns elements ``4k`` to ``4k+3`` of every beat, so it owns the 16
columns ``16b + 4k + j`` (beat ``b``, lane ``j``). Bank ``b`` of a tile holds
the four FP32 sums of beat ``b`` for all 256 slots, one 128-bit word per slot,
lane ``j`` in bits ``32j+31`` to ``32j``. All four tiles work on every beat in
lockstep, and each beat is one read and one write of one bank word.

Every SRAM is single port and sits behind a wrapper in ``rtl/common``. Read
data appears the cycle after the read and holds until the next read. SRAM
contents are unknown after reset, so every validity bit, free list and count
that the design relies on is kept in flops.

Arithmetic
----------

These rules hold in the RTL and in the reference model alike. A BF16 value is
the upper half of an FP32 value.

1. An input (BF16 weight or feature element) with a zero exponent field is
   taken as a zero of its sign.
2. The product of two BF16 values is formed exactly in FP32. Its sign is the
   exclusive OR of the signs. The exponent is formed with two extra bits, so a
   product above the FP32 range becomes an infinity and a product below the
   smallest normal FP32 value becomes a zero, both with the product's sign.
3. A NaN operand gives the canonical NaN (0x7FC00000 in FP32, 0x7FC0 in
   BF16). Infinity times zero gives the canonical NaN. Infinity times a
   nonzero value gives an infinity.
4. The first product to reach a word after its slot is allocated is stored
   as it is. Every later one is added with an FP32 addition rounded to
   nearest, ties to even.
5. The sum of an infinity and an infinity of the other sign is the canonical
   NaN. A sum that overflows after rounding is an infinity. A sum whose
   rounded magnitude is below the smallest normal FP32 value is a zero of
   the sum's sign. An exact zero sum of two nonzero operands is +0, and the
   sum of two zeros is -0 only when both are -0.
6. On eviction each FP32 word is rounded to BF16, to nearest with ties to
   even, on the lower 16 bits. An overflow becomes an infinity, and a NaN
   becomes 0x7FC0. A word that no product reached is evicted as +0.

The tile implements rule 4 by adding a first-touch product to a forced -0,
which returns the product unchanged, and skips the bank read for it.

Address arithmetic
------------------

Every address is a byte address modulo 2^32. The base registers hold only the
bits that a transfer can use, so the sums below are formed on beat or row
numbers and never carry into the low bits.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Address
     - Formed as
   * - Row pointer beat ``k`` of a job
     - ``ROWPTR_BASE + 4 * first`` rounded down to 32 bytes, plus ``32k``
     - ``rowptr_base[31:5] + first[29:3] + k`` modulo 2^27
   * - Index beat holding edge ``e``
     - ``INDEX_BASE + 4e`` rounded down to 32 bytes
     - ``index_base[31:5] + e[31:3]`` modulo 2^27
   * - Weight beat holding edge ``e``
     - ``WEIGHT_BASE + 2e`` rounded down to 32 bytes
     - ``weight_base[31:5] + e[31:4]`` modulo 2^27
   * - Feature row ``i``
     - ``FEATURE_BASE + 128i``
     - ``{feature_base[31:7] + i[24:0], 7'b0}``
   * - Output row of destination ``d``
     - ``OUTPUT_BASE + 128d``
     - ``{output_base[31:7] + d[24:0], 7'b0}``

A feature or output row is one aligned 128-byte block, so it never crosses a
4 KB boundary. Structure reads are whole aligned beats in bursts of one to
four beats, and a burst is split where it would cross a 4 KB boundary.

Partition interfaces
--------------------

Every partition port is registered inside the partition, and every signal
that the top drives into a partition leaves a top register. Cycle numbers
below count from the cycle in which a value is present on the partition's
port.

Tile (``gre_tile``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - A command is present this cycle
   * - ``in_evict``
     - in
     - 1
     - 1 eviction read, 0 feature beat
   * - ``in_first``
     - in
     - 1
     - Feature beat: first touch, store the product. Eviction: the word was
       never touched, return +0
   * - ``in_slot``
     - in
     - 8
     - Slot (bank word address)
   * - ``in_bank``
     - in
     - 2
     - Bank, equal to the beat number of the burst
   * - ``in_weight``
     - in
     - 16
     - BF16 edge weight
   * - ``in_data``
     - in
     - 64
     - The tile's four BF16 elements of the beat, element ``4k + j`` in bits
       ``16j+15`` to ``16j``
   * - ``ev_valid``
     - out
     - 1
     - Eviction result present, exactly 6 cycles after its command
   * - ``ev_data``
     - out
     - 64
     - Four BF16 results of the eviction, lane ``j`` in bits ``16j+15`` to
       ``16j``

A tile never stalls. Its pipeline, with cycle 0 the command on the port:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - command on the port
   * - 1
     - input register, significand product and exponent sum
   * - 2
     - bank read issued, product normalized (overflow, underflow, NaN)
   * - 3
     - read data, bypass select, FP32 add stage 1 (eviction: rounding)
   * - 4
     - FP32 add stage 2
   * - 5
     - bank write (feature beats only)
   * - 6
     - eviction result on ``ev_data``

The bank is read in cycle 2 and written in cycle 5. The top guarantees the
following for every bank, so the tile needs no hazard stall:

* No two commands for one bank come in consecutive cycles.
* No command for a bank comes three cycles after a feature beat for that
  bank (that beat's write owns the port).

A command for the same slot and bank two cycles after a feature beat takes
that beat's sum from the bypass instead of the stale read data. A first-touch
beat and a bypassed command do not read the bank. The tile checks both
guarantees with assertions.

Gather (``gre_gather``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``job_valid``, ``job_ready``
     - in, out
     - 2
     - Job handshake. ``job_ready`` is low in reset and high while the
       gather is idle, that is, when the previous job has left every queue,
       ID, slot, decrement stage, retire register and lookup stage
   * - ``job_rowptr_base``, ``job_index_base``, ``job_weight_base``
     - in
     - 27 each
     - Address bits 31:5
   * - ``job_feature_base``
     - in
     - 25
     - Address bits 31:7
   * - ``job_first``, ``job_count``
     - in
     - 32 each
     - First destination and destination count
   * - ``job_bad_rowptr``
     - out
     - 1
     - One pulse for each decreasing row pointer pair of the current job
   * - ``ar_valid``, ``ar_ready``
     - out, in
     - 2
     - Read request handshake to the top's AR port register
   * - ``ar_id``, ``ar_addr``, ``ar_len``, ``ar_struct``
     - out
     - 6, 27, 2, 1
     - Read request. ``ar_addr`` holds address bits 31:5 and ``ar_len`` the
       burst length less one, because every read is beat aligned and at most
       four beats long. ``ar_struct`` is 1 for row pointer, index and weight
       reads
   * - ``lk_valid``, ``lk_id``, ``lk_beat``, ``lk_last``
     - in
     - 1, 6, 4, 1
     - An R beat enters the lookup pipeline: its ID, its number within the
       burst and RLAST
   * - ``lk_ev_valid``, ``lk_ev_slot``, ``lk_ev_bank``
     - in
     - 1, 8, 2
     - An eviction read enters the lookup pipeline, in the same cycle as a
       structure beat or alone
   * - ``lr_valid``, ``lr_feature``, ``lr_slot``, ``lr_weight``,
       ``lr_bank``, ``lr_first``
     - out
     - 1, 1, 8, 16, 2, 1
     - Lookup result of the beat, exactly 3 cycles after ``lk_valid``.
       ``lr_feature`` is 0 for a structure beat, which the gather consumes.
       For a structure beat ``lr_first`` is 0 and ``lr_slot`` and
       ``lr_weight`` are undefined
   * - ``lr_ev_valid``, ``lr_ev_slot``, ``lr_ev_bank``, ``lr_ev_untouched``
     - out
     - 1, 8, 2, 1
     - Lookup result of the eviction read, exactly 3 cycles after
       ``lk_ev_valid``
   * - ``sd_data``
     - in
     - 256
     - The beat's RDATA, presented by the top in the cycle of ``lr_valid``.
       The gather captures it only in a cycle with a structure result
   * - ``rt_valid``, ``rt_ready``, ``rt_slot``, ``rt_dest``
     - out, in
     - 1, 1, 8, 32
     - A slot retires: the top evicts it to ``rt_dest``

The gather registers ``rst_n`` once more inside, like every other input.

Gather operation
----------------

Row walker
~~~~~~~~~~

For a job with first destination ``D`` and count ``N`` the walker reads the
``N + 1`` row pointers ``rowptr[D]`` to ``rowptr[D+N]``. A job with ``N`` = 0
reads nothing and finishes at once. Row pointers land in a buffer of two
beats (16 pointers) held in flops, fetched in bursts of one or two beats, and
a new fetch is issued only when the buffer has room for it. Each destination's
degree is the difference of two neighbouring pointers.

The walker allocates a slot for each destination with edges and writes its
destination and degree into the slot table. Slots are taken lowest free first
by a two-step registered search, at most one every two cycles. The walker
runs at most 16 destinations ahead of read issue, through a 16-entry queue of
slot and degree. A destination of degree 0 takes a slot but skips the slot
table and retires at once, at most one every two cycles.

A decreasing pair (``rowptr[d+1] < rowptr[d]``) gives destination ``d``
degree 0, so it retires at once and is written as zeros, and
``job_bad_rowptr`` pulses once. At the next destination with edges the
walker waits until every earlier edge is issued and no index or weight read
is outstanding, then clears both edge queues and restarts the edge stream at
that destination's own ``rowptr``. The first destination with edges of a
job starts the stream the same way.

Edge fetch
~~~~~~~~~~

The index queue and the weight queue each hold 64 beats, indexed by beat
number modulo 64. Edge ``e`` is in index entry ``e[8:3]`` and weight entry
``e[9:4]``. A fetch is limited to the end of the edge stream that the walker
knows so far, to 64 beats counting those in flight, to the next 4 KB
boundary, and to four beats. The next beat's number has one bit more than a
beat number, so a stream that ends in the last beat below 2^32 ends there.
A beat is freed when the edge pointer moves past it.

Read issue, IDs and tags
~~~~~~~~~~~~~~~~~~~~~~~~

Read requests are granted in this priority: row pointer, index, weight,
feature. Feature reads leave strictly in edge order, destination by
destination. At most one request leaves the gather every two cycles. The top
buffers two requests ahead of its AR port register, and the gather's own AR
output register holds one more while that buffer is full. So after
``arready`` has been low up to four ARs can follow back to back at the port.

The 64 AXI IDs are shared by structure and feature reads and handed out
lowest free first by a two-step registered search. An ID is never reused
while outstanding. A structure read's ID is freed when its last beat passes
lookup stage 2. A feature read's ID is freed when its row's decrement reads
the slot table. Each request's tag is written into the tag table at least one
cycle before the request reaches the AR register, and the lookup's tag read
has priority over that write.

.. list-table:: Tag table word (28 bits, bits 27:25 written 0)
   :header-rows: 1

   * - Bits
     - Feature read
     - Structure read
   * - 24
     - 0
     - 1
   * - 23:16
     - slot
     - 23:22 kind (0 row pointer, 1 index, 2 weight), 21:16 first queue
       entry
   * - 15:0
     - BF16 edge weight
     - 0

Tag lookup
~~~~~~~~~~

The lookup pipeline never stalls. Stage 1 registers the request and reads the
tag table on beat 0 of a burst. Stage 2 resolves the beat from the table data
or from the tag held in flops for each open burst, so later beats of an
interleaved burst need no second read. Stage 3 is the output register on
``lr``. A structure beat's data is written into the row-pointer buffer or an
edge queue at entry ``first entry + beat``.

First-touch bits (one per slot and bank) are flops without reset. They are
cleared when a slot is allocated, read in stage 2 through one port that
feature beats and eviction reads share (they never come in one cycle, which
an assertion checks), and set in stage 2 by every feature beat. So
``lr_first`` and ``lr_ev_untouched`` follow lookup order, which is the order
of the tile commands.

Slot manager
~~~~~~~~~~~~

.. list-table:: Slot table word (``fakeram_256x64``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - destination
   * - 31:0
     - edges outstanding

A feature row is finished when its last beat passes lookup stage 2. Its ID is
then marked in a 64-bit map of pending decrements, which is served lowest ID
first. A decrement is a three-stage read-modify-write of the slot table with
forwarding between back-to-back rows of one slot, at most two in four cycles.
The table port serves, in this priority, the decrement write, the allocation
write and the decrement read.

A slot retires when its count reaches zero, which is always after its last
beat has passed the lookup. It leaves on ``rt`` with its destination. The top
sends its four eviction reads down the beat pipeline behind that beat, bank 0
to bank 3, so each bank is read only after the slot's last write to it. The
slot returns to the free list when its bank 3 eviction passes lookup stage 2,
which is after every eviction of the slot has read the first-touch bits.

Top operation
-------------

Beat pipeline and bank schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted R beat enters a skid buffer of four entries. The top counts
beats per ID, so the beat number gives the bank, and it marks each ID as a
structure or feature read when the AR is issued. The bank scheduler at the
head of the skid buffer sends at most one R beat and at most one eviction read
into the pipeline in each cycle, and after it nothing stalls.

A feature beat or eviction read for bank ``b`` is held when the previous cycle
sent anything for bank ``b``, or when the cycle three before sent a feature
beat for bank ``b``. Structure beats take no bank and are never held. The
head beat goes whenever its bank is free. An eviction read goes only where it
delays no beat: with a structure beat, in a cycle with no beat, or beside a
held beat of another bank. A held beat therefore leaves in the next cycle, and
each beat leaves at most two cycles after the one before it.

``rready`` is a register. It is set for the next cycle when the skid
occupancy, plus the beat in the R port register, plus the current ``rready``,
is at most 3, and no eviction read is starving. An eviction read that has
waited 8 cycles is starving, and ``rready`` stays low until it goes. This
rule keeps the skid buffer within four entries and every beat within four
cycles of waiting, and the top asserts both.

.. list-table:: Beat latency from the R port register to the bank write
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - R port register
   * - 1
     - skid buffer head, bank scheduler
   * - 2
     - lookup request on the gather's ``lk`` port
   * - 3
     - gather stage 1: input register, tag table read issued
   * - 4
     - gather stage 2: tag resolved, first-touch bits read and set
   * - 5
     - lookup result on ``lr``, beat data on ``sd_data``
   * - 6
     - router alignment register, command on the tile port (tile cycle 0)
   * - 7 to 10
     - tile cycles 1 to 4
   * - 11
     - bank write (tile cycle 5)

A beat waits at most four cycles at the skid head, so it reaches its bank
write within 15 cycles of the R port register, inside the 16-cycle limit.
An eviction read takes the same path, and its result is on ``ev_data`` six
cycles after its tile command (cycle 12).

Evictor and write queue
~~~~~~~~~~~~~~~~~~~~~~~

The evictor takes one retired slot at a time. It raises ``rt_ready`` only with
a free row in the write queue (16 rows of four 256-bit entries) and room in
its two-entry AW queue, and only when no eviction reads of the previous slot
are waiting. It then requests the four eviction reads in bank order 0 to 3
through the scheduler. The AW address is queued one cycle after the retire is
accepted.

Eviction results from the four tiles arrive together, in the order of their
reads, and are written into the write queue in the cycle they arrive. A
running pointer gives each result its row and beat. W beats are read from the
queue in cycles without a write and leave through the W port register. W does
not wait for AW, because a subordinate may wait for W before it accepts AW.
Rows are written in retire order, on ID 0, with every strobe set.

Jobs and status
~~~~~~~~~~~~~~~

The configuration decoder keeps two queued jobs besides the running one.
Each queue entry copies every base register when the job's payload word is
taken. The head job is offered to the gather only when no job is running,
the previous completion has been pushed into the response FIFO or dropped,
the FIFO is not full and no parser answer waits, and the parser answers
nothing while the job is offered. So a job issues no read
before the previous job's last write response, and its completion never
overtakes an older answer. A job starts in the cycle after the gather takes
it.

A job ends when its count of B responses equals its destination count, so a
job of count 0 ends one cycle after it starts. Its completion carries the
highest error seen while it ran: 7 (decreasing row pointer) over 6 (``bresp``
error) over 5 (``rresp`` error). An ``rresp`` error counts only while a job is
running. ``ROWS`` counts every B response. The completion and the parser
answer each wait in one register, and the older of the two is pushed first.
A parser answer taken in the cycle in which a job ends is the younger, and a
read parsed in that cycle gets ``STATUS`` and the job log as they are after
the job. A response that meets a stopped response FIFO is taken and
dropped, so no completion waits on a ``fab_rst_n`` in progress.

The job log keeps the number, tag and status of the last eight finished
jobs, one entry per number modulo 8, in flops reset only by ``rst_n``. A
``fab_rst_n`` can drop at most seven completions. A job starts only with a
free place, so the response FIFO and the ``rsp`` port register hold at most
five completions, or four and a parser answer with one more completion
waiting in the decoder. The running job and the two queued ones can then
finish while the FIFO is held in reset. No other job can run then, because
the same reset clears the command FIFO and the parser.

Throughput
----------

Peak throughput is one row per 16/LANES cycles. The design is built with
LANES = 4, so it takes one row every four cycles, which is the
pseudo-channel's bandwidth. LANES = 2 is allowed by the requirements and not
built, and LANES = 3 is excluded because a bank word has no write mask, so
three lanes would need two cycles a beat. Four lanes were chosen because the
first synthesis came out below the planned total of cells, and two lanes,
which halve the lane logic of every tile, would move the design further from
the plan.

The planned cell counts were estimates made before any synthesis. The table
gives them, the corrected estimate for each level, and the counts that the
build gives. The corrected estimates replace the planned ones for any later
planning of this design. Neither the design nor its function was changed to
meet a count.

.. list-table:: Cell counts, LANES = 4
   :header-rows: 1

   * - Level
     - Planned
     - Corrected estimate
     - Synthesized
     - Routed
   * - ``gre_tile`` (each)
     - 24,000
     - 13,500
     - 13,368
     - 13,537
   * - ``gre_gather``
     - 19,000
     - 31,300
     - 27,212
     - 31,293
   * - ``giau_gre`` (own cells)
     - 11,000
     - 23,000
     - 13,619
     - 22,967
   * - Total (four tiles)
     - 126,000
     - 108,300
     - 94,303
     - 108,408

The synthesized counts are from ``make synth-LEVEL`` at commit ``6e039f1``
(clock gates and multi-Vt included, before scan, tree and repair), and the
routed ones from the sign-off runs of the partitions at ``2e66a0f`` and the
top at ``5f043a2``, without taps and fill.

* A tile is below its plan. The plan counted its cell area at 0.11 um2 a
  cell, and a tile's lanes, bank ports and bypass synthesize to fewer,
  larger cells (about 0.13 um2 a cell after routing). The tile's outline was
  derived from its first synthesis, so its utilization target holds.
* The gather is above its plan, because the per-ID tags and beat counts, the
  first-touch bits of 256 slots and four banks, the row-pointer buffer and
  the free lists are flops (6,058 scan flops), with their read and write
  multiplexers.
* The top grows by two thirds from synthesis to routing. Of the 9,348 cells
  added, 6,984 are hold cells, 4,999 of them on scan hops, and the rest are
  repeaters, port buffers, tie cells and the clock tree (the run record of
  the top's cell growth breaks them down). The corrected estimate keeps the
  routed count, since the hold cells follow from the fast corner's derate
  and the flow's hold margin rather than from the function. Before the scan
  chains kept each clock gate's flops together, the top routed to 24,284
  cells, 6,289 of them hold cells on scan hops.

The sustained run prints ``FIGURE throughput_pct``. It is 100 times the
feature rows returned times 16/LANES, divided by the cycles from the first to
the last returned feature beat.

The sustained run's controller model serves R and W as independent AXI4
channels at up to one beat a cycle each, with read latency drawn from 80 to
160 cycles and bursts returned whole. Its graph has about 4,096 edges, mean
in-degree 24 (degrees 0 to 96) and random neighbors, drawn as the testbench
draws it: 171 destinations, the first seven of degree 0, 96, 1, 1, 0, 2 and
24, the rest drawn from an exponential distribution of mean 24 and capped at
96, then raised or lowered one edge at a time at random destinations among
the drawn ones to exactly 4,096 edges. Structure reads then take
0.19 beats per row on R (an eighth of a beat of indices and a sixteenth of
weights per edge, and an eighth of a beat of row pointers per destination).

Evictions cost R cycles as well. Each destination needs four eviction reads
through the beat pipeline. An eviction read takes a cycle with a structure
beat or with no beat, but structure beats come in bursts far apart, so most
eviction reads wait the 8 cycles after which ``rready`` falls for them. An R
beat is then held off for 5.0 to 5.5 cycles per destination at every degree
from 8 to 96 (5.4 at degree 24), which is 0.22 cycles per row at degree 24.
The ceiling of the independent-channel model is therefore
4 / (4 + 0.19 + 0.22) = 90.7%. In silicon the pseudo-channel's data bus also
carries the four W beats of every destination, which lowers the ceiling to
4 / (4.41 + 4 / 24) = 87.4% at the same degree. A second run with such a
shared-bus controller model prints its figure without a target.

.. list-table:: Uniform-degree graphs, read latency 80 to 160 cycles (``runs/throughput_probe``, runs/throughput_probe.rst)
   :header-rows: 1

   * - Degree
     - Independent R and W
     - Shared bus
     - R beat held off per destination (independent)
   * - 4
     - 74.2%
     - 67.4%
     - 4.7 cycles
   * - 8
     - 82.8%
     - 76.3%
     - 5.0 cycles
   * - 24
     - 90.8%
     - 87.5%
     - 5.4 cycles
   * - 48
     - 93.5%
     - 91.8%
     - 5.4 cycles
   * - 96
     - 94.9%
     - 94.1%
     - 5.5 cycles

The sustained graph, whose degrees vary, reaches 91.1% with independent
channels and 88.5% with a shared bus.

At low degree the cost of each destination sets the rate. With a read
latency of 2 to 10 cycles, a job of degree-1 destinations takes 9.2 cycles
per destination (44% of peak), degree 2 13.3 cycles (61%), degree 3 17.1
cycles and degree 4 21.6 cycles. These limits add to it:

* The write queue is a single-port macro that needs 8 accesses per
  destination (four writes and four reads), so no destination takes fewer
  than 8 cycles.
* The row-pointer buffer holds two beats (16 destinations), and the walker
  runs at most 16 destinations ahead of read issue. With a read latency of
  ``L`` cycles the walker can pass about 16 destinations every ``L``
  cycles, so a job whose mean degree is below about ``L / 64`` runs below
  peak (about 2 at the sustained run's mean latency of 120 cycles).
* Degree-0 destinations retire at most one every two cycles, and each still
  costs four W beats and 8 write-queue accesses.

Clocks, resets and test
-----------------------

Clock domains
~~~~~~~~~~~~~

``clk`` (800 MHz) drives the gather, the tiles and the top's datapath.
``fab_clk`` (600 MHz, asynchronous to ``clk``) drives only the command
interface: the command and response port registers, the packet-boundary
tracker and the ``fab_clk`` halves of the command and response FIFOs. Each
FIFO holds four 64-bit words, with Gray pointers and stop flags crossing
through two-flop synchronizers (``gre_sync``). The response FIFO's output
register is the ``rsp`` port register.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Both resets are asynchronous, active-low pins. Each is synchronized into both
clocks by ``gre_reset_sync``, four instances in all. A synchronizer asserts its
output at once and releases it on the second edge of its clock. In
``test_mode`` it passes the reset pin straight through. Only the synchronizer
flops have an asynchronous reset. Every other flop has a synchronous reset or
none (datapath, first-touch bits). In the ``clk`` domain the synchronized reset
is registered once more before it fans out, and once more inside the gather.

Either reset, seen in either clock, stops both halves of both FIFOs at once.

.. list-table:: What each reset clears
   :header-rows: 1

   * - Reset
     - ``clk`` domain
     - ``fab_clk`` domain
     - Crossing FIFOs
   * - ``rst_n``
     - every flop with a reset: tiles, gather, beat pipeline, evictor, AXI4
       port registers, parser, job queue, base registers, ``STATUS``,
       ``ROWS``
     - nothing. The packet-boundary tracker keeps counting, and the ports
       are held
     - both halves of both FIFOs stop and clear
   * - ``fab_rst_n``
     - the packet parser only. Jobs, registers and status continue
     - every flop with a reset
     - both halves of both FIFOs stop and clear

The packet-boundary tracker counts every word accepted at the command port,
the word in flight when a reset hits included, and drops every word up to the
next packet boundary after ``rst_n``. So the rest of a packet cut by
``rst_n`` is never parsed as a header.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

A FIFO half must not clear its pointer while the other half still runs,
because a running reader would take a cleared write pointer as new words.
Each half therefore stops at its first clock edge in reset and holds its
pointer. Its stop flag crosses to the other half through ``gre_sync``. A half
clears its pointer only while it is stopped and sees the other half stopped.
It restarts when its own reset has ended and its clear has happened.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay asserted for at least 16 ``fab_clk`` cycles (26.7 ns).
The longest job that a reset must finish is the FIFO handshake, counted in
cycles of the slower clock:

.. list-table::
   :header-rows: 1

   * - Step
     - ``fab_clk`` cycles, worst case
   * - Each half stops at its first edge
     - 1
   * - Stop flag crosses to the other half
     - 3
   * - Pointer cleared
     - 1
   * - Cleared pointer crosses back
     - 3
   * - Total
     - 8 (13.3 ns)

The ``clk`` pipeline of the reset reaches the gather's flops on the third
``clk`` edge (3.75 ns), and the synchronizers assert at once, so the
handshake sets the length. The required 16 cycles are twice its worst case.
Both
clocks must run throughout any reset, because every FIFO half stops and clears
only on edges of its own clock.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan uses SDFH flops, swapped in for the mapped DFFHQN flops by an odb
script after synthesis. Synchronizer flops and reset synchronizers stay
unscanned, so no chain passes through a crossing, and each chain stays in one
clock domain. Chains are stitched per domain in the placed order.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock
   * - 3:0
     - ``u_tile0``
     - ``clk``
   * - 7:4
     - ``u_tile1``
     - ``clk``
   * - 11:8
     - ``u_tile2``
     - ``clk``
   * - 15:12
     - ``u_tile3``
     - ``clk``
   * - 19:16
     - ``u_gather``
     - ``clk``
   * - 22:20
     - top
     - ``clk``
   * - 23
     - top
     - ``fab_clk``

Clock gates are ``ICGx1_ASAP7_75t_R``, inserted by Yosys ``clockgate`` for
groups of at least four flops that share an enable. Their SE pin is tied low
in synthesis and joined to ``scan_en`` by the scan script. Flops with a
synchronous reset keep a plain enable, since a gated clock would block their
reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
     - Resets
   * - ``func``
     - ``clk`` 1.25 ns, ``fab_clk`` 1.6667 ns
     - 0, 0
     - through the synchronizers
   * - ``shift``
     - both 10 ns
     - 1, 1
     - pins passed straight through and held inactive

The flow's own SDC leaves ``scan_en`` free, because OpenSTA passes no clock
edge through an ICG whose SE is held at 1 and shift hold would go unrepaired.
Only the sign-off mode SDCs hold it. A shift leaves arbitrary state in every
flop, FIFO pointers and packet tracker included, so both resets must be
applied after a shift before functional use.

Floorplan
---------

The plan's die was 328 um by 224 um, with outlines that assumed 0.11 um2 per
cell after scan and repair. The outlines were rederived from the first
placed netlists, where a tile's cell area came out at 1,665 um2 (against
2,900) and the gather's at 4,253 um2 (against 2,300). The floorplan document
(Floorplan) gives the derivation. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Object
     - Place (x, y, um)
     - Size (um)
     - Contents
   * - die
     - 0, 0
     - 324.432 x 206.52 (ratio 1.57)
     -
   * - pin band
     - 0 to 324.432, 0 to 12
     - 12 tall
     - AXI4 port registers, repeaters to the pins
   * - west channel
     - 0 to 9.936, 12 to 206.52
     - 9.936 wide
     - command interface, clock and test entry
   * - ``u_tile0``, ``u_tile1``
     - 9.936, 12 and 9.936, 115.248
     - 98.064 x 91.26
     - R0, pins on the east edge
   * - ``u_tile2``, ``u_tile3``
     - 226.368, 12 and 226.368, 115.248
     - 98.064 x 91.26
     - MY, pins facing west
   * - top region
     - 119.664, 12
     - 94.824 x 56.928
     - beat scheduler and router, evictor, write queue macro,
       configuration decoder
   * - ``u_gather``
     - 119.664, 80.928
     - 94.824 x 125.55
     - pins on the south edge
   * - channels
     - between every pair of neighbours
     - 12, or 11.664 and 11.88 beside the centre column
     - top logic, repeaters and clock

Utilization targets are 52% for a tile and 54% for the gather. Macros sit
flush with a partition edge, since rows under 14 um get no tap.

The south edge holds AR and AW in the west third, R and B in the middle third
and W in the east third, on M5 and M7, bus bits ascending from west to east in
the AXI4 signal-table order within each group. One pin-order file
(``flow/pins/pin_order.tcl``) holds the orders of both revisions. The west
edge takes the command port, clocks, resets and scan, on M4 and M6. Read data
enters the middle third below the top region and travels north to the
scheduler and out through the two vertical channels to the tiles. The W, AR
and AW port registers stand in the middle of the band below the top region in
both revisions, so the second stepping changes only their register-to-pin
wires. In the base revision W's 291 nets cross the east third's boundary inside the
pin band, which is the congestion hot spot.

Partitions route M1 to M6 and put their supply pins on M6. The top routes to
M7 and puts M7 straps over the whole die. The static IR-drop limit of 3% is
shared as 1% inside each partition and 2% in the top, assuming 2.5 mW per
256x128 macro and 1.5 mW per smaller macro.

Timing budgets
--------------

Port delays are counted from the mean arrival of the clock at the level's
registers.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Budget
   * - R and B inputs, ``rready`` and ``bready``
     - 500 ps (650 ps after the ECO), ``clk``
   * - AR and AW outputs, ``arready`` and ``awready``
     - 550 ps, ``clk``
   * - W outputs and ``wready``
     - 500 ps (625 ps after the ECO), ``clk``
   * - command and response ports
     - 750 ps both ways, ``fab_clk``
   * - partition ports
     - registered inside the partition. The partition SDC gives 60% of the
       period to the outside
   * - shift mode
     - 2.5 ns input and output delay at every port
   * - uncertainty
     - setup 35 ps on ``clk`` and 50 ps on ``fab_clk``, hold 8 ps, with 5%
       OCV derates (10% on a macro with only a typical view)
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R`` at every input, 10 fF on every output
   * - crossings and reset pins
     - ``set_max_delay -ignore_clock_latency`` of 1.25 ns and no hold check

Insertion delay through the hierarchy is at most 595 ps and skew at most
100 ps per domain, counted over every register of all levels. The top's tree
reaches the partitions' clock pins at about 250 ps and their registers at
550 ps (plus or minus 50 ps). The top's own registers must be balanced to the
same 500 to 595 ps, not to the partition pins, or paths between the top and
the partitions see 300 ps of skew. CTS is given each partition's internal
latency, and only the flat timing across the hierarchy shows the result. Port
registers must lie within the larger of 5% of the period and 30 ps of their
clock's mean arrival (62 ps on ``clk``, 83 ps on ``fab_clk``). SLVT cells are
at most 32% at every level.
