Protocol models
===============

The cache protocol of ``texture_cache`` is checked by two Murphi models in
``model/murphi``. The message model covers the protocol as a set of atomic
events. The pipeline model covers the lookup pipeline cycle by cycle, with
the tables that cycles 1 and 2 read and write. Both are run with rumur by
``make model``, which calls ``model/murphi/run_models.sh``. The script also
runs each review fix removed, and fails if a fixed model fails or a variant
without its fix passes. Build products and logs are placed in
``build/murphi``.

Message model
-------------

``message.m`` has quads that are popped, looked up, and replayed. A lookup
is a hit, a pending hit or a miss. A miss chooses a victim, marks it in flight
and sends an L1 request tagged with the line. The L1 answers outstanding
requests in any order. A response is decoded into a free line buffer and marks
the waiters of its line ready. A full line buffer is written to the line store,
which makes the line resident. Ready waiters are replayed from the line buffer
while it holds the line, and from the line store after that. A quad with no
usable way waits in the retry buffer and is retried whenever its set has a
usable way (D6). An invalidate holds the drain, completes under the D4
conditions and clears every valid bit. A response for a line that is not in
flight can arrive at any time and is dropped.

A message that a state does not expect stops the check. Examples are a
response for a line that already has one, a line store write to a line that is
not in flight, a replay of a waiter that is not ready, and a wait list or retry
buffer overflow.

Pipeline model
--------------

``pipeline.m`` advances the whole core by one cycle per rule. Each cycle the
environment chooses the block of the key popped in cycle 0 (or no key), which
outstanding L1 request is answered (or none) and whether INVALIDATE is written.
The model holds these tables:

* line state, line tags and the data in the line store
* one tag macro per way and its two-entry tag write buffer
* the round-robin pointers
* the quads in cycles 1, 2 and 3
* the wait list, kept in arrival order
* the retry buffer, kept in arrival order
* the line buffers, each decoding or full
* the outstanding L1 requests

Cycle 1 reads the line state of the set and the tag macros of its valid ways.
A way that is read cannot drain its tag write buffer in that cycle. Cycle 2
compares the macro read data and the newest write buffer entry of the set, and
takes the line state read in cycle 1 corrected by the allocation of the
previous cycle (the bypass for consecutive quads of one set). It then decides
hit, pending or miss, checks locks and allocates. Cycle 3 holds the line store
read of a hit. A cycle 3 with no hit is a free slot.

The only stalls and holds are the ones in the design:

* A key is popped only while the wait list and the retry buffer have room for
  every quad in cycles 0 to 2.
* No stage after cycle 0 stalls.
* The drain is held for one cycle when a decoded line or ready waiter has
  waited ``HOLD_CYCLES`` cycles for a free slot, and in every cycle in which
  every line buffer is full.
* A retry takes cycle 1 of a held slot.
* An invalidate holds the drain until it completes.

Each review fix is a constant in ``pipeline.m``. The script builds a copy with
the constant set to false.

.. list-table:: Fix switches
   :header-rows: 1

   * - constant
     - fix
   * - ``FIX_DR3``
     - an entering waiter compares its line with the line buffers and the line
       store writes of this and the previous cycle
   * - ``FIX_DR4``
     - a line stays in flight until its line store write, and a line in flight
       is never a victim
   * - ``FIX_DR6``
     - a way whose tag write buffer is full is never a victim
   * - ``FIX_D4``
     - an invalidate waits until cycles 0 to 2, the wait list and the retry
       buffer are empty and no line is in flight
   * - ``FIX_D6``
     - a retry is woken whenever its set has a usable way, not only when a line
       of the set is unlocked

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - message model
     - pipeline model
     - design
   * - sets x ways
     - 2 x 2
     - 3 x 1
     - 64 x 4
   * - block addresses
     - 4 (3 in set 0)
     - 5 (2 in sets 0 and 1, 1 in set 2)
     - 2^31
   * - quads between pop and replay
     - 3
     - 4
     - up to 180
   * - line buffers
     - 2
     - 2
     - 4
   * - wait list entries
     - 2
     - 4
     - 32
   * - retry buffer entries
     - 1
     - 3
     - 4
   * - tag write buffer depth
     - not modelled
     - 2
     - 2
   * - drain hold count
     - not modelled
     - 4
     - 16

The pipeline model needs three sets because the DR-6 overflow takes three
allocations to one way in three sets. It needs four quads and a 3-entry retry
buffer because the overflow also needs four lookups in consecutive cycles, and
the pop rule allows back-to-back pops only with three free retry entries. The
pipeline model starts from every mix of invalid lines and lines resident with
a block of their set, so short traces reach a warm cache. The quad count is
checked at the start of a cycle.

