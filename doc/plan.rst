Specification
=============

The texture cache is one flat block, `texture_cache`, placed once in each of the
ten shader cores of the GPU. It sorts each batch of quads by block hash, looks the
sorted batch up in a 4-way cache of 256 decoded lines, fetches missing ETC2 RGB8
blocks from the L1 texture memory, decodes them at eight texels per cycle, and
replays sixteen 32-bit texels per quad to the filter partition. The ports,
registers and the outcome of every request that meets another are given in
Interface. This section gives the structure, the timing and the physical plan.

Clocking and modes
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``gpu_clk``
     - ``fabric_clk``
     - Case analysis
   * - ``func``
     - 1.0 ns
     - 2.5 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Timing is signed off at SS, 0.63 V, 100 C for setup and at FF for hold, with 5%
on-chip variation on cells and nets, 10% on the SRAM macros (which have a typical
view only), 30 ps of setup and 8 ps of hold uncertainty. Functional registers use
a synchronous reset or none, because the kit has no scan flip-flop with an
asynchronous reset. The two reset synchronizers are the only asynchronous-reset
registers, and their four stages stay off the scan chains. In ``test_mode`` each
synchronized reset is replaced by its pin.

.. list-table:: Port budgets in ``func``, from the mean clock arrival
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - quad request
     - west
     - 450 ps
     - 450 ps
   * - texel output
     - east
     - 400 ps
     - 400 ps
   * - L1 request and response
     - north
     - 550 ps
     - 550 ps
   * - AHB-Lite
     - west
     - 1.0 ns of 2.5 ns
     - 1.0 ns of 2.5 ns

The budget of each interface applies to its handshake signals in both
directions, so the first register behind every input and the register that drives
every output are placed next to the pins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - intake
     - ``quad_intake``
     - two-entry input buffer, acceptance count (quad tag), hash and key, payload write one cycle after insertion
   * - sorting arrays
     - ``sort_array`` (two)
     - systolic insertion sort of 16-bit keys, one key in or out per cycle
   * - batch control
     - ``batch_control``
     - filling and draining roles, batch close, drain under ``drain_allow``
   * - payload store
     - ``payload_store``
     - two 1R1W 128x64 macros side by side, one bank of 64 slots per batch
   * - lookup
     - ``tag_lookup``
     - line state, partial tags, tag macros and write buffers, hit and miss decision, locks, victim choice, retry buffer, drain control, invalidate
   * - L1 request queue
     - ``l1_request_queue``
     - eight-entry queue of misses
   * - wait list
     - ``wait_list``
     - 64 quads whose line is in flight or not yet replayed, matched on line index by each fill
   * - decoder
     - ``etc2_decoder``
     - ETC2 RGB8 in all five modes, eight texels per cycle
   * - line fill
     - ``line_fill``
     - response intake, 20 line buffers of sixteen 24-bit texels, line store write, replay of waiting quads from the buffers
   * - line store
     - ``line_store``
     - four 256x128 macros, one line read or write per cycle
   * - replay
     - ``texel_replay``
     - source select, sixteen 16:1 selects of 32 bits, eight-place output queue
   * - control
     - ``ahb_control``, ``status_crossing``
     - registers in the ``fabric_clk`` domain, counters in the ``gpu_clk`` domain, crossings

Every macro, clock gate and synchronizer is instantiated through a wrapper
(``sram_1r1w_128x64``, ``sram_1rw_64x28``, ``sram_1rw_256x128``, ``clock_gate``,
``sync_cell``, ``reset_sync``).

Sort keys and batches
---------------------

The key is ``{hash[9:0], slot[5:0]}``, where the slot is the position of the quad
in its batch. Sorting by key puts the quads of one block next to each other in
arrival order, unless another block of the batch has the same hash, in which case
the two interleave by slot. The payload (block address, indices and quad tag) is
written to row ``{bank, slot}`` of the payload store one cycle after the key is
inserted. The draining bank is read in cycle 1 of each lookup, so the last read of
a bank and the first write of the next batch to that bank never fall in one cycle.

