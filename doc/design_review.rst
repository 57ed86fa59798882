Design review
=============

The plan was reviewed against the requirements by working concrete cases through
it. Each fault below has its failing case, the fix now in the specification, and
the test or run that covers it. A row stays open until that test or run passes.
R-1 to R-6 come from a second review of the plan, and R-7 to R-15 from a review of
the changed throughput plan (line buffers, wait list, hold age and the rules of the
free slot), which had only the requirements and the changed sections. R-16 was
found by a bench run after the RTL freeze, and R-17 to R-19 come from a review of
its fix and of the new Resets paragraphs in the same way. R-20 and R-21 were
found by reading the interface against the control and status crossing, R-22
by runs of the workload order at other seeds than the bench's, R-23 while the
bench's kept-buffer rounds were built, R-24 by reading the register file against
the data bus rules of AHB-Lite, and R-25 by working the Resets paragraphs at clock
ratios other than the rated one.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 64-quad batch in array A, then a 10-quad tile in B that closes at cycle 73 while A drains until 127: intake stalls 54 cycles (578 quads per 1,000 for alternating tiles).
     - serious
     - The filling batch closes when full, or when the draining array is empty and it holds a flagged quad or intake is disabled.
     - bench run ``test=batches``
   * - DR-2
     - At the bound about 29 quads wait at every batch boundary, so an invalidate that waits for an empty boundary never completes.
     - serious
     - Invalidate holds the drain until fills, wait list and retry buffer are empty, then clears.
     - bench run ``test=invalidate``
   * - DR-3
     - Quad Q reads line 22 as in flight in the cycle of its write, joins the wait list a cycle later and is never replayed.
     - serious
     - An entering quad compares its line with the line buffers and the writes of this and the previous cycle.
     - pipeline model; bench run ``test=directed``
   * - DR-4
     - X's only waiter replays from its buffer before X is written; line 22 is reused for Y and X's write lands under Y's tag.
     - serious
     - A line is in flight until its line store write, and a victim is never in flight.
     - message and pipeline models; bench run ``test=directed``
   * - DR-5
     - gpu reset while B drains with 30 keys: B's gate closes and its synchronous reset never reaches the entries.
     - serious
     - Every clock gate is enabled while its domain's reset is asserted.
     - bench run ``test=resets``
   * - DR-6
     - Three misses in sets s to s+2 pick way 0 while way 0 is read every cycle: a third write is lost from the two-entry buffer.
     - serious
     - A victim is never a way with a full write buffer; with no usable way the quad is retried.
     - pipeline model; bench run ``test=one_set``
   * - DR-7
     - The 6-bit batch number wraps while a quad of batch k waits, so two outstanding quads share a tag.
     - serious
     - The tag is the 12-bit acceptance count (R-1), and fewer than 4,096 quads can be inside the block.
     - bench tag-uniqueness check, run ``test=slow_l1``
   * - DR-8
     - 32 single-quad new blocks sorted ahead of 32 hits: both line buffers fill in 4 cycles and the decoder idles 28.
     - serious
     - Four line buffers, a drain hold after 16 cycles or with all buffers full, and a cycle model that sizes them. The clustered order stays a stated limit (R-5).
     - cycle model; bench runs ``test=workload`` and ``test=orders``
   * - DR-9
     - l1_req_ready held low fills the request queue and a miss stalls in cycle 2, pushing the next hit to 8 cycles.
     - serious
     - Nothing after cycle 0 stalls; a key is popped only with room for every quad in cycles 0 to 2.
     - latency assertion in the replay unit, every bench run
   * - DR-10
     - The last 29 quads of a tile wait, then every later quad hits: no free slot ever comes.
     - serious
     - A ready line or entry that has waited 16 cycles holds the drain for one cycle.
     - bench run ``test=starvation``
   * - DR-11
     - Region C (4,160 um2) must hold about 4,960 scan flip-flops, the tag macros and their logic, about 80% full.
     - serious
     - The wait list and request queue move to region D beside line fill.
     - region densities of the first placement
   * - DR-12
     - Four 16.72 um macros and two 6 um channels (78.9 um) do not fit x 32 to 110 and end 0.95 um from the keep-out.
     - minor
     - Region B starts at x 30, 2.9 um clear of the keep-out.
     - floorplan check
   * - DR-13
     - Reserved M6 and M7 tracks repeat every 0.256 um, so only minimum-width strap wires fit between them.
     - minor
     - Straps are groups of minimum-width wires on the free tracks, sized by an IR estimate.
     - static IR drop at sign-off; global route congestion map
   * - DR-14
     - Two blocks with one 10-bit hash interleave by slot, so their quads are not adjacent.
     - minor
     - Wording corrected; the allocation bypass serves consecutive quads of one set.
     - bench run ``test=directed``
   * - R-1
     - Tile A of 10 quads is followed at once by tile B. Whether B's first quad is tagged {n+1, 0} or {n, 10} depends on whether the draining array was empty, which no port shows.
     - serious
     - The quad tag is the acceptance count modulo 4096.
     - scoreboard of every bench run
   * - R-2
     - All hits, and ``texel_ready`` falls with five quads in cycles 1 to 5: a two-entry skid buffer loses three, or a reservation per output place halves the rate.
     - serious
     - An eight-place output queue, bypassed when empty, with a credit for every quad in cycles 0 to 6 counted before each pop.
     - bench run ``test=random`` (texel_ready backpressure)
   * - R-3
     - The last key of a draining bank is slot 0 and is read in cycle t+1 while intake writes the first quad of the next batch to the same row.
     - serious
     - The payload write follows key insertion by one cycle, and the macro model asserts on a read and write of one row.
     - macro model assertion, every bench run
   * - R-4
     - All-hit traffic, an invalidate arrives while quad M is in cycle 1; the bits clear while M allocates, M's response is dropped and M waits for good.
     - serious
     - The invalidate also waits until cycles 0 to 2 are empty.
     - message model; bench run ``test=invalidate``
   * - R-5
     - Each batch has 32 quads on one resident block and 32 on new blocks; the sort groups the hits, and the batch needs at least 76 cycles (842 per 1,000).
     - serious
     - With 32 sort entries the worst run of hits is 32 cycles, and 20 line buffers and a 128-cycle hold age cover it (R-7, R-8).
     - cycle model; bench run ``test=orders``
   * - R-6
     - Nine sets hold four unlocked lines of one partial tag; nine new blocks fill every tag write buffer and the ninth quad retries, but no line ever unlocks to wake it.
     - serious
     - A retry entry is woken whenever its set has a usable way and the queues have room.
     - pipeline model; bench run ``test=one_set``
   * - R-7
     - Clustered order with every hit resident: hits hold the line store port for 32 cycles while 16 lines complete, and the block register and decoder hold two or three more blocks, so 16 buffers block the decoder (970 quads per 1,000; the RTL at 18 buffers gave 985).
     - serious
     - 20 line buffers, and the cycle model reserves a buffer at the block register as the RTL does.
     - cycle model; bench run ``test=orders`` with hits to blocks five batches old
   * - R-8
     - A batch of 16 misses, then two all-hit batches: the waiting quads go about 96 cycles without a free slot, a 48-cycle hold fires for each of them, and the rate falls to about 906.
     - serious
     - Hold age 128, counted from the last popped quad that left a free slot, and the holds repeat every fourth cycle until nothing waits.
     - cycle model; bench figure ``gaps_quads_per_kcycle`` (run ``test=orders``); bench run ``test=starvation``
   * - R-9
     - Five new blocks in one set within 16 fills: a way is allocated again while a written buffer still holds its old line, and a quad that compares its line with the buffers replays the old texels.
     - serious
     - Allocation empties a written buffer that holds the line, and only a quad that hit a line in flight compares its line on entry. Both were in the RTL; the specification now states them.
     - bench runs ``test=directed`` (a fifth block in one set reuses a way) and ``test=invalidate`` (new data after an invalidate)
   * - R-10
     - ``texel_ready`` low, the output queue full, and a drain hold made for a waiting line: its replay reaches the output with no place left.
     - serious
     - A hold is made only while the output queue has a place for it, as a pop is. This was in the RTL; the specification now states it.
     - bench run ``test=starvation`` (texel_ready low for 200 cycles during fills); the scoreboard checks that the output holds while texel_ready is low
   * - R-11
     - A quad whose buffer was taken back must read the line store, but every slot carries a quad that replays from a buffer, so it waits as long as fills go on.
     - serious
     - Such a quad takes the next slot's port after 32 cycles without one.
     - bench run ``test=starvation`` (line store quads behind buffer replays, and old quads left on the line store when new blocks take every line buffer)
   * - R-12
     - A ``gpu_clk`` reset alone with eight L1 requests outstanding: a stale response fills a line allocated after the reset.
     - serious
     - None in the block: the interface requires the L1 to drop outstanding requests when ``gpu_rst_n`` is asserted, because the 8-bit tag cannot tell the two fills apart.
     - bench run ``test=resets`` (misses to the same lines after the reset)
   * - R-13
     - With 64 sort entries the clustered order gives runs of 64 hits, which need about 36 line buffers.
     - serious
     - The sizes are derived for ``SORT_ENTRIES`` = 32 only, and the RTL is frozen at 32.
     - RTL freeze; cycle model
   * - R-14
     - The added buffers and wait entries are about 7,300 flip-flops and their selects, far more than the plan's 48,000 cells allow.
     - serious
     - The cell count and the outline were derived again from the frozen netlist (RTL freeze section).
     - synthesis, ``make units``
   * - R-15
     - A ``fabric_clk`` reset alone while an invalidate is pending: the specification does not say what INVALIDATE reads afterwards or whether the invalidate still runs.
     - minor
     - The interface's Resets section states both outcomes (carried out once its request has crossed, else lost), that INVALIDATE reads 0 after the reset, and the extra invalidates when the reset comes at the end of one. The RTL was not changed.
     - bench run ``test=resets`` (resets 0 to 5 fabric cycles after the write with fills held, and 0 to 17 ``gpu_clk`` cycles after the write of an idle invalidate, in which four resident blocks that the traffic never uses must all be fetched again once the request has left, and none whose line no miss took when it was lost; counter clears and invalidates followed by a reset that falls 0.02 to 0.9 ns either side of W + F, lost before that edge and carried out after it, with the counters read against the register timing)
   * - R-16
     - A burst of 64 quads on slow fills, then resident hits with a miss every 40 to 120 pops: each miss frees one slot and joins the wait list, so the list stays 58 deep, a quad waits about 4,700 cycles, and its 12-bit tag is given to a new quad while it is still inside.
     - serious
     - Intake counts the quads inside for each eighth of the tag space and stops three tags short of an eighth whose tags from the previous round are still inside. The tag age hold drains old quads before that stall is reached. The RTL changed after the freeze for both.
     - bench runs ``test=starvation`` (sparse free slots; the scoreboard fails any tag given twice) and ``test=slow_l1`` (a fill kept past 4,096 accepted quads)
   * - R-17
     - Behind the deep wait list of R-16, ``texel_ready`` low one cycle in four keeps the output queue full at one phase, so a hold tied to that phase is never made and an old quad waits about 4,640 pops.
     - serious as reported
     - None needed: a hold is not tied to a phase. It is made in the first cycle with a place in the output queue after three cycles in which the drain allowed a pop, and a pop never takes that cycle from it. The specification now says so.
     - bench run ``test=starvation`` (the sparse step with ``texel_ready`` low one cycle in four)
   * - R-18
     - A counter clear or an invalidate written an odd number of times, then a ``fabric_clk`` reset alone: if the reset returned the request toggles to 0, the ``gpu_clk`` side would see a change and run an operation that nobody asked for.
     - serious as reported
     - None in the RTL: during a ``fabric_clk`` reset each request toggle takes the value that the ``gpu_clk`` side returns (invalidate completion, clear acknowledgement), so the reset requests nothing. The specification's Control section now states it.
     - bench run ``test=resets`` (invalidates; and a reset long after one or two clears of each counter, with traffic running, which must clear neither counter, with the copies at 0 from the first cycle after it until they are published again and never falling after that). Both counters are read with the block quiet before and after each reset and compared exactly. A copy of the RTL whose ``fabric_clk`` reset returns the clear request toggles to 0 fails the step.
   * - R-19
     - The old test of the tag age hold is taken modulo eight eighths, so it stops 3,585 to 4,096 quads after a quad's acceptance, and with an L1 fill near 1,000 cycles and 68 line store quads ahead the margin to the tag's next use is 113 quads. The statement that orders at the bound never make a quad old was not measured.
     - minor
     - The tag stall of R-16 makes uniqueness independent of that margin. The specification gives the range of the old test and the measured longest wait at the bound (170 cycles) in place of the claim.
     - bench run ``test=slow_l1`` (tag stall); the rate figures of ``test=orders`` and ``test=workload``

   * - R-20
     - Software reads HIT_COUNT right after a burst of hits, or clears a counter and reads it back: the interface said only that the copies are "a few cycles old", that they are published again "a few cycles" after a ``fabric_clk`` reset, and that a reset "within a fabric cycle or two" of a write can lose it, so neither software nor a bench could tell a correct read from a wrong one.
     - minor
     - The interface's Register timing section gives each time in ``fabric_clk`` and ``gpu_clk`` cycles, derived from the crossing with one cycle allowed for a synchronizer that resolves late, and the Resets section gives the times after each reset and the edge W + F that decides whether a request written before a ``fabric_clk`` reset is carried out. The RTL was not changed.
     - bench runs ``test=registers`` (counter reads every fabric cycle in mid-traffic, STATUS windows, the counter enable and clear edges, stale reads after a clear, with the fabric clock's phase moved between trials) and ``test=resets`` (the copies after each reset, resets falling 0.02 to 0.9 ns either side of W + F, the last extra clear)
   * - R-21
     - After a ``gpu_clk`` reset the invalidate handshake can be one request behind, and the interface said only that INVALIDATE may then read 1 "for a few cycles" after a reset "that no write preceded", although the extra invalidate follows the state of the handshake and not the writes.
     - minor
     - The interface's Resets section says that INVALIDATE may read 1 from the fall of ``gpu_rst_n`` when no invalidate is pending, and that every read whose address phase ends more than 3F + 4G (11.5 ns) after the block leaves reset returns 0, up to W + F of the next write of 1. The RTL was not changed.
     - bench run ``test=resets`` (24 resets of 1 to 8 cycles, with and without traffic, after an even or odd number of invalidates, with one pending at the fall or not, INVALIDATE read at every fabric edge; smallest margin 4.078 ns)
   * - R-22
     - The workload order drawn from other seeds than the bench's: at the specified measure (8,192 cycles after 4,096 of warm-up) seeds 8, 30, 45, 57, 67, 96 and 99 of 1 to 100 gave 8,186 or 8,187 quads out in Verilator, and the bench's own seed 8,191, which the rate passed only because it was rounded to the nearest whole quad per 1,000 cycles. At each lost slot every waiting quad's line was still in flight, with two or three L1 responses queued for the decoder: at one new block per two quads the decoder at two cycles a block ran at full load, so a late response delayed every later line for good.
     - serious
     - The decoder takes a block every cycle and writes a whole line at once, and the drain is no longer held when every line buffer holds an unwritten line, since with the faster decoder that hold only cost input cycles in the clustered order (Throughput, Cache protocol). Each rate is rounded down, so 1,000 means a quad in and out in every cycle of the window.
     - bench runs ``test=workload``, ``test=batches`` and ``test=orders`` (every order at the bound returns a quad in every cycle of its window at seed 1, and in Verilator the workload at seeds 1 to 100, the unequal tiles at 1 to 40 and the other orders at 1 to 20)
   * - R-23
     - A round of the bench in which the second free slot replays the first quad of block 6 and writes its line: the choice of the next replay from a buffer, made in that same cycle, takes the first quad of block 7, whose line is unwritten, and keeps it, so the third slot replays it ahead of the second quad of block 6, although that quad reads a line written a slot earlier. The rule that quads whose line is written go first named no time of choice.
     - minor
     - The specification's Cache protocol section says that the next replay from a buffer is chosen a cycle ahead, in the cycle of the previous replay, keeps its place until it replays or loses its buffer, and counts a line written in that cycle from the next choice. The RTL was not changed. The pipeline model already chooses its candidates a cycle ahead and keeps them while they can replay (Protocol models), and was not run again.
     - bench run ``test=directed`` (the kept-buffer rounds, whose checks rest on a line written a slot before the choice that they decide)
   * - R-24
     - A byte write of 0x01 to address 0x01 with byte lane 0 undriven and holding 0x02: CONTROL read 0x2, because the register file took both enables from data bits 1:0 whatever the size and address, and a byte write at 0x05 to 0x07 or a halfword write at 0x06 started an invalidate whenever bit 0 of the undriven lane was 1. The forwarding of a write to a read in its data phase did the same.
     - serious
     - The register file registers in the address phase whether byte lane 0 is active and writes and forwards the CONTROL and INVALIDATE fields only then; any write still clears a counter (Interface, Control and status registers).
     - bench run ``test=registers`` (byte writes at 0x00 to 0x07 and halfword writes at 0x00 to 0x06, with the undriven lanes holding values that would change every field)
   * - R-25
     - ``gpu_clk`` at 3.0 ns and ``fabric_clk`` at 2.6 ns, a write to DECODE_COUNT with ``fabric_rst_n`` falling 1.7 ns after W + F: the clear request toggle changes at W + F and the synchronous fabric reset returns it at the next ``fabric_clk`` edge, before any ``gpu_clk`` edge sees it, so the count is not cleared, although the interface said that a write is carried out whenever the reset pin is still high at W + F.
     - minor
     - The interface's Resets section names both conditions (still high at W + F with ``gpu_clk`` at least twice as fast as ``fabric_clk``, or still high at W + F + 2G). The RTL was not changed.
     - not simulated at that ratio; the bench's reset trials run at the rated clocks

Known weaknesses of the verification
------------------------------------

These were found by reasoning or by the mutant runs and are not closed by a test.

- The rate goal rests on the seeds run: the bench's seed of each order, and in
  Verilator 100 seeds of the workload, 40 of the unequal tiles and 20 of the
  other orders (R-22). No bound shows that a later window or another seed never
  loses a slot, since the decoder's headroom removes the cause found, not every
  conceivable one. The unequal tiles repeat the workload's counts window for
  window, so their rate adds little evidence of its own.
- The INVALIDATE step of ``test=resets`` also fails when no trial reads 1 after
  the reset pin rises, so that its bound is known to be reached. The interface
  only allows that read, so an RTL without the extra invalidate would fail the
  step. Copies of the RTL that return the done toggle four cycles late, or add two
  synchronizer stages, fail it in one trial of 24, by 0.176 ns; one extra stage or
  a delay of one or two cycles stays inside the bound and passes.

- The line buffer reuse rounds of ``test=directed`` reach their case (three buffers
  decoding or waiting to be written, the fourth written but still read) only
  through the present order of buffer choice and the L1 latency. They reached it
  at latencies of 9 to 15 and 18 to 19 cycles when they were written. No port
  shows that the case was reached, so an RTL change of that order could leave the
  rounds passing without testing it.
- Three of the 30 mutants of the sign-off's draw survive the bench (90%, in the
  sign-off run of commit b143c70). A lost reset of a set's round-robin pointer is
  unobservable, because the pointer is written whenever a way of its set becomes
  valid, before it is read. Another lets wait-list entry 26 ignore the pointer of
  the line store replay choice, so that entry replays first among quads that read
  the line store, an order that the specification leaves free; with a copy of the
  bench that printed every return, it changed only the order of returns. The
  third keeps the line buffer states across a ``gpu_clk`` reset. A copy of the line
  fill without that reset fails ``test=resets`` in Verilator twice over (a watchdog
  in an earlier step, and a wrong texel in the step that resets with unwritten
  lines in the buffers and then reuses their lines), but the mutant check's own
  build of the change passed the bench, and why was not found.