Invariants
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - a victim is never locked or in flight (assertion at allocation), and an
       in-flight line has exactly one fill, either an L1 request or a line
       buffer
   * - data
     - a resident line holds the block of its tag, the tag macro and write
       buffer hold the tag of every valid line, and every replay reads the
       quad's own block (assertions at each replay)
   * - exactly once
     - every quad is held in exactly one place, and leaves at one replay
   * - order
     - a hit reads the line store exactly three cycles after its pop (by
       construction, since no stage stalls), and a quad popped after an
       invalidate completes never hits a line that was resident when
       INVALIDATE was written
   * - progress
     - a waiter whose line has been decoded is ready, a decoded line or ready
       waiter gets a free slot within ``HOLD_CYCLES`` + 3 cycles, a retry with
       a usable way is woken within 3 cycles, rumur's deadlock check, and the
       liveness property that from every state all quads can be replayed

Results
-------

The models were run with 4 threads. Each one must finish in five minutes.
A failing run stops at its first error, so its state count depends on thread
timing and changes a little from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - seconds
   * - ``message``
     - pass
     - 538,726
     - 22
   * - ``pipeline``
     - pass
     - 575,283
     - 98
   * - ``pipeline_no_dr3``
     - fails, a waiter on a decoded line is not ready
     - 39,768
     - 0
   * - ``pipeline_no_dr4``
     - fails, a resident line holds another block
     - 156,254
     - 2
   * - ``pipeline_no_dr6``
     - fails, the tag macro loses a tag write
     - 48,400
     - 0
   * - ``pipeline_no_d4``
     - fails, a waiter's line is cleared while its fill is outstanding
     - 957
     - 1
   * - ``pipeline_no_d6``
     - fails, a retry with a usable way is never woken
     - 624,148
     - 18

Counterexamples
---------------

Each trace is the shortest one found. Another run can report a different
trace of the same length. Cycle n ends at the n-th rising edge.
Blocks are named by number, and block b is in set b mod 3. The line index equals
the set. Every trace below must become a directed testbench case.

**DR-3, entering waiter misses its fill.** Lines 0 and 2 start invalid, and
line 1 holds block 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - cycle 0
     - cycle 1
     - cycle 2
     - fill
   * - 1
     - pop A (block 0)
     -
     -
     -
   * - 2
     - pop B (block 0)
     - A reads line 0 invalid
     -
     -
   * - 3
     - pop C (block 0)
     - B reads line 0 invalid
     - A misses, allocates line 0, waits
     -
   * - 4
     - pop D (block 0)
     - C reads line 0 in flight
     - B pending through the bypass, waits
     - L1 answers line 0, decoding
   * - 5
     -
     -
     - C pending, joins the wait list not ready
     - decode done, A and B marked ready

C is never marked again, so line 0 stays locked for good. The model with the
fix also fails if the entry compare leaves out the decode that completes in the
same cycle, or the line store write of the previous cycle.

**DR-4, a decoded line is chosen as victim.** Line 0 holds block 3, and lines 1
and 2 are invalid.

.. list-table::
   :header-rows: 1

   * - cycle
     - cycle 0
     - cycle 1
     - cycle 2
     - fill and slot
   * - 1
     - pop A (block 0)
     -
     -
     -
   * - 2
     - pop B (block 1)
     - A reads line 0, tag 3
     -
     -
   * - 3
     - pop B2 (block 1)
     - B reads line 1 invalid
     - A misses, evicts block 3 from line 0, waits
     -
   * - 4
     - pop C (block 3)
     - B2 reads line 1 invalid
     - B misses, allocates line 1, waits
     - L1 answers line 0
   * - 5
     -
     - C reads line 0 in flight, tag 0
     - B2 pending through the bypass, waits
     - line 0 decoded, A ready
   * - 6
     -
     -
     - C misses and takes line 0 as victim
     - free slot: line 0 written with block 0, A replayed from the buffer

Line 0 ends resident under tag 3 with the texels of block 0, so every later hit
on block 3 returns block 0.

**DR-6, tag write buffer overflow.** Line 1 holds block 1, and lines 0 and 2
are invalid.

.. list-table::
   :header-rows: 1

   * - cycle
     - cycle 0
     - cycle 1
     - cycle 2
     - way 0 write buffer
   * - 1
     - pop A (block 0)
     -
     -
     - empty
   * - 2
     - pop B (block 2)
     - A, no valid way, no read
     -
     - empty
   * - 3
     - pop C (block 4)
     - B, no valid way, no read
     - A allocates line 0
     - set 0
   * - 4
     - pop D (block 0)
     - C reads way 0 of set 1
     - B allocates line 2
     - sets 0 and 2, full
   * - 5
     -
     - D reads way 0 of set 0
     - C misses block 1 and allocates line 1
     - write for set 1 lost

