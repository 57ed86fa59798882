Protocol models
===============

The cache protocol of ``texture_cache`` is checked by two Murphi models in
``model/murphi``. The message model covers the protocol as a set of atomic
events. The pipeline model covers the lookup pipeline cycle by cycle, with
the tables that cycles 1 and 2 read and write and the choices of each free
slot. Both are run with rumur by ``make model``, which calls
``model/murphi/run_models.sh``. The pipeline model is run with every feature
at four quads, at five quads, where the requests of a free slot collide, and at
four quads without the tag age hold. These runs use the hold rules that the
specification gave first (the earlier rules), which differ from the design's. Three more runs use the hold rules of ``tag_lookup``, which the
specification now states. The script also runs each review fix removed, and fails if a
fixed model fails or a variant without its fix passes.
Build products and logs are placed in ``build/murphi``.

Message model
-------------

``message.m`` has quads that are popped, looked up, and replayed. A lookup
is a hit, a pending hit or a miss. A miss chooses a victim, marks it in flight
and sends an L1 request tagged with the line. The L1 answers outstanding
requests in any order. A response is decoded into a line buffer and marks the
waiters of its line ready. A line buffer is written to the line store, which
makes the line resident, and keeps the line after the write. Ready waiters are
replayed from a line buffer while one holds their line, and from the line store
after that. A new block takes an empty line buffer, else any written one, and
the waiters of a buffer taken back replay from the line store. A written buffer
that no quad waits for is released. A quad with no usable way waits in the
retry buffer and is retried whenever its set has a usable way (D6). An
invalidate holds the drain, completes under the D4 conditions and clears every
valid bit. A response for a line that is not in flight can arrive at any time
and is dropped.

A message that a state does not expect stops the check. Examples are a
response for a line that already has one, a line store write to a line that is
not in flight, a replay of a waiter that is not ready, and a wait list or retry
buffer overflow.

Pipeline model
--------------

``pipeline.m`` advances the whole core by one cycle per rule. Each cycle the
environment chooses the block of the key popped in cycle 0 (or no key), which
outstanding L1 request is answered (or none), whether INVALIDATE is written and
whether the drain is held for an old quad tag.
When waiters of both line buffers can become the next replay candidate, the
checker tries both. The model holds these tables:

* line state, line tags and the data in the line store
* one tag macro per way and its two-entry tag write buffer
* the round-robin pointers
* the quads in cycles 1, 2 and 3
* the wait list, kept in arrival order, with the two replay candidates marked
* the retry buffer, kept in arrival order
* the line buffers, each decoding, complete or written
* the outstanding L1 requests
* the flag and the count of cycles that give a line store waiter the next slot

Cycle 1 reads the line state of the set and the tag macros of its valid ways.
A way that is read cannot drain its tag write buffer in that cycle. Cycle 2
compares the macro read data and the newest write buffer entry of the set, and
takes the line state read in cycle 1 corrected by the allocation of the
previous cycle (the bypass for consecutive quads of one set). It then decides
hit, pending or miss, checks locks and allocates. Cycle 3 holds the line store
read of a hit. A cycle 3 with no hit is a free slot.

A free slot carries one line store write and one replay. Two replay candidates
are chosen one cycle ahead, one that reads a line buffer and one that reads the
line store. A candidate that is not taken stays as long as it can still replay
from its source. The slot follows these rules:

* The write is of the buffer candidate's line when that line is complete and
  unwritten, else of the oldest complete line, else of the line whose decode
  completes in this cycle.
* The store candidate takes the port ahead of the write when there is no buffer
  candidate, when it has waited ``STORE_WAIT`` cycles without a line store slot,
  or when it lost the previous slot to a write with no replay. It never goes
  first while every line buffer holds a complete unwritten line.
* Otherwise the buffer candidate replays, and may read the buffer that is being
  written.
* Among waiters that read a line buffer, those of written lines become the
  buffer candidate first.

The stalls and holds are these:

* A key is popped only while the wait list and the retry buffer have room for
  every quad in cycles 0 to 2.
* No stage after cycle 0 stalls.
* The drain is held for one cycle when an unwritten line or ready waiter has
  gone ``HOLD_AGE`` cycles without a served slot. While every line buffer holds
  a complete unwritten line, no response is taken and no hold is made for it.
* The drain can be held for one cycle for an old quad tag (the tag age hold).
* A woken retry takes the place of a pop in cycle 0.
* An invalidate holds the drain until it completes.