- The hit latency assertion of the replay counts a hit that was in its stages at
  a one-edge reset in test mode, because the stage register of the hit flag has
  no reset. The design drops that quad correctly; only the assertion fires. The
  bench's one-edge reset with unwritten lines stops the hits before its reset to
  stay clear of it.
- The step label "sizes that act as words" in ``test=registers`` is true now only
  of writes at offset 0.
- The kept-buffer rounds of ``test=directed`` reach their case only through the
  present choices of the design: a new block takes the lowest-numbered free
  buffer, the first quad to become ready is the first chosen, and the waits of 31
  and 54 cycles before the rounds place the replay pointer, which steps in every
  cycle without a chosen quad, so that the second and third free slots replay two
  different blocks of two quads (in the second round blocks 6 and 7). Their guards
  fail the run when the port shows that the case was not reached: with the
  one-block-per-cycle decoder every odd wait from 31 to 63 (and 0 and 1) reaches
  the first round's case and the even waits from 2 to 30 fail its guards, and only
  54 of 0 to 63 reaches the second's; the waits of the slower decoder (10 and 33),
  late answers at 200 and 215 cycles, a fourth single quad in a ninth batch and a
  second late answer at 300 cycles fail them too. An RTL change of these choices
  or of the decode timing therefore fails the rounds rather than passing them
  untested, and needs new waits, not a new check. The guards on the first return
  and on fewer than four returns were not seen to fail. The rounds check one
  consequence of the buffer choice at the port, not the choice itself: a wrong
  reader flag of the third slot's block (buffer 2, entry 16) only lets a late
  block take that buffer, and the watched quad still returns next.