The filling batch closes when its array is full, or when the draining array is
empty and the filling array holds a quad flagged end-of-batch, or intake is
disabled and the filling array is not empty. Until then the filling array takes
quads past an end-of-batch flag, so batches of unequal length never stall intake.
The roles swap without a bubble. ``SORT_ENTRIES`` may be set from 32 to 64
without changing the key. Below 64 a 64-quad tile spans two batches.

Each quad is tagged with its acceptance count. The count does not depend on how
batches close, so the filter can always name the quad that a tag belongs to.

Hit pipeline
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - the key leaves the draining sorting array
   * - 1
     - payload read; line state and partial tags of the set compared; tag macros of the candidate ways read
   * - 2
     - full tag compare against macros and write buffers; lock check; hit, pending or miss; victim allocated on a miss
   * - 3
     - line store read of the hit line
   * - 4
     - read data registered beside the texel select
   * - 5
     - texel select into the output register
   * - 6
     - ``texel_valid`` asserted

No stage after cycle 0 stalls. A key is popped only while the wait list, the L1
request queue and the retry buffer have room for every quad in cycles 0 to 2, and
the output queue has a place for every quad in cycles 0 to 6. The output queue
has eight places and is bypassed when empty, so a hit reaches the texel port in
cycle 6, one cycle inside the seven that the filter's skid buffer allows, and a
fall of ``texel_ready`` never loses a quad.

Cache protocol
--------------

A line is resident, in flight (allocated, until its line store write) or invalid.
A line is locked while any quad between cycle 2 and its replay names it: the
replay stages, the wait list and the retry buffer. A victim is never locked,
never in flight, and never a way whose two-entry tag write buffer is full.

- Hit on a resident line: the quad is replayed from the line store.
- Hit on a line in flight: the quad joins the wait list.
- Miss: the victim is the lowest usable invalid way, else the next usable way
  after the set's round-robin pointer. Its tag is written through the write buffer of its way,
  the line becomes in flight, a request tagged with the line index is queued and
  the quad joins the wait list.
- No usable way: the quad and its whole payload move to the retry buffer. An entry
  is retried as soon as its set has a usable way and the wait list and request
  queue have room. The drain is then held for one cycle and the retry takes cycle
  1 of that slot.
- Fill: the decoder writes texels 0 to 7, then 8 to 15, into a free line buffer.
  A buffer keeps red, green and blue of each texel, since the alpha byte of an
  RGB8 texel is always 0xFF. The line is written to the line store in one cycle of
  a free slot and becomes resident in that cycle. Waiting quads replay from the
  line buffer while it holds the line, and from the line store after that. A block
  takes its buffer when it enters the block register in front of the decoder: an
  empty buffer, else a written buffer that no waiting quad reads, else the next
  written buffer in turn, whose waiting quads then replay from the line store. A
  quad chosen to replay from a buffer that is taken back in the same cycle still
  replays from it, because the decoder writes the buffer three cycles later. When
  a line is allocated again, a written buffer that still holds it is emptied, so
  that a buffer never answers for a line that has since been given to another
  block.
- A quad that hit a line in flight compares its line, as it enters the wait list,
  with the line buffers and with the line store writes of the current and
  previous cycles, so a quad that saw its line in flight just before the write is
  still replayed. A quad that missed compares nothing, because its line was only
  now allocated.
- A free slot is a slot of the lookup pipeline in which no quad reads the line
  store: the slot of a quad that missed or waits, of a drain hold, or of a cycle in
  which the drain had no key. It carries one line store write and one replay,
  chosen in cycle 2. The write is of the line of the next replay from a buffer
  when that line is unwritten, else of another complete line. The next quad to
  replay from a buffer is chosen a cycle ahead, in the cycle in which the previous
  one replays or in any cycle while none is chosen, and keeps its place until it
  replays or its buffer is taken back. Among the quads that can replay from a
  buffer, those whose line was written before the cycle of the choice go first,
  because their buffers are the ones a new block takes back; a line written in
  that cycle counts from the next choice. A quad whose line is only in
  the line store takes the port ahead of the write when no quad can replay from a
  buffer, or when such a quad has been ready for 32 cycles without a line store
  slot, unless every buffer holds an unwritten line.
