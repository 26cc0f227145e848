Protocol models
===============

The slot and ID protocol of the gather and the accumulate loop of the tile
are checked by two Murphi models in ``model/murphi``. The message model
follows every message between read issue, the controller, the beat
scheduler, the lookup, the tiles and the evictor, at no particular timing.
The pipeline model runs the scheduler and one tile cycle by cycle, with the
bank-port schedule of the specification (sections Tile and Beat pipeline and
bank schedule). Both are checked exhaustively by rumur at the smallest sizes
at which requests meet on one ID, one slot and one bank.

Running the models
------------------

You need the ``rumur`` package (``apt-get install rumur``). The models run
outside CI.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make -C model/murphi model``
     - Checks both models with 4 threads. Fails on any error, deadlock or
       cover point that is not reached
   * - ``make -C model/murphi model-faults``
     - Checks each fault variant and fails unless every one is caught with
       its own error

Logs and error traces go to ``build/model/murphi``. A trace lists the rules
fired and the state after each one.

.. list-table:: Runs with 4 threads on the shared build machine
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model, 3 IDs
     - 1,878,302
     - 5,064,953
     - 39 to 44 s
     - no error, liveness proved
   * - pipeline model, 3 IDs
     - 31,281,481
     - 96,188,096
     - 226 to 245 s
     - no error
   * - pipeline model, 2 IDs
     - 4,855,459
     - 12,605,319
     - 25 s
     - no error

The pipeline model is close to the five-minute limit. If your machine is
slower, set ``IDS`` to 2 in the model, which still covers two rows of one
slot alternating and every hold rule.

Message model
-------------

The model contains the row walker, edge fetch, read issue with its tag
table, the slot manager with its slot table and first-touch bits, a
controller that returns the beats of every outstanding ID in any
interleaving, the scheduler's beat count per ID, the lookup with its open
burst flops, the tile banks and the evictor. The lookup and the tile are
joined by two in-order queues, so a message can wait any time at any point
while the order of the beat pipeline is kept.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Slots
     - 2
   * - IDs
     - 3
   * - Beats per burst and banks
     - 4
   * - Destinations per job
     - 3, with 0 to 2 edges each, chosen at allocation
   * - Lookup queue and tile queue
     - 2 entries each

A job of three destinations on two slots reuses a slot every time, and the
model starts the next job once every row is written, so slot and ID reuse
continues without end. A bank word holds the set of edges added to it since
its last first-touch store, and a flag for contents left by an earlier
owner or by reset.

Every receiver checks that its state expects the message. Examples are a
beat on an ID that read issue does not own, a beat for a slot that is not
active, an eviction read for a slot that has not retired or out of bank
order, a second retire of one slot and a result for a destination already
written. Beyond these, the model checks:

* Ownership. A destination owns at most one slot, every beat in flight
  belongs to its ID's current read, and every bank write is for a slot that
  its own destination still owns.
* Data and order. Each evicted word holds exactly the edges of its own
  destination, with nothing left from an earlier owner, so it also proves
  that the eviction read came after every write for the slot. An untouched
  word is evicted only for a destination without edges.
* Deadlock. No state is stuck, and from every state the current job can
  finish (liveness).

The model leaves out structure reads (row pointers, indices, weights), the
AW, W and B handshakes (four eviction results count as one written row),
job packets and every reset. Degrees come from a choice at allocation
instead of row pointers.

Pipeline model
--------------

One rule firing is one clock cycle. The controller offers a beat of any
open ID, or none, in every cycle. Beats pass the R port register and a
three-entry skid buffer to the scheduler, which applies the hold rules and
sends at most one command. The command reads its bank 6 cycles after the
scheduler (tile cycle 2), selects its operand one cycle later and writes 9
cycles after the scheduler (tile cycle 5). An operand is taken from the
bypass when the command 2 cycles ahead is a feature beat for the same slot
and bank. A first-touch beat stores its product.