The order of holds and retries and the spacing of holds are given under Hold
rules.

The design makes the tag age hold only while a waiting or retried quad is old.
The model has no quad tags and lets the environment request the hold in every
cycle in which the design could make it, and in many more, so each property
that passes with it also holds for the design's rule. Setting ``TAG_HOLD`` to
false removes the hold, and ``pipeline_no_tag`` runs that copy.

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

Hold rules
----------

The order of the holds, their spacing and the restart of the hold age are
chosen by ``DESIGN_HOLDS``. When it is false the model follows the earlier
rules, and when it is true it follows ``tag_lookup``.

.. list-table::
   :header-rows: 1

   * - rule
     - earlier rules (``pipeline``, ``pipeline_slots``, ``pipeline_no_tag``)
     - ``tag_lookup`` (``pipeline_holds`` and its variants)
   * - order in cycle 0
     - hold, then retry, then pop
     - retry, then hold, then pop. A woken retry takes the held cycle, because
       ``retry_go`` does not look at ``free_hold``.
   * - spacing
     - the ``HOLD_AGE`` hold in every cycle in which it is due
     - no hold in the three cycles after a cycle that allowed no pop
       (``hold_slot0`` to ``hold_slot2``). The drain may have been closed by a
       hold, a retry, a full wait list or retry buffer, or an invalidate. A
       cycle with no key still allowed a pop.
   * - restart of the hold age
     - at every served slot and at every hold, the tag age hold included
     - one cycle after a served slot that a quad left in cycle 2
       (``slot_served``), and whenever nothing waits. The slots that holds make
       do not restart it, so the holds repeat every fourth cycle.
   * - tag age hold
     - any cycle without another hold or a woken retry
     - only in a cycle in which a pop would be allowed and the three cycles
       before it allowed a pop, since in any other cycle it changes nothing

The model keeps the design's hold age only up to ``HOLD_AGE``, because every
larger value holds the drain alike. Above ``HOLD_AGE`` the count is the number of
cycles since the last served slot of any kind, and an invariant bounds it by
``HOLD_AGE + SLOT_BOUND``. With the earlier rules the count never
passes ``HOLD_AGE``.

With the design's rules a hold can come late. In the shortest trace of
``pipeline_holds_bound`` the age becomes old in the cycle in which a woken
retry takes the drain. The retry hits a resident line, so its slot carries
nothing. The spacing allows no hold in the next three cycles, and the keys
popped in them hit as well. The hold comes in the fourth cycle and its slot
three cycles later, so six cycles pass without a served slot, and
``SLOT_BOUND`` is 6. A retry in the cycle before the age becomes old delays the
hold in the same way, so a copy with the earlier order and the
design's spacing also needs 6. In the design each retry that takes a held cycle
and hits puts the next hold four cycles later. The specification's drain bound of 128 + 3 + 4 x 64 cycles for a full wait
list behind hits therefore adds four cycles for each such retry.

At four quads a waiter and three hits in cycles 1 to 3 use up the quad count,
so the drain has no key at least every fourth cycle and a free slot follows
without any hold. There the age never passes ``HOLD_AGE + 4``, and a copy that
makes no hold after the first cycle without a pop still passes.
``pipeline_holds_hits`` therefore has two sets, four blocks and five quads, so
that hits on one set can take every slot while a quad waits on the other. The
same copy fails there, and so does ``SLOT_BOUND`` set to 5
(``pipeline_holds_bound``). ``pipeline_holds_hits`` leaves out invalidate and
the tag age hold to finish its liveness proof within five minutes.
``pipeline_holds`` has every feature at four quads and leaves out the liveness
property, because with the design's rules it has five times the states of
``pipeline``.

With the design's rules the models therefore prove every invariant at four
quads with invalidate and the tag age hold, and every invariant and the
liveness property at five quads in two sets without them. They do not prove
the liveness property with invalidate or with the tag age hold, and they check
nothing with the design's rules at five quads in three sets.