- The hold age counts the cycles since a popped quad last left a free slot that
  carried a write or a replay, while any decoded line or ready quad waits. When it
  reaches 128, or when every line buffer holds an unwritten line, the drain is held
  for one cycle to make a free slot, and again every fourth cycle (the hold's slot
  reaches cycle 2 three cycles later) until nothing waits, since the slots that
  holds make do not reset the age. A hold is made only while the output queue has
  a place for it, like a pop, and never in the three cycles after a cycle in which
  the drain allowed no pop, whatever closed it: a hold, a woken retry, a full wait
  list or retry buffer, or an invalidate. A cycle in which the drain had no key
  still allowed a pop. The age restarts one cycle after the served slot reaches
  cycle 2. Behind traffic that leaves no free slot, a full wait list of 64
  therefore empties within 128 + 3 + 4 x 64 = 387 cycles, and four cycles later
  for each woken retry that takes a held cycle and hits. Behind traffic
  whose popped quads leave a free slot less often than every 128 cycles, each such
  slot replays one quad and resets the age. This favours the input rate over the
  wait of a quad behind long stretches of hits. When the quads that leave those
  slots are misses, each joins the wait list as it frees its slot, so a deep list
  stays deep and a quad waits about as many slots as the list is deep (about 4,700
  cycles behind a list of 58 with a miss every 80 pops).
- Quad tags count accepted quads modulo 4,096, so such a wait would let a new
  quad take the tag of one still inside. Two rules prevent it. The tag space is
  read in eighths of 512 tags. First, intake counts the quads inside for each
  eighth, adding at acceptance and subtracting at the texel port, and
  ``quad_ready`` (a register) is cleared at the edge after the next tag comes
  within three tags of an eighth whose count is not zero (the tags of that eighth
  from the previous round), so the last tag given is at most three short of that
  eighth and no tag is ever given twice. Second, the tag age hold keeps that stall away: a
  waiting or retried quad is old when (eighth of the next tag - eighth of its
  tag) mod 8 is 2 or more, which first happens 513 to 1,024 accepted quads after
  it was accepted and stops again 3,585 to 4,096 quads after. While any quad is
  old, the drain is held as for a starving waiter. The hold shares the starving
  waiter's schedule, so it is made in the first cycle with a place in the output
  queue that follows three cycles in which the drain allowed a pop, and at most three pops come
  between two holds. A quad that replays from a buffer is then served within about
  4 x 68 = 272 cycles, and one that reads the line store within 32 cycles per line
  store quad ahead of it. A quad that is ready by the time it becomes old
  therefore returns before 1,024 + 68 x 36 = 3,472 more quads have been accepted
  after it, and never meets the stall. Only a fill that the L1 keeps for
  thousands of cycles under full traffic reaches it. In the orders at the bound
  the longest wait measured is 170 cycles (recent order), so neither rule acts
  there. An L1 that
  keeps a fill for more than about 500 cycles under full traffic costs a hold
  every fourth cycle until the fill returns.
- Tag reads and writes share the single port of each tag macro. A lookup reads
  only the ways whose partial tag matches. Buffered writes drain in cycles when
  their way is not read, and every lookup compares the write buffers as well as
  the macros. Consecutive quads of one set see the previous allocation through a
  bypass from cycle 2.
- Invalidate: the drain is held until cycles 0 to 2 hold no quad, no fill is
  outstanding, and the wait list and retry buffer are empty. Every valid bit is
  then cleared in one cycle and the drain is released.

Rules settled by the protocol models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The protocol models (see Protocol models) fixed these points, which the plan left
open. Each has a counterexample when it is left out or changed.

- Every quad in cycles 0 to 2 counts against the room of both the wait list and
  the retry buffer. A retry is counted as the quad of cycle 0, and it needs no
  room in the retry buffer, since it frees its own entry.
- Priority in cycle 0: a woken retry, then a drain hold for a free slot, then a
  pop. A retry takes the cycle of a hold that is due, and the hold follows in the
  first cycle that the spacing of holds allows. Retries go on while an invalidate
  is pending. The models pass with either order of retry and hold, and with the
  spacing of holds a slot is served within six cycles of the age being reached.
- A quad entering the wait list is ready at once if its line is in a decoded line
  buffer, if its decode completes in that cycle, or if its line store write falls
  in that or the previous cycle.