The lookup is applied in the cycle in which the scheduler sends the
command. It is in order and of fixed latency, so only the retire and free
times move, and they move earlier, which gives the evictor more chances to
meet the beats. Each slot is allocated for one or two rows, each row is a
four-beat burst on a free ID, the slot retires on its last row's last beat
and is freed when its bank 3 eviction read is sent. A word's value is the
number of products in it.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Slots
     - 2
   * - IDs
     - 3
   * - Banks and beats per burst
     - 4
   * - Rows per slot
     - 1 or 2
   * - Skid buffer
     - 3 entries, ``rready`` registered

The model checks:

* A bank is never read and written in one cycle.
* Every read of a word that is not a first touch sees the count of every
  earlier product, from the bank or from the bypass (no stale read).
* Every evicted word holds the count of every product for its slot.
* Every beat reaches its bank write at most 16 cycles after the R port
  register, and no beat is held more than 4 cycles at the scheduler.
* An eviction read with no beat to compete with is held for one cycle at
  most. With the bounds on beats, this is the model's deadlock check, since
  a clock rule is always enabled.

Cover points show that the bypass, both hold rules, a held eviction read,
and a slot reused while its eviction reads are still in the pipeline all
occur.

The model leaves out structure beats (which can share a cycle with an
eviction read), destinations without edges, the tile's arithmetic and the
tag table. The evictor offers its next read in every cycle once a slot has
retired. Setting ``EVICTION_WAITS`` lets it skip any cycle as well, at about
twice the states.

Decisions
---------

The specification leaves these open, and both models assume them. The RTL
must follow them.

1. A feature beat that can go has priority over an eviction read. An
   eviction read goes only in a cycle in which no feature beat is sent, and
   only if its own bank is not held.
2. The evictor sends one slot's four eviction reads in bank order 0 to 3,
   and slots in retire order.
3. An ID is released when its last beat has passed the lookup, after the
   tag read, not when RLAST is accepted at the port.
4. A destination without edges retires when its slot is allocated, and its
   four eviction reads return +0.
5. The skid buffer behind the R port register has three entries, and
   ``rready`` is registered. It is high when the skid buffer, the port
   register and one more beat fit, which is the least that keeps one beat a
   cycle.
6. A first-touch beat still takes its bank's port in tile cycle 2, so the
   hold rules treat it like any other beat.

Results
-------

Neither model found an error in the design. The pipeline model was also
run with tighter bounds to find the real margins. With 3 IDs the longest
time from the R port register to the bank write is 13 cycles (the bound of
12 fails, 13 passes), and no beat is held more than one cycle at the
scheduler (the bound of 0 fails, 1 passes). The specification's 16 cycles
and 4 cycles therefore hold with margin. A beat is held for one cycle at
most because two commands for one bank are never sent in consecutive
cycles.

An eviction read never needs the bypass. The slot's last beat is for bank
3 and goes before the retire, and the eviction reads follow in bank order,
so each eviction read is at least four cycles behind the last feature beat
for its word. The model holds this as an invariant. The bypass mux is shared
with feature beats, so it costs nothing, but a cover point on an eviction
taking the bypass can never be reached.

Fault variants
--------------

Each variant is the design with one rule changed by the constant ``FAULT``,
which ``make model-faults`` sets. Each must fail with the error in the
table.

.. list-table::
   :header-rows: 1

   * - Model
     - FAULT
     - Change
     - Error raised
     - Trace (rules)
   * - message
     - 1
     - Edges outstanding decremented on a row's first beat
     - feature beat for a slot that is not active
     - 7
   * - message
     - 2
     - First-touch bits not cleared at allocation
     - evicted word holds contents of an earlier owner
     - 59
   * - message
     - 3
     - Retired slot allocated before its eviction reads pass the lookup
     - slot retires again before its eviction reads are sent
     - 2
   * - pipeline
     - 1
     - No hold after a command for the bank one cycle before
     - stale read
     - 11
   * - pipeline
     - 2
     - No hold three cycles after a feature beat for the bank
     - bank read and bank write in one cycle
     - 17
   * - pipeline
     - 3
     - No bypass
     - stale read
     - 12

In message variant 1, a degree-1 destination retires on the lookup of its
first beat. Its second beat then reaches a slot that has already retired,
and without the model's check the eviction reads would overtake beats 1 to
3. This is the early eviction of the design review.