.. list-table:: Copies with other hold rules
   :header-rows: 1

   * - copy
     - settings
     - result
     - states
   * - ``SLOT_BOUND`` 3
     - ``pipeline_holds`` settings
     - fails, the age passes ``HOLD_AGE + 3``
     - 3,692,297
   * - no hold after the first cycle without a pop (``hold_gap`` never counts
       down)
     - ``pipeline_holds`` settings
     - pass
     - 3,325,438
   * - no hold after the first cycle without a pop
     - ``pipeline_holds_hits`` settings without the liveness property
     - fails, the age passes ``HOLD_AGE + 6``
     - 1,328,396
   * - the earlier order with the design's spacing
     - ``pipeline_holds_hits`` settings without the liveness property,
       ``SLOT_BOUND`` 5
     - fails, the age passes ``HOLD_AGE + 5``
     - 1,255,587
   * - the earlier order with the design's spacing
     - ``pipeline_holds_hits`` settings without the liveness property
     - pass
     - 1,294,457

These copies were edited by hand and run in the same way as the script's runs.
``pipeline_holds_bound`` is the one that the script runs.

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
     - 3 x 1, 2 x 1 in ``pipeline_holds_hits``
     - 64 x 4
   * - block addresses
     - 4 (3 in set 0)
     - 5 (2 in sets 0 and 1, 1 in set 2), 4 in ``pipeline_holds_hits`` (2 per
       set)
     - 2^31
   * - quads between pop and replay
     - 3
     - 4, 5 in ``pipeline_slots`` and ``pipeline_holds_hits``
     - up to 71 (64 waiting, 4 retrying, 3 in cycles 1 to 3)
   * - line buffers
     - 2
     - 2
     - 20
   * - wait list entries
     - 2
     - 4, 5 in ``pipeline_slots`` and ``pipeline_holds_hits``
     - 64
   * - retry buffer entries
     - 1
     - 3
     - 4
   * - tag write buffer depth
     - not modelled
     - 2
     - 2
   * - drain hold age
     - not modelled
     - 4
     - 128
   * - store wait
     - not modelled
     - 2
     - 32
   * - tag age hold
     - not modelled
     - any cycle in which the hold rules allow it
     - while a waiting or retried quad is old
   * - hold spacing
     - not modelled
     - none, one hold in four cycles with ``DESIGN_HOLDS``
     - one hold in four cycles

The pipeline model needs three sets because the DR-6 overflow takes three
allocations to one way in three sets. It needs four quads and a 3-entry retry
buffer because the overflow also needs four lookups in consecutive cycles, and
the pop rule allows back-to-back pops only with three free retry entries. The
pipeline model starts from every mix of invalid lines and lines resident with
a block of their set, so short traces reach a warm cache. The quad count is
checked at the start of a cycle.

Two line buffers are the fewest at which a new block chooses among written
buffers and a write chooses among complete lines. At four quads a new block
never takes back a buffer that a waiter still reads after the slot, so no quad
ever replays from the line store. Five quads are the fewest at which that
happens. Both line buffers hold complete
unwritten lines in a free slot only when three hits are popped back to back
behind two waiting misses, which a 4-entry wait list refuses, so
``pipeline_slots`` has five wait entries. It sets ``QUADS`` and
``WAIT_ENTRIES`` to 5 and switches off ``INVALIDATE`` and ``CHECK_LIVENESS``,
which leaves out invalidate and the liveness property, to finish within five
minutes. Both runs have a drain hold age of 4 and a store wait of 2.

Invariants
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - a victim is never locked or in flight (assertion at allocation), an
       in-flight line has exactly one fill, either an L1 request or an unwritten
       line buffer, a line is in one line buffer at most, and a line with a
       written buffer is not in flight
   * - data
     - a resident line holds the block of its tag, the tag macro and write
       buffer hold the tag of every valid line, a written buffer holds the data
       of its line while the line is resident, and every replay reads the quad's
       own block (assertions at each replay and line store write)
   * - exactly once
     - every quad is held in exactly one place, and leaves at one replay
   * - order
     - a hit reads the line store exactly three cycles after its pop (by
       construction, since no stage stalls), and a quad popped after an
       invalidate completes never hits a line that was resident when
       INVALIDATE was written
   * - progress
     - a waiter whose line has been decoded is ready, a retry with a usable way
       is woken within 3 cycles, a slot is served within ``SLOT_BOUND`` cycles
       of an old hold age, rumur's deadlock check, and the liveness property
       that from every state all quads can be replayed

Results
-------