- The cycle-2 decision uses the line state read in cycle 1, corrected by the
  allocation of the previous cycle. The full tag is the newest write-buffer entry
  of the set, else the tag read from the macro.
- A line written to the line store in cycle 2 of a lookup is still in flight for
  that lookup's victim choice.
- A free slot carries one line store write and one replay, which may read the
  buffer being written. A waiter whose line is only in the line store needs a
  slot with no write.
- An L1 response is accepted only while a line buffer is free and the decoder can
  take a block.
- A hit keeps its line locked until its line store read in cycle 3.
- The round-robin pointer of a set moves to every victim chosen in it.

The wait list follows the miss buffer of Data_buf in "Preprocessing method for
multi-core parallel access to the texture unit" (Computer & Digital Engineering,
2019, no. 11), section 3.2.2, item 5: each returned block is compared with every
waiting entry until all of its entries have been served.

Throughput
----------

Each sorting array takes one key per cycle and the lookup drains one per cycle.
Each quad takes exactly one replay slot. A hit uses the line store port in its
slot, and a quad that misses or waits leaves its slot's port free for a line write
and its replay slot free for a waiting quad. With at most one new block per two
quads, writes never exceed the free slots, and the decoder at two cycles a block
keeps pace. The block therefore sustains one quad per cycle in and out, provided
that the L1 accepts a request every cycle and returns each block within 24
cycles. Beyond that the wait list fills and the block slows down but stays
correct.

At exactly one new block per two quads the decoder, the line store port and the
replay slots all run at full load, so every slot that finds no quad to replay is
lost for good. The orders that need the most buffering set the sizes below, at
``SORT_ENTRIES`` = 32, where every batch of the lookup is 32 quads. With 64 entries
the longest run of hits would be 64 and would need about 36 line buffers, so these
sizes hold only for 32.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Order that sets it
   * - Line buffers
     - 20
     - The clustered order: 16 hits end one batch and 16 start the next, so no slot
       is free for 32 cycles while the decoder completes 16 lines. Three more
       buffers are taken by the blocks in the block register and in the decoder,
       and one more keeps the decoder from ever waiting for a buffer.
   * - Hold age
     - 128 cycles
     - The gaps order: a batch of 16 misses and 16 hits followed by two all-hit
       batches leaves its waiting quads up to about 96 cycles without a free slot,
       which must not trigger a hold
   * - Wait entries
     - 64
     - The workload: the quads of new blocks wait about 30 cycles for their L1
       round trip and decode, and the model peaks at 43 entries (the RTL at 45 to 49)
   * - Buffer width
     - 384 bits
     - Sixteen texels of red, green and blue, because alpha is constant
   * - Line store wait
     - 32 cycles
     - A bound on how long a quad whose buffer was taken back waits behind quads
       that replay from buffers
   * - Retry buffer
     - 4 entries
     - Unchanged. New blocks of every order below fall in consecutive sets, and no
       retry occurred in the model or the bench windows. A retry costs one input
       cycle (a drain hold).

The bench builds five orders at exactly the bound. The workload is made of 32-quad
windows, each one batch of the lookup. A window holds 16 new blocks in consecutive
sets, each with a group of one to four quads (one with 60% probability, two with
20%, three and four with 10% each, the last groups cut so that the window keeps 32
quads), and its other quads hit blocks that were new four to seven windows
earlier. The window is shuffled. The unequal tiles use the same windows with
end-of-batch flags at the boundaries of tiles of 64, 10, 64, 10, 37, 1, 64, 23, 5,
48, 64 and 10 quads. At full rate every batch closes full, so its figure matches
the workload's. The clustered order alternates between batches whose 16 one-quad
new blocks sort ahead of 16 hits and batches in which they sort behind, with hits
to blocks that were new five batches earlier. The gaps order repeats a batch of 16
one-quad new blocks and 16 hits, which the sort mixes, and two all-hit batches,
with hits to blocks that were new six to eleven windows earlier. The recent order
uses the workload's windows with hits to blocks that were new one and two windows
earlier, so that its hits find their lines in flight, in a line buffer or just
written, and wait. Its wait list swings by a few quads more from one end of a
window to the other, so its rate is taken over 32,768 cycles. No quad of it may
take longer than 527 cycles from acceptance to return: three batches of pops, 34
cycles of request, L1 round trip and decode, the drain bound of 387 cycles and the
hit latency. That limit leaves out the four cycles for each woken retry that takes
a held cycle, which the ports do not show. A sixth order, the tile-shuffled one, draws 32 new blocks for each 64-quad tile and shuffles the
tile, so about half of its 32-quad batches are over the bound. Its rate is
reported without a goal. Each rate is the lower of the input and output rates over
8,192 cycles after 4,096 cycles of warm-up, rounded to the nearest whole quad per
1,000 cycles, with the L1 at 24 cycles and ``texel_ready`` high. The goal is 1,000
for the five orders at the bound.