The macro of way 0 keeps tag 1 for set 1 while line 1 is in flight for block 4.
A later lookup of block 1 finds tag 1 in line 1 and is replayed with the texels
of block 4.

**Review case 4, invalidate racing an allocation (without D4).** Line 1 holds
block 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - cycle 0
     - cycle 1
     - cycle 2
     - control
   * - 1
     - pop A (block 0)
     -
     -
     -
   * - 2
     - pop B (block 0)
     - A reads line 0 invalid
     -
     - INVALIDATE written
   * - 3
     -
     - B reads line 0 invalid
     - A allocates line 0, waits
     - every valid bit cleared

Line 0 is invalid while its L1 request is outstanding. The response is dropped
as stale, and A is never replayed.

**Review case 6, retry never woken (without D6).** Line 0 holds block 3, and
lines 1 and 2 are invalid.

.. list-table::
   :header-rows: 1

   * - cycle
     - cycle 0
     - cycle 1
     - cycle 2
     - way 0 write buffer and retry
   * - 1
     - pop A (block 1)
     -
     -
     -
   * - 2
     - pop B (block 2)
     - A, no read
     -
     -
   * - 3
     - pop C (block 0)
     - B, no read
     - A allocates line 1
     - set 1
   * - 4
     -
     - C reads way 0 of set 0
     - B allocates line 2
     - sets 1 and 2, full
   * - 5
     - pop D (block 1)
     -
     - C misses, line 0 is not usable because the buffer is full
     - C enters the retry buffer, set 1 drains
   * - 6
     -
     - D reads way 0 of set 1
     -
     - line 0 is usable, C is not woken
   * - 7
     - pop E (block 0)
     -
     - D pending on line 1
     - set 2 drains
   * - 8
     -
     - E reads line 0, tag 3
     -
     - C still waits
   * - 9
     -
     -
     - E misses and allocates line 0
     - C still waits

Line 0 was never locked, so no unlock ever wakes C, and the later quad E
overtakes it.

Decisions
---------

The models fix the following points. The specification must state them.

* The pop rule counts every quad in cycles 0 to 2 against the wait list and
  against the retry buffer. With the 4-entry retry buffer, pops stop while two
  or more quads are in it.
* A retry uses the same room rule as a pop, with the retry counted as the
  cycle 0 quad. The drain hold of ``HOLD_CYCLES`` and the full line buffer
  hold come before a retry, and a retry comes before a pop. Retries continue
  while an invalidate is pending, because the invalidate waits for the retry
  buffer to empty.
* An entering waiter is ready if a line buffer holds its line decoded, if the
  decode of its line completes in this cycle, or if its line is written to the
  line store in this or the previous cycle.
* The cycle 2 decision takes the line state read in cycle 1 and overrides it
  with the allocation of the previous cycle. The full tag is the newest tag
  write buffer entry of the set, else the macro read data of cycle 1.
* The victim check uses the state at the start of cycle 2. A line written in
  this cycle is still in flight for it, and its line buffer is freed at the end
  of the write cycle.
* A free slot carries one line store write (the oldest full line buffer) and
  one waiter replay (the oldest ready waiter). The waiter is read from any full
  line buffer that holds its line, including the one being written. A waiter
  whose line is only in the line store waits for a free slot without a write.
* The ``HOLD_CYCLES`` count is one counter of cycles without a free slot while
  a decoded line or ready waiter exists. It holds the drain when it reaches the
  limit. The full line buffer hold repeats in every cycle while every line
  buffer is full.
* An L1 response is accepted only while a line buffer is free and the decoder
  is not busy with a block. A response for a line not in flight is accepted
  and dropped.
* A hit keeps its line locked until its line store read in cycle 3. An
  invalidate can complete while hits are in cycles 3 to 6, and their texels
  stay readable.
* The round-robin pointer of a set moves to every victim.

Not modelled
------------

* the sorting arrays, batches, payload store and quad tags (the popped key is
  any block, at any cycle the room rule allows)
* texel data, texel select, the output queue and ``texel_ready``
  back-pressure, so replay ends at the cycle 3 read
* the L1 request queue and ``l1_req_ready`` (a request reaches the L1 in the
  cycle after the allocation)
* the decoder latency, which is one cycle in the pipeline model
* gpu reset, fabric reset, the AHB registers and the counters
* partial-tag mismatches, because all blocks of a set share one partial tag
  (every valid way of the set is read)
* victim choice among several ways in the pipeline model, which has one way
  per set (the message model has two)
* the drain hold count of 16, which is 4 in the model to keep the run within
  five minutes
* more than four quads between pop and replay