The models were run one at a time with 4 threads, pinned to 4 cores of a shared
machine with 15 cores, at commit 0a4fd2b of the model, where the decoder takes an
L1 response in every cycle that has a free line buffer and no hold is made for
full line buffers. Each run must finish in five minutes. A failing run stops at its first error, so its state count depends on
thread timing and changes a little from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - result
     - states
     - seconds
   * - ``message``
     -
     - pass
     - 572,614
     - 26
   * - ``pipeline``
     - 4 quads, 4 wait entries
     - pass
     - 916,145
     - 256
   * - ``pipeline_slots``
     - 5 quads, 5 wait entries, no invalidate, no liveness property
     - pass
     - 3,298,814
     - 186
   * - ``pipeline_no_tag``
     - 4 quads, 4 wait entries, ``TAG_HOLD`` off
     - pass
     - 883,423
     - 184
   * - ``pipeline_holds``
     - ``DESIGN_HOLDS``, 4 quads, 4 wait entries, no liveness property
     - pass
     - 4,589,810
     - 211
   * - ``pipeline_holds_hits``
     - ``DESIGN_HOLDS``, 2 sets, 4 blocks, 5 quads, 5 wait entries, no
       invalidate, ``TAG_HOLD`` off
     - pass
     - 1,511,337
     - 285
   * - ``pipeline_holds_bound``
     - as ``pipeline_holds_hits`` with ``SLOT_BOUND`` 5, no liveness property
     - fails, the age passes ``HOLD_AGE + 5``
     - 1,483,036
     - 55
   * - ``pipeline_no_dr3``
     - ``FIX_DR3`` off
     - fails, a waiter on a decoded line is not ready
     - 37,272
     - 1
   * - ``pipeline_no_dr4``
     - ``FIX_DR4`` off
     - fails, a resident line holds another block
     - 186,246
     - 4
   * - ``pipeline_no_dr6``
     - ``FIX_DR6`` off
     - fails, the tag macro loses a tag write
     - 58,196
     - 1
   * - ``pipeline_no_d4``
     - ``FIX_D4`` off
     - fails, a waiter on a decoded line is not ready
     - 681
     - 0
   * - ``pipeline_no_d6``
     - ``FIX_D6`` off
     - fails, a retry with a usable way is never woken
     - 877,822
     - 43

The count behind the retry invariant does not restart in a cycle in which a
hold keeps a woken retry back. It used to, which gave ``pipeline_slots`` 1,952
fewer states. ``pipeline`` and ``pipeline_no_tag`` are not affected.

The tag age hold adds 4% to the states of ``pipeline`` and a half to the rules
fired. In ``pipeline`` the search is short and the liveness proof takes the
rest, because rumur proves liveness on one thread after the search.
``pipeline_holds_hits`` (285 s) and ``pipeline`` (256 s) have the least margin
to the five-minute limit, and a busier machine can push them over it.

The table shows which requests of a free slot meet in each pipeline run, as found
with the earlier decoder, which took a response only while no other decode
completed, and with the hold for full line buffers. It was not made again for the
present rules. Copies of ``pipeline_no_tag`` and ``pipeline_slots`` with an
assertion against each new case showed that a response is taken in a cycle in
which another decode completes, and that a cycle comes in which the removed hold
would have been due. A case counts as reached when a copy of the run with an assertion that the case never
occurs fails. The table was made before the tag age hold was added. The hold
only adds behaviour, so every case marked as reached is still reached.

.. list-table::
   :header-rows: 1

   * - case
     - ``pipeline``
     - ``pipeline_slots``
   * - a written buffer is dropped because its line is chosen as a victim
     - yes
     - yes
   * - waiters of a written and of an unwritten line can both become the buffer
       candidate
     - yes
     - yes
   * - waiters of both buffers can become the buffer candidate
     - yes
     - yes
   * - a complete line is written ahead of a line whose decode completes
     - yes
     - yes
   * - a new block takes the candidate's buffer, and the candidate replays from
       it in the same cycle
     - yes
     - yes
   * - a new block takes a buffer that a waiter still reads after the slot
     - no
     - yes
   * - a new block finds both buffers written and read by waiters
     - no
     - yes
   * - a store candidate takes the port ahead of a pending write
     - no
     - yes
   * - a store candidate takes the port after ``STORE_WAIT`` cycles while
       there is a buffer candidate
     - no
     - yes
   * - the candidate's line is written ahead of another complete line
     - no
     - yes
   * - both buffers hold complete unwritten lines in a free slot
     - no
     - yes
   * - a store candidate waits while both buffers hold complete unwritten lines
     - no
     - no
   * - a write goes with no replay while a store candidate waits
     - no
     - no

