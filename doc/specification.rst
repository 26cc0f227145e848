Giau-GRE specification
======================

Giau-GRE is a sparse gather-reduce engine for one HBM3 pseudo-channel. It
walks a compressed-sparse-column graph, reads one 64-element BF16 feature row
for every edge, scales the row by the edge weight and accumulates it in FP32
into one of 256 destination slots. Finished rows are rounded to BF16 and
written back. What you see at the ports is in the interface page. This page
gives the structure, the arithmetic, the pipeline, clocks, resets, test and
floorplan.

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
       AXI4 port registers, beat router and bank scheduler, evictor and write
       queue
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
lane ``j`` in bits ``32j+31`` to ``32j``.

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
     - input register, BF16 products
   * - 2
     - bank read issued (product held)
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
beat does not use the read data.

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
     - Job handshake. The top offers a job only when the previous one has
       received its last write response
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
     - Pulse: a decreasing row pointer pair was seen in the current job
   * - ``ar_valid``, ``ar_ready``
     - out, in
     - 2
     - Read request handshake to the top's AR port register
   * - ``ar_id``, ``ar_addr``, ``ar_len``, ``ar_struct``
     - out
     - 6, 32, 8, 1
     - Read request. ``ar_struct`` is 1 for row pointer, index and weight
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
       ``lr_feature`` is 0 for a structure beat, which the gather consumes
   * - ``lr_ev_valid``, ``lr_ev_slot``, ``lr_ev_bank``, ``lr_ev_untouched``
     - out
     - 1, 8, 2, 1
     - Lookup result of the eviction read, exactly 3 cycles after
       ``lk_ev_valid``
   * - ``sd_data``
     - in
     - 256
     - The beat's RDATA, presented by the top in the cycle of ``lr_valid``
   * - ``rt_valid``, ``rt_ready``, ``rt_slot``, ``rt_dest``
     - out, in
     - 1, 1, 8, 32
     - A slot retires: the top evicts it to ``rt_dest``

The lookup pipeline never stalls. The gather reads the tag table on the first
beat of a burst and keeps each open burst's tag in flops, so later beats of an
interleaved burst need no second read. First-touch bits (one per slot and
bank) are read and set in lookup order. A slot's edges-outstanding count is
decremented on the last beat of each feature row, and the slot retires when
the count reaches zero, which is always after its last beat has passed the
lookup. A slot returns to the free list when its bank 3 eviction has passed
the lookup, and its first-touch bits are cleared when it is allocated again.

Beat pipeline and bank schedule
-------------------------------

The top's bank scheduler stands right behind the R skid buffer, where the
beat number (kept per ID) gives the bank. It sends at most one R beat and at
most one eviction read into the pipeline in each cycle, and after it nothing
stalls. An eviction read shares a cycle only with a structure beat (the top
marks each ID at AR time) or goes alone. A beat or eviction for bank ``b`` is
held when the previous cycle sent anything for bank ``b``, or when the cycle
three before sent a feature beat for bank ``b``. A held beat lowers ``rready``
through the skid buffer.

.. list-table:: Beat latency from the R port register to the bank write
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - R port register
   * - 1
     - skid buffer head, scheduler, lookup request register
   * - 2 to 4
     - gather: input register, tag table read, output register
   * - 5
     - router alignment register (drives the tiles)
   * - 6 to 11
     - tile cycles 1 to 5, bank write in cycle 10

An accepted beat waits at most four cycles in the scheduler, so it reaches
its bank write within 16 cycles. The top asserts that bound.