- The sign-off run of commit e768a31 drew the same five survivors over all
  modules. In control logic it found one more, the tag age hold's flag stuck at
  0, which the sparse-slot step now catches through the hold's bound in accepted
  quads. The repeats of that step with ``texel_ready`` low one cycle in four send
  only 3,136 quads each, so that bound cannot fail there.
- The specification gave the priority in cycle 0 as a drain hold, then a retry,
  then a pop, and the hold spacing as three cycles without a hold, but in the RTL
  a woken retry takes the held cycle and a hold waits for three cycles that each
  allowed a pop. The specification now states the RTL's rules, and the pipeline
  model runs them as ``pipeline_holds`` (every invariant at four quads, with
  invalidate and the tag age hold, no liveness property) and
  ``pipeline_holds_hits`` (every invariant and liveness at five quads in two sets,
  without invalidate and the tag age hold). With the RTL's rules the liveness
  property is not proved with invalidate or the tag age hold, and nothing is
  checked at five quads in three sets. The drain bound grew from 384 to 387
  cycles by the spacing before the first hold, and the bench's limits follow it.
- The first case of R-11 (four to eight quads replay from the line store while
  others are ready in buffers) is also passed by a copy of the RTL without the
  32-cycle line store wait, because the older rule that a line store quad goes
  first after losing a slot to a lone write serves them within the bound there.
  A second case now lets twenty new blocks take every line buffer behind 10 or 16
  old blocks, so that the old blocks' waiting quads must read the line store, and
  requires one of them to return within 147 cycles of the last new block's L1
  request (the hold age, three hold periods and the hit latency). The RTL
  returned the first at 136 cycles on seeds 1 to 4, and the copy without the wait
  at 212, which fails.
- The register timing steps check bounds that allow a synchronizer to resolve a
  cycle late, which a simulation never shows, so a copy of the RTL with one more
  register stage in the counter enable path, or one or two more in the STATUS
  path, still passes them. A decode is known at the ports only to lie between its
  L1 response and its quad's transfer (9 to 165 cycles in the trials), so only a
  gross delay of the decode count fails. The STATUS idle bit is checked only in
  trials without misses, because the end of a fill is not seen at the ports. The
  first copy after a ``fabric_clk`` reset was never as old as the interface
  allows (18.6 ns short of it), and between its publication and 7F + 8G after the
  reset only its age is checked.
- A one-cycle reset pulse cannot show a fault of its own in the functional mode,
  because the two-stage reset synchronizer stretches every pulse to at least two
  edges. The bench runs such pulses in both domains, in mid-traffic, with an
  access in the first cycle after each.