The last two rows are never reached, so the flag that gives a store candidate
the next slot is never set. A waiter leaves a complete line only as the buffer
candidate, and the slot that replays it also writes that line, so every complete
line keeps a waiter until its write. When every buffer holds a complete line,
one of those waiters is the buffer candidate, and the store candidate does not
go first. The same argument applies to ``tag_lookup``, where ``store_priority``
is set only by a write with no replay in a slot with ``buffers_blocked``. A
coverage point on ``store_priority`` in the testbench would show whether the
design ever sets it.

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
     - decode done and line 0 written in the free slot, A and B marked ready

C is never marked again, so line 0 stays locked for good. The model with the
fix also fails if the entry compare leaves out the decode that completes in the
same cycle (in ``pipeline``), or the line store write of the previous cycle (in
``pipeline_slots``, where a new block takes back the written buffer in the
cycle after the write). Leaving out the write of the current cycle is never
caught, because the line is still in its buffer in that cycle.

**DR-4, a decoded line is chosen as victim.** Lines 0 and 2 start invalid, and
line 1 holds block 1.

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
     - A reads line 0 invalid
     -
     -
   * - 3
     - pop C (block 2)
     - B reads line 1, tag 1
     - A misses, allocates line 0, waits
     -
   * - 4
     - pop D (block 3)
     - C reads line 2 invalid
     - B hits line 1
     - L1 answers line 0
   * - 5
     -
     - D reads line 0 in flight, tag 0
     - C misses, allocates line 2, waits
     - line 0 decoded, A ready, the slot carries the read of B
   * - 6
     - pop E (block 0)
     -
     - D misses and takes line 0 as victim
     - free slot: line 0 written with block 0, A replayed from the buffer, L1
       answers line 2

Line 0 ends resident under tag 3 with the texels of block 0, so every later hit
on block 3 returns block 0. The hit of B in cycle 5 keeps line 0 from being
written in the cycle its decode completes.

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

**Review case 6, retry never woken (without D6).** Line 0 holds block 3, line 1
holds block 4, and line 2 is invalid.

.. list-table::
   :header-rows: 1

   * - cycle
     - cycle 0
     - cycle 1
     - cycle 2
     - fill and slot
     - way 0 write buffer and retry
   * - 1
     - pop A (block 2)
     -
     -
     -
     -
   * - 2
     - pop B (block 0)
     - A, no valid way, no read
     -
     -
     -
   * - 3
     - pop C (block 1)
     - B reads line 0, tag 3
     - A misses, allocates line 2
     -
     - set 2
   * - 4
     -
     - C reads line 1, tag 4
     - B misses, evicts block 3 from line 0
     - L1 answers line 2
     - sets 2 and 0, full
   * - 5
     - pop D (block 0)
     -
     - C misses, line 1 is not usable because the buffer is full
     - line 2 decoded and written in the free slot, A ready
     - C enters the retry buffer, set 2 drains
   * - 6
     -
     - D reads line 0 in flight
     -
     - L1 answers line 0, A replayed
     - line 1 is usable, C is not woken
   * - 7
     - pop E (block 0)
     -
     - D pending on line 0, ready
     - line 0 decoded and written in the free slot, B ready
     - set 0 drains, C still waits
   * - 8
     -
     - E reads line 0, tag 0
     -
     - B replayed
     - C still waits
   * - 9
     - pop F (block 0)
     -
     - E hits line 0
     - D replayed
     - C has waited 4 cycles

Line 1 was never locked, so no unlock ever wakes C, and the later quads E and F
overtake it.

Decisions
---------

The models fix the following points. The specification must state them.

* The pop rule counts every quad in cycles 0 to 2 against the wait list and
  against the retry buffer. With the 4-entry retry buffer, pops stop while two
  or more quads are in it.
* A retry uses the same room rule as a pop, with the retry counted as the
  cycle 0 quad. A woken retry goes ahead of every hold and takes the held
  cycle, and every hold goes ahead of a pop. The models pass with this order,
  which ``tag_lookup`` has, and with the earlier order, in which the
  ``HOLD_AGE`` and full line buffer holds come before a retry. Retries continue
  while an invalidate is pending, because the invalidate waits for the retry
  buffer to empty.