The bench draws each order from seed 1, and the goal is met there. The same
orders drawn from other seeds do not all meet it with this measure: the workload
gives 999 at 7 of seeds 1 to 100 in Verilator and 5 in the project's simulator,
and the unequal tiles, which repeat the workload's counts window for window, at 2
of 40 in Verilator and 1 in the project's simulator (Design review, R-22). At those seeds the wait
list is still deepening in the measured window. A free slot finds no ready quad
when every waiting quad's line is still in flight, and each such slot leaves the
list one quad deeper for good, so it holds 45 to 49 entries at the end of the
measured window. The workload run's ``+windows=N`` measures N - 1 windows after the
specified one, and so does that of the unequal tiles. Any other run given it fails. In 1,000 later windows of five such runs, every window returned
8,191 or 8,192 quads, and three to five slots were lost in the 8.2 million cycles
(8,190 or more and nine slots at the bench's seed). Over 9,000 further windows of
the same six runs, no window returned fewer than 8,190 and the quads inside grew
by one or two. The block therefore loses most of its slots
during warm-up and keeps one quad per cycle after it, but warm-up lasts longer
than 4,096 cycles at some seeds, and the specified
measure counts it. This is open.

The cycle model (``python3 model/cycle_model.py``) runs the same orders, except
the recent one, through
the lookup, fill and replay, cycle by cycle, with the rules above. It counts every
cycle in which the drain pops no key by its cause, and every free slot that
replays no quad. These are its figures for the sizes of the previous design, for
the sizes alone, and for the final sizes:

.. list-table::
   :header-rows: 1

   * - Buffers, wait entries, hold age
     - Order
     - Rate
     - Holds (age, buffers full)
     - Pops refused (wait list)
     - Free slots without a replay
     - Decoder cycles blocked
   * - 4, 32, 16
     - workload
     - 936.6
     - 0, 0
     - 518
     - 518
     - 213
   * - 4, 32, 16
     - clustered
     - 743.5
     - 570, 95
     - 1,434
     - 2,101
     - 2,850
   * - 4, 32, 16
     - gaps
     - 860.4
     - 1,077, 73
     - 0
     - 1,138
     - 3,273
   * - 16, 64, 48
     - clustered
     - 941.4
     - 0, 0
     - 480
     - 480
     - 605
   * - 16, 64, 48
     - gaps
     - 933.5
     - 517, 29
     - 0
     - 546
     - 0
   * - 20, 64, 128
     - workload
     - 999.9
     - 0, 0
     - 0
     - 1
     - 0
   * - 20, 64, 128
     - clustered
     - 1000.0
     - 0, 0
     - 0
     - 0
     - 0
   * - 20, 64, 128
     - unequal tiles
     - 999.9
     - 0, 0
     - 0
     - 1
     - 0
   * - 20, 64, 128
     - gaps
     - 1000.0
     - 0, 0
     - 0
     - 0
     - 0
   * - 20, 64, 128
     - tile-shuffled
     - 1000.0
     - 0, 0
     - 0
     - 0
     - 0

No pop was refused by the L1 request queue, the retry buffer or the output queue,
and no retry occurred, in any row. An L1 response waits only while the decoder is
blocked, so the last column also counts the responses held back. At the final
sizes the decoder never waits and no hold fires. The one free slot without a
replay falls in the warm-up of the wait list: every such slot leaves one more quad
waiting, and once a few are waiting every free slot finds one. Bench and model
agree to a quad per 1,000 where both were run with 18 line buffers (985 and 984.6
on the clustered order).

Three rules of the free slot came from the bench, where the first RTL at the new
sizes gave 995 on the workload and 989 on the clustered order. A slot that wrote a
line while the only ready quads read the line store replayed nothing. The next
quad to replay from a buffer lost its slot when a new block took that buffer back
in the same cycle. And the round-robin choice among ready quads left written
buffers with waiting quads, which new blocks then took back. These slots were
lost, about 45 in 8,192 cycles, and the wait list grew until it refused pops. The
store-first rule, the replay from a buffer in the cycle it is taken back, and the
order of written lines first removed them. The line buffer count and the hold age
then came from a review of the changed plan, which worked the clustered order with
resident hits and the gaps order through it.

Control
-------

The enables cross to ``gpu_clk`` through two-stage synchronizers. Invalidate and
counter clears cross as toggles, and the ``gpu_clk`` side returns each as a
toggle (invalidate completion, clear acknowledgement). During a ``fabric_clk``
reset each request toggle takes the returned value, so the reset itself requests
nothing.
The counters live in the ``gpu_clk`` domain and are published to the fabric
domain by a two-phase request and acknowledge toggle with held data. STATUS bits
cross through two-stage synchronizers.

Test
----

Full scan: 16 chains in the ``gpu_clk`` domain and one in the ``fabric_clk``
domain, of even length, stitched by placement, never mixing domains and never
ending on the first stage of a synchronizer. The scan ports are declared in the
RTL with the outputs tied low, and the layout flow connects them. Clock gates sit
on each sorting array (enabled while it fills or drains) and on the decoder
(enabled while it holds a block), with ``scan_en`` as test enable. Each gate is
also enabled while its domain's reset is asserted, so that the synchronous reset
reaches the registers behind it.

RTL freeze
----------

The RTL was first frozen with ``SORT_ENTRIES`` = 32, four line buffers and 32
wait entries, at an outline of 229.230 x 152.820 um. The freeze moved once,
because those sizes left the workload at 887 and the clustered order at 725
quads per 1,000 cycles, below the one quad per cycle that the requirements ask
for in every order at the bound. The sizes and rules of Throughput replaced
them, and the outline was computed again from the changed netlist at 52%
starting utilization and 1.5:1. It is fixed in the floorplan script. The RTL
changed once more after that freeze, for the tag stall and the tag age hold
(Cache protocol), because a bench run of hits with sparse misses behind a burst
showed a quad still inside when its tag was given to a new quad. That change
added about 1,400 cells (109,681 against 108,313) and the outline was kept, which
puts the starting utilization at 52.43%. The table gives the outline as computed
at the freeze:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, scan flip-flops counted
     - 17,828.1 um2
   * - Macros
     - 6,530.8 um2
   * - Die
     - 267.705 x 178.470 um (47,777.3 um2)
   * - Core
     - 265.518 x 176.310 um (46,813.5 um2), 653 rows of 4,917 sites
   * - Starting utilization
     - 52.03%
   * - Keep-out
     - a square of 6% of the die, centred at 65% of the width and 35% of the height

The planned size of about 48,000 cells was an estimate. The netlist with the tag
rules has 109,681 cells, 25,008 of them flip-flops, and this is the corrected
planned size (the first frozen netlist had 108,313). A synthesis run that keeps
the module boundaries (``make units``, 107,675 cells) counts them by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Main contents
   * - line fill
     - 34,429
     - 20 line buffers of 384 bits, their write and replay selects, response queue
   * - wait list
     - 29,194
     - 64 entries of 89 bits, replay choice trees
   * - replay
     - 18,052
     - sixteen 16:1 texel selects of 32 bits, output register and queue of 512 bits
   * - lookup
     - 11,315
     - line state, partial tags, tag write buffers, retry buffer, drain control
   * - sorting arrays
     - 5,437
     - two arrays of 32 keys
   * - decoder
     - 4,827
     - ETC2 RGB8, eight texels per cycle
   * - intake
     - 2,041
     - input buffer, hash, key and payload write, quads inside by tag eighth
   * - L1 request queue
     - 1,197
     - eight requests
   * - control and crossings
     - 932
     - registers, counters and their crossings
   * - rest
     - 251
     - batch control, the ten macros and their wrappers, clock gates, synchronizers, top level

Every later RTL change needs a reason from a report, a review or a failing test.
