Specification
=============

The texture cache is one flat block, `texture_cache`, placed once in each of the
ten shader cores of the GPU. It sorts each batch of quads by block hash, looks the
sorted batch up in a 4-way cache of 256 decoded lines, fetches missing ETC2 RGB8
blocks from the L1 texture memory, decodes them at one block per cycle, and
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
     - ETC2 RGB8 in all five modes, one block of sixteen texels per cycle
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
- Fill: the decoder takes a block every cycle and writes all sixteen texels of
  its line into a free line buffer three cycles later. While every buffer holds an
  unwritten line, the next block waits in the block register and responses wait
  in the response queue and the L1, until a free slot writes a line.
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
  reaches 128, the drain is held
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
- An L1 response enters the decoder only while a line buffer is free.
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
quads, writes never exceed the free slots. The block therefore sustains one quad
per cycle in and out, provided that the L1 accepts a request every cycle and
returns each block within 24 cycles. Beyond that the wait list fills and the block
slows down but stays correct.

At exactly one new block per two quads the line store port and the replay slots
run at full load, so every free slot that finds no ready quad is lost for good and
leaves the wait list one quad deeper. The decoder takes a block every cycle, twice
the rate of new blocks, so a response held back behind a late one or behind full
buffers is decoded as soon as it can be, and a quad's line is ready a fixed time
after its request. In the bench runs of the orders below, free slots were lost
only while the wait list first filled, within the warm-up.
A decoder at two cycles a block would run at full load as well, and every late
response would delay every later line for good. The sizes below hold for
``SORT_ENTRIES`` = 32, where every batch of the lookup is 32 quads.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Order that sets it
   * - Line buffers
     - 20
     - The clustered order: 16 hits end one batch and 16 start the next, so no slot
       is free for 32 cycles. The decoder fills every buffer in that time and then
       waits, with the responses held in the response queue and the L1, and
       catches up once free slots
       return, so no quad is lost. Fewer buffers were not tried with this decoder.
   * - Hold age
     - 128 cycles
     - The gaps order: a batch of 16 misses and 16 hits followed by two all-hit
       batches leaves its waiting quads up to about 96 cycles without a free slot,
       which must not trigger a hold
   * - Wait entries
     - 64
     - The workload: the quads of new blocks wait about 30 cycles for their L1
       round trip and decode. The orders at the bound peak at 31 entries in the
       bench.
   * - Buffer width
     - 384 bits
     - Sixteen texels of red, green and blue, because alpha is constant
   * - Line store wait
     - 32 cycles
     - A bound on how long a quad whose buffer was taken back waits behind quads
       that replay from buffers
   * - Retry buffer
     - 4 entries
     - New blocks of every order below fall in consecutive sets, and no retry
       occurred in the model or the bench windows. A retry costs one input cycle
       (a drain hold).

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
written, and wait. Its rate is taken over 32,768 cycles. No quad of it may
take longer than 527 cycles from acceptance to return: three batches of pops, 34
cycles of request, L1 round trip and decode, the drain bound of 387 cycles and the
hit latency. That limit leaves out the four cycles for each woken retry that takes
a held cycle, which the ports do not show. A sixth order, the tile-shuffled one, draws 32 new blocks for each 64-quad tile and shuffles the
tile, so about half of its 32-quad batches are over the bound. Its rate is
reported without a goal.

Each rate is counted as quads accepted and texel transfers in the 8,192 cycles
(32,768 for the recent order) that follow 4,096 cycles from the first offered quad, with the L1 taking a request in every
cycle and offering each response 24 ``gpu_clk`` cycles after the request, and with
``texel_ready`` high. The lower of the two counts, times 1,000 and divided by the
cycles of the window, rounded down, is the rate, so 1,000 means a quad accepted and a texel transfer in every
cycle of the window. The goal is 1,000 for the five orders at the bound.