* An entering waiter is ready if a line buffer holds its line decoded, written
  or not, if the decode of its line completes in this cycle, or if its line is
  written to the line store in this or the previous cycle.
* The cycle 2 decision takes the line state read in cycle 1 and overrides it
  with the allocation of the previous cycle. The full tag is the newest tag
  write buffer entry of the set, else the macro read data of cycle 1.
* The victim check uses the state at the start of cycle 2. A line written in
  this cycle is still in flight for it. Its buffer becomes a written buffer at
  the end of the write cycle, and is emptied when its line is chosen as a
  victim.
* The replay candidates are chosen at the end of each cycle for the next one.
  The buffer candidate is the oldest ready waiter of the chosen buffer, and the
  store candidate is the oldest ready waiter whose line is in no buffer. A
  waiter that enters the wait list can be chosen from the cycle after its
  entry.
* The line buffers are kept in fill order. The lowest-numbered complete line of
  the design becomes the oldest complete line, and the round-robin choice among
  written buffers becomes the oldest written buffer. These choices only break
  ties. Since the checker tries the candidate on both buffers, a new block takes
  the candidate's buffer in some states and the other buffer in others.
* A new block takes the buffer chosen from the state at the start of its cycle:
  an empty one, else a written one that no waiter reads, else the oldest
  written one. The candidate replays before the new block is placed, so it can
  read a buffer that is taken in the same cycle.
* A written buffer that no waiter reads is emptied two cycles after its write.
  From then on no entering waiter can look for its line, so it differs from an
  empty buffer only in its place in the order.
* The hold age is one counter of the cycles in which an unwritten line or
  ready waiter exists. It restarts one cycle after a served slot (a write or a
  replay) that a quad left in cycle 2, and holds the drain while it is at least
  ``HOLD_AGE``. No hold of any kind is made in the three cycles after a cycle
  that allowed no pop. This is the rule of ``tag_lookup``. The models also pass
  with the earlier rule, in which every served slot and every hold
  restart the count. No hold is made for full line buffers.
* The ``STORE_WAIT`` count runs in every cycle with a store candidate and
  restarts when a quad replays from the line store.
* An L1 response is accepted in any cycle in which a line buffer can be taken,
  also while another line completes its decode. A response for a line not in flight is
  accepted and dropped, and takes no buffer.
* A hit keeps its line locked until its line store read in cycle 3. An
  invalidate can complete while hits are in cycles 3 to 6, and their texels
  stay readable.
* The round-robin pointer of a set moves to every victim.

Not modelled
------------

* the sorting arrays, batches, payload store and quad tags (the popped key is
  any block, at any cycle the room rule allows)
* the age of a quad tag, so the model cannot tell when a quad is old and the
  tag age hold is a free choice of the environment
* the design's hold rules in ``pipeline``, ``pipeline_slots`` and
  ``pipeline_no_tag``, which use the earlier rules
* the retry scan of the design, which looks at one retry entry per cycle
  through a register. The model wakes the oldest entry in the first cycle in
  which its set has a usable way. The design's retry room also counts an entry
  that is being retried both as an entry and as a quad in cycles 0 to 2.
* the pop in the cycle in which an invalidate completes. The design allows it,
  and the model pops from the next cycle, so with the design's rules one more
  cycle counts as a cycle without a pop. Nothing waits at that point, so no
  hold can fall due in the next three cycles.
* texel data, texel select, the output queue and ``texel_ready``
  back-pressure, so replay ends at the cycle 3 read and a free slot never lacks
  an output place
* the L1 request queue and ``l1_req_ready`` (a request reaches the L1 in the
  cycle after the allocation)
* the decoder latency, which is one cycle in the pipeline model, so the three
  cycles in which a buffer taken for a new block still holds its old line are
  not checked
* the registered choice of the buffer for a new block, which the design makes
  one cycle ahead
* gpu reset, fabric reset, the AHB registers and the counters
* partial-tag mismatches, because all blocks of a set share one partial tag
  (every valid way of the set is read)
* victim choice among several ways in the pipeline model, which has one way
  per set (the message model has two)
* a bound on the wait for a served slot with the earlier rules. The
  hold count restarts at each hold, so its invariant holds by construction
  there.
* the hold age of 128 and the store wait of 32, which are 4 and 2 in the model
  to keep the run within five minutes
* more than four quads between pop and replay with invalidate and the
  liveness property, and more than five at all
