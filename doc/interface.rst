Giau-GRE interface
==================

Giau-GRE is programmed through a 64-bit command stream on ``fab_clk`` and moves
all its data through one AXI4 manager port on ``clk``. You write the base
registers, send a job packet, and receive one response for every packet. This
page gives what you see at the ports. The internal structure is in the
specification.

Ports
-----

All ports of ``giau_gre``. Bus bits of the AXI4 port are placed on the south
edge in the order of the pin-order file (``flow/pins/pin_order.tcl``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Engine clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Engine reset and AXI4 interface reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock of the command stream, 600 MHz, asynchronous to ``clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Command stream reset, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``
     - in, out, in
     - 66
     - fab_clk
     - Command words, valid/ready
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[63:0]``
     - out, in, out
     - 66
     - fab_clk
     - Response words, valid/ready. Once ``rsp_valid`` is high, it stays
       high and ``rsp_data`` stays unchanged until the word is taken, except
       that a reset ends it
   * - ``m_axi_ar*``
     - out (``arready`` in)
     - 65
     - clk
     - Read address: ``arid[5:0]``, ``araddr[31:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``,
       ``arprot[2:0]``, ``arqos[3:0]``, ``arvalid``, ``arready``
   * - ``m_axi_r*``
     - in (``rready`` out)
     - 267
     - clk
     - Read data: ``rid[5:0]``, ``rdata[255:0]``, ``rresp[1:0]``,
       ``rlast``, ``rvalid``, ``rready``
   * - ``m_axi_aw*``
     - out (``awready`` in)
     - 65
     - clk
     - Write address, the same fields as AR
   * - ``m_axi_w*``
     - out (``wready`` in)
     - 291
     - clk
     - Write data: ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``,
       ``wvalid``, ``wready``
   * - ``m_axi_b*``
     - in (``bready`` out)
     - 10
     - clk
     - Write response: ``bid[5:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     -
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 48
     - clk, fab_clk
     - Scan chains. Chain 23 is on ``fab_clk``, every other chain on ``clk``

AXI4 usage
----------

Every read is an INCR burst of 32-byte beats (``arsize`` = 5, ``arburst`` =
1). ``arlock``, ``arcache``, ``arprot`` and ``arqos`` are driven 0. The write
port uses the same fixed fields.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Burst
     - IDs
     - Address
   * - Feature row read
     - 4 beats (``arlen`` = 3), one aligned 128-byte block
     - any of 0 to 63, never reused while outstanding
     - ``feature_base + index * 128`` modulo 2^32
   * - Structure read (row pointers, indices, weights)
     - 1 to 4 beats, aligned beats, never across a 4 KB boundary
     - shared with feature reads
     - inside the array, see below
   * - Output row write
     - 4 beats (``awlen`` = 3), all strobes set
     - always 0
     - ``output_base + destination * 128`` modulo 2^32

Up to 64 reads can be outstanding. An ID is free again only some cycles after the last beat of its burst
has been accepted. The engine accepts read beats of different IDs in any
interleaving allowed by AXI4. It relies on the subordinate to return exactly
``arlen + 1`` beats for each AR, with RLAST on the last, and only for IDs
that are outstanding.

``rready`` is registered and can fall in any cycle. It falls when the engine
holds beats back for its accumulator banks, and it stays low while an
eviction read has waited 8 cycles for a free cycle in the pipeline. ``bready``
is high whenever the engine is out of reset, because write responses are only
counted. ``bid`` is ignored.

The engine never waits for ``awready`` before it drives W. A row's W beats
can come before, with or after its AW, and W rows follow the AW order, which
is the order in which destinations finish. ``arvalid``, ``awvalid`` and
``wvalid`` stay high with a stable payload until the handshake.

An ``rresp`` value other than OKAY marks the running job with status 5, and
the beat's data is used as if the response were OKAY. A ``bresp`` value other
than OKAY marks the running job with status 6.

Command packets
---------------

A packet is a header word, optionally followed by payload words. The header
gives the payload length, so the engine can always find the start of the next
packet.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Opcode: 1 write register, 2 read register, 3 job
   * - 59:56
     - Payload words that follow the header (0 to 15)
   * - 55:48
     - Tag, returned in the response
   * - 47:40
     - Reserved, write 0. The engine ignores them
   * - 39:32
     - Register index (write and read), ignored otherwise
   * - 31:0
     - Register value (write), ignored otherwise

.. list-table:: Packets
   :header-rows: 1

   * - Opcode
     - Payload
     - Action
   * - 1 write
     - 0 words
     - Writes the register. Answered with status 0, or an error status
   * - 2 read
     - 0 words
     - Answered with the register value in the response
   * - 3 job
     - 1 word: bits 31:0 first destination, bits 63:32 destination count
     - Queues a job. Answered once, when the job has finished

A packet whose opcode is not 1, 2 or 3, or whose payload length differs from
the table, is consumed in full (header and the stated payload) and answered
with status 3 when its last word is taken.

Up to two jobs wait in the job queue besides the running one. A third job
packet is held at its payload word until a queued job starts, so ``cmd_ready``
falls once the command FIFO fills, and packets behind it wait too.

Response word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Opcode of the packet answered
   * - 59:56
     - Status: 0 OK, 1 unknown or read-only register, 2 misaligned base,
       3 bad opcode or length, 5 read error on AXI4, 6 write error on AXI4,
       7 decreasing row pointer
   * - 55:48
     - Tag of the packet answered
   * - 47:32
     - 0
   * - 31:0
     - Read value (read), the number of write responses received for the
       job (job), or 0 (write, and every packet answered with status 1 to 3)

Responses leave in the order in which their packets finished. When a job
finishes in the same cycle in which a packet is answered, the job's response
goes first. The engine holds at most four responses in the crossing to
``fab_clk`` and one on ``rsp_data``. If you stop taking responses, the engine
stops answering packets and starts no new job until there is room again.

A job finishes when it has received one write response (B) for each of its
destinations, so its response always carries the destination count. A job
of count 0 reads and writes nothing and is answered as soon as it starts,
with status 0 and value 0. The status of a job is the highest error seen
while it ran: 7 over 6 over 5. A job starts only when the previous job's
response has been sent to the response FIFO or dropped by a reset of that
FIFO, the FIFO has a free place, and no register answer waits for one.
While a job is offered, register answers wait, so none takes the place that
the job found. With
``rsp_ready`` held low, at most five jobs therefore start and finish, and
every answer leaves in the order given above.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - R
     - 0x47524501
     - Identification
   * - 0x01
     - ``ROWPTR_BASE``
     - RW
     - 0
     - Byte address of the row pointer array, bits 4:0 must be 0
   * - 0x02
     - ``INDEX_BASE``
     - RW
     - 0
     - Byte address of the neighbor index array, bits 4:0 must be 0
   * - 0x03
     - ``WEIGHT_BASE``
     - RW
     - 0
     - Byte address of the edge weight array, bits 4:0 must be 0
   * - 0x04
     - ``FEATURE_BASE``
     - RW
     - 0
     - Byte address of feature row 0, bits 6:0 must be 0
   * - 0x05
     - ``OUTPUT_BASE``
     - RW
     - 0
     - Byte address of output row 0, bits 6:0 must be 0
   * - 0x08
     - ``STATUS``
     - R
     - 0
     - Bits 31:24 jobs finished (modulo 256), bits 23:16 tag of the last
       finished job, bits 11:8 its status, bit 1 a job is waiting in the
       queue, bit 0 a job is running. Other bits are 0
   * - 0x09
     - ``ROWS``
     - R
     - 0
     - Write responses (B) received since ``rst_n``, modulo 2^32, one for
       each output row written
   * - 0x10 to 0x17
     - ``JOB_LOG0`` to ``JOB_LOG7``
     - R
     - 0
     - Job log. ``JOB_LOGk`` holds the last finished job whose number
       modulo 8 is ``k``: bits 31:24 its number, bits 23:16 its tag, bits
       11:8 its status, bit 0 set once the entry holds a job. Other bits
       are 0

A write of a base register with nonzero low bits leaves the register
unchanged and is answered with status 2. A write of index 0x00, 0x08, 0x09
or of an unused index is answered with status 1, and so is a write of
0x10 to 0x17. A read of an unused index is answered with status 1 and
value 0. A read of a base register returns its address with the low bits 0.
``STATUS``, ``ROWS`` and the job log are in the ``clk`` domain and are reset
only by ``rst_n``.

A job counts as running from the cycle after the engine takes it from the
queue until its last write response. It counts as finished in ``STATUS`` at
that point, even when its response is later dropped by ``fab_rst_n``. A
read answered after a job's response always counts that job, in ``STATUS``
and in the job log, also when the job ended in the cycle in which the read
was parsed.

Each finished job gets a number, the value that ``STATUS`` bits 31:24 take
when it finishes, and its tag and status are written to ``JOB_LOGk`` with
``k`` its number modulo 8. An entry is overwritten by the job eight numbers
later. A ``fab_rst_n`` can drop the responses of at most seven jobs, so
eight entries cover them all. Because a job starts only with a free place,
at most five job responses wait in the crossing and on ``rsp_data``, or
four, a register answer and one completion waiting behind them, and the
running job and the two queued ones can finish while the response FIFO is
held in reset. After a ``fab_rst_n``,
read ``STATUS`` and then the entries of the last eight numbers, and compare
each entry's number with the one you expect.

Graph layout in memory
----------------------

The graph is in compressed-sparse-column form. For a job with first
destination ``D`` and count ``N``:

* The row pointer array holds 32-bit words. Destination ``d`` owns edges
  ``rowptr[d]`` to ``rowptr[d+1] - 1``. The engine reads ``rowptr[D]`` to
  ``rowptr[D+N]``.
* The index array holds a 32-bit neighbor index for each edge, at
  ``INDEX_BASE + 4 * e``.
* The weight array holds a BF16 weight for each edge, at
  ``WEIGHT_BASE + 2 * e``.
* Feature row ``i`` is 64 BF16 values at ``FEATURE_BASE + 128 * i``. Element
  ``j`` is at byte offset ``2 * j``.

Every address is taken modulo 2^32, so only bits 24:0 of a neighbor index or
a destination number affect a row address.

For each destination the engine computes

    ``out[d][j] = BF16( sum over edges e of d, in return order, of w[e] * x[idx[e]][j] )``

with the arithmetic rules of the specification, and writes the row to
``OUTPUT_BASE + 128 * d``. A destination with no edges is written as 64
positive zeros. Every destination of a job is written exactly once. Rows are
written in the order in which destinations finish, not in index order.

A row pointer pair with ``rowptr[d+1] < rowptr[d]`` gives destination ``d``
no edges, so it is written as zeros, and the job ends with status 7. Every
other destination of the job is handled as usual, with its edges taken from
its own row pointers.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Register write, then a job packet, in stream order
     - The job uses the new value. Each job copies every base register when
       its packet is accepted, so later writes affect only later jobs
   * - Two queued jobs, the second reading the first's output
     - The second job issues no read until the first job's last write
       response has been received. Jobs run one at a time, in stream order
   * - A job's own feature reads and its output writes to one address
     - The order is free. The engine gives no ordering between them
   * - A job's structure reads (row pointers, indices, weights) and its own
       output writes to one address
     - The order is free. The engine gives no ordering between them
   * - Two rows for one destination returned interleaved on R
     - Both are accumulated. The order of the FP32 additions is the order in
       which the beats are accepted on R
   * - A register read while a job runs
     - Answered at once with the current value: at the rated clocks within
       12 ``fab_clk`` cycles of the read's word while responses are taken,
       unless a job packet ahead of it waits for room in the job queue
   * - A register read parsed in the cycle in which a job finishes
     - The job's response goes first, and the read's value counts the job

Resets
------

Both clocks must run during any reset. Each reset must stay asserted for at
least 16 ``fab_clk`` cycles (26.7 ns), which covers both synchronizers and
the clearing of the crossing FIFOs. The specification derives this length.
Either clock may run below its rated frequency, at any ratio to the other.
A reset must then last at least 16 cycles of the slower clock. Either clock
may also stop outside reset, and transfers across the crossing wait until
it runs again.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What you see
   * - ``rst_n`` alone
     - Every ``clk`` control flop, and both halves of both crossing FIFOs
     - Running and queued jobs are lost with no response, and the base
       registers, ``STATUS`` and ``ROWS`` return to 0. Command words not
       yet parsed and responses not yet taken on ``rsp`` are discarded. The
       AXI4 controller must be reset with it. Words of a command packet cut
       by the reset are accepted and discarded after it, so the next packet
       starts cleanly
   * - ``fab_rst_n`` alone
     - Every ``fab_clk`` control flop, both halves of both crossing FIFOs,
       and the packet parser
     - A partly received packet is dropped, and the first word taken
       after the reset is a header. Command words that the parser has not
       taken are discarded, whole packets included, and so is a word taken
       at the first ``fab_clk`` edge after ``fab_rst_n`` asserts, with its
       packet. With the parser not held, it takes a word within 6
       ``fab_clk`` cycles of the word's transfer at the port. A running or queued job
       continues. Every response not yet taken on ``rsp`` is discarded, and
       so is every response produced while the response FIFO is held in
       reset, completions included. A job that finishes after that sends its
       response as usual. ``STATUS`` and the job log tell you which jobs
       finished, with their tags and status
   * - Both
     - Everything
     - As after power-up

No port accepts a transfer while the logic behind it is in reset.
``cmd_ready`` and ``rsp_valid`` fall at the first ``fab_clk`` edge after
either reset asserts. ``arvalid``, ``awvalid``, ``wvalid``, ``rready`` and
``bready`` fall at the first ``clk`` edge after ``rst_n`` asserts, and
``fab_rst_n`` does not affect them. A transfer whose valid and ready were both
high at that first edge completes. A command word taken there counts as part
of its packet, and an AXI4 beat taken there is discarded. Every one of these
outputs is undefined until that first edge, so at power-up both clocks must
run while the resets are asserted.
After a release the ready and valid outputs rise again within a few cycles,
and you must wait for them: ``cmd_ready`` within 5 ``fab_clk`` cycles, and
``rready`` and ``bready`` within 5 ``clk`` cycles.

The response FIFO is held in reset from ``fab_rst_n`` asserting until up to
four ``clk`` cycles after it is released, while the reset crosses into
``clk``. A response produced in that time is dropped. A job's response
enters the response FIFO at the third ``clk`` edge after its last B is taken
(later only while the FIFO is full or an older answer waits), and it is
dropped when that edge falls in the FIFO's hold.
