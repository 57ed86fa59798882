Design review
=============

The plan was reviewed against the requirements by working concrete cases through
it. Each fault below has its failing case, the fix now in the specification, and
the test or run that covers it. A row stays open until that test or run passes.
R-1 to R-6 come from a second review of the plan.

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
     - cycle model; bench runs ``test=workload`` and ``test=clustered``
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
     - None yet: four line buffers cover hashed orders, and the worst order needs 32 (about 16,000 flip-flops). The clustered rate is reported as an open limit.
     - cycle model; bench run ``test=clustered``
   * - R-6
     - Nine sets hold four unlocked lines of one partial tag; nine new blocks fill every tag write buffer and the ninth quad retries, but no line ever unlocks to wake it.
     - serious
     - A retry entry is woken whenever its set has a usable way and the queues have room.
     - pipeline model; bench run ``test=one_set``

Known weaknesses of the verification
------------------------------------

These were found by reasoning or by the mutant runs and are not closed by a test.

- The line buffer reuse rounds of ``test=directed`` reach their case (three buffers
  decoding or waiting to be written, the fourth written but still read) only
  through the present order of buffer choice and the L1 latency. They reached it
  at latencies of 9 to 15 and 18 to 19 cycles when they were written. No port
  shows that the case was reached, so an RTL change of that order could leave the
  rounds passing without testing it.
- Four mutants survive. A lost reset of a set's round-robin pointer is unobservable,
  because the pointer is written whenever a way of its set becomes valid, before it
  is read. Inverting the flag of quads still waiting on buffer 2, and waking a
  retry while its set's ways are locked, change only which buffer is reused or when
  a retry runs, and no bound of the specification separates the outcomes. A
  mutant of buffer 3's state in reset differs only on a ``gpu_rst_n`` pulse of one
  edge in test mode.
- The line fill's assertion that decoder results arrive at the decoder latency
  looks back across a reset. A test-mode reset of fewer edges than that latency,
  with a block in the decoder, fails the assertion.
  The bench holds every reset for at least ten edges.
- Synthesis warns that the reads of the 7-entry queues in the L1 request queue
  and the texel replay can pass the end of the array. Their read pointers reset
  to 0 and wrap after 6, so index 7 is reached only by a scan load, but the RTL
  gives x there and the equivalence proof accepts any netlist value at those
  reads.