The bench draws each order from seed 1. Drawn from other seeds in Verilator, the
workload (seeds 1 to 100), the unequal tiles (1 to 40) and the clustered, gaps and
recent orders (1 to 20) took and returned a quad in every cycle of the measured
window at every seed, and so did the workload at seeds 8, 32, 57, 61, 86 and 92 in
the project's simulator. The workload run's ``+windows=N`` measures N - 1 windows after the specified
one, and so does that of the unequal tiles. Any other run given it fails.

The cycle model (``python3 model/cycle_model.py --line-buffers 20 --wait-entries
64``) runs the same orders, except the recent one, through the lookup, fill and
replay, cycle by cycle, with the rules above. It counts every cycle in which the
drain pops no key by its cause, every free slot that replays no quad, and every
cycle in which the decoder waits for a buffer. At the final sizes, seed 1 and the
specified window it gives:

.. list-table::
   :header-rows: 1

   * - Order
     - Rate
     - Holds
     - Pops refused
     - Free slots without a replay
     - Decoder cycles blocked
     - Wait list peak
   * - workload
     - 1000.0
     - 0
     - 0
     - 0
     - 0
     - 30
   * - clustered
     - 1000.0
     - 0
     - 0
     - 0
     - 2,176
     - 30
   * - unequal tiles
     - 1000.0
     - 0
     - 0
     - 0
     - 0
     - 30
   * - gaps
     - 1000.0
     - 0
     - 0
     - 0
     - 5,626
     - 30
   * - tile-shuffled
     - 1000.0
     - 0
     - 0
     - 0
     - 0
     - 30

No retry occurred in any row. A decoder cycle is blocked when every line buffer
holds an unwritten line, which happens behind the all-hit stretches of the
clustered and gaps orders and costs no quad. With the buffers-full hold kept, the
clustered order gives 969.7 in the model (249 holds) and 970 in the bench.

Three rules of the free slot keep slots from being lost where a quad is ready: a
quad whose line is only in the line store takes the port when no quad can replay
from a buffer, the next replay from a buffer still replays in the cycle its buffer
is taken back, and quads whose line is written go first, because their buffers are
the ones a new block takes back.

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

The RTL is frozen with ``SORT_ENTRIES`` = 32, 20 line buffers, 64 wait entries and
a hold age of 128 cycles. The outline was computed from the frozen netlist at 52%
starting utilization and 1.5:1, and is fixed in the floorplan script and in the
locked limits. The RTL has changed three times since, each time at the same
outline: for the tag stall and the tag age hold (Cache protocol), because a quad
was still inside when its tag was given again; for the decoder that takes a block
every cycle and the removal of the buffers-full hold (Throughput), because slots
lost behind a decoder at full load left the workload one quad per 8,192 cycles
short at some seeds; and for writes that change only the fields in their active
byte lanes (Interface, Control and status registers). The netlist of the present
RTL starts at 53.10% in the frozen outline. The table gives the outline as
computed at the freeze:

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

The planned size of about 48,000 cells was an estimate. The netlist of the present
RTL has 112,036 cells, 25,280 of them flip-flops, and this is the corrected
planned size. A synthesis run that keeps the module boundaries (``make units``,
111,285 cells) counts them by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Main contents
   * - line fill
     - 34,142
     - 20 line buffers of 384 bits, their write and replay selects, response queue
   * - wait list
     - 30,022
     - 64 entries of 89 bits, replay choice trees
   * - replay
     - 18,068
     - sixteen 16:1 texel selects of 32 bits, output register and queue of 512 bits
   * - lookup
     - 11,312
     - line state, partial tags, tag write buffers, retry buffer, drain control
   * - decoder
     - 7,613
     - ETC2 RGB8, one block of sixteen texels per cycle
   * - sorting arrays
     - 5,750
     - two arrays of 32 keys
   * - intake
     - 2,014
     - input buffer, hash, key and payload write, quads inside by tag eighth
   * - L1 request queue
     - 1,186
     - eight requests
   * - control and crossings
     - 940
     - registers, counters and their crossings
   * - rest
     - 238
     - batch control, the ten macros and their wrappers, clock gates, synchronizers, top level

Every later RTL change needs a reason from a report, a review or a failing test.
