Kept-buffer rounds and the age hold step at the one-cycle decoder
=================================================================

Commit 44cfc58 changed the decoder to take a block every cycle and to write all
16 texels of a line in one cycle, three cycles after it takes the block, and
removed the drain hold made when every line buffer holds an unwritten line. Two
bench steps failed on it in every start state, and both were rebuilt in the
bench only (commits 0efb871 and 0c461b5).

.. code-block:: text

   BENCH FAIL: kept buffer round: the second and third returns were not the first quads of two two-quad blocks ahead of the late answers, so the round did not reach its case
   BENCH FAIL: with a new line in every line buffer, no quad of them returned within 79 cycles of the first response

Kept-buffer rounds
------------------

The rounds (Kept-buffer rounds and the sign-off run with them) decide which
blocks the second and third free slots replay through the wait before the round.
The replay choice searches the wait list from a pointer that steps in every cycle
without a chosen quad, and the twenty blocks that open a round now decode about
20 cycles sooner, so the old waits left the pointer elsewhere. With them the first
round replayed both quads of one block in the second and third slots, and the
second round two one-quad blocks. The traffic, counts, late answers and slot
batches are unchanged, and only the waits moved.

A copy of the bench, not committed, took the waits and schedule from plusargs
and printed the buffer takes, line store writes and replays inside the design.
In the first round every odd wait from 31 to 63 reaches the case, and so do
waits of 0 and 1, where the pointer wraps and the second slot replays block 18.
Of the waits from 0 to 63 in the second round only 54 does, because the pointer
must stand on the first quad of block 6. The rounds now wait 31 and 54 cycles,
and both return from the same blocks as before:

.. list-table::
   :header-rows: 1

   * - Round
     - Wait before (cycles)
     - Wait now (cycles)
     - Returns now (sets, at cycles)
     - Buffers of the late blocks
   * - 12 kept-back quads, blocks 1 to 18 with two quads
     - 10
     - 31
     - 1, 2, 3, 2 at 168, 200, 232, 264
     - 0 and 19
   * - 34 kept-back quads, second quads of blocks 6 and 7 single
     - 33
     - 54
     - 1, 7, 8, 7 at 168, 200, 232, 264
     - 0 and 19

The late blocks are answered at 235 and 250 cycles and take their buffers at
239 and 254. Buffer 0 held the first new block's written line and buffer 19 the
line left of the twenty, and neither had a reader.

Guards
^^^^^^

With the copy of the bench on the RTL of 44cfc58, these schedules failed:

.. list-table::
   :header-rows: 1

   * - Schedule
     - Guard that failed
   * - waits of 10 and 33 (both rounds), every even wait from 2 to 30 (first round)
     - second and third returns
   * - late answers at 200 and 215 cycles (both rounds)
     - second and third returns
   * - fourth single quad in a ninth batch (both rounds)
     - fourth return, 78 cycles after the second late answer
   * - second late answer at 300 cycles (first round)
     - fourth return, 36 cycles before the second late answer

The guards on the first return and on fewer than four returns were not run on a
bad schedule this time.

Reader flags
^^^^^^^^^^^^

A copy of the wait list (not committed) changed the flag that says a waiting
quad reads a line buffer, for one buffer and entry, under a plusarg, and the
committed bench ran ``test=directed`` on it:

.. list-table::
   :header-rows: 1

   * - Flag of buffer, entry
     - Change
     - ``test=directed``
   * - 19, 30
     - inverted
     - fails in the first round
   * - 19, 48
     - compares with buffer 18
     - fails in the first round
   * - 6, 55
     - stuck at 0
     - fails in the second round
   * - 1, 13
     - stuck at 0
     - fails in the first round
   * - 1, 13
     - compares with buffer 0
     - fails in the first round
   * - 6, 55
     - inverted
     - fails in the first round
   * - 0, 12
     - inverted
     - fails in the first round
   * - 2, 16
     - stuck at 0
     - passes

Every failure was the round's last check: a quad of the third slot's block came
back ahead of the second quad of the second slot's block, whose buffer should have
been kept. The first three rows repeat the changes of three survivors of the sign-off run
of commit fe55412. Entry 16 holds the second quad of the third slot's block in the first
round, and its flag lets the second late block take that block's buffer in
place of buffer 19. The quad that the round watches still returns next, so no
port shows the change. With no change the run passed.

Age hold step
-------------

The one-edge reset step of ``test=resets`` ends with one new line per line buffer
behind all-hit traffic. It checked that the buffers-full hold served the first
quad of the burst within 79 cycles of the first response. With that hold gone,
only the hold age can make a free slot there. The step now checks that the first
quad returns after more than the hold age of 128 cycles and within 144 cycles:
the line decodes within 6 cycles of its response, the age reaches 128, the hold's
slot reaches cycle 2 three cycles later, and the replay takes at most the hit
latency of 7 cycles. At each of the eight reset offsets it returned after 140
cycles.

A copy of the lookup (not committed) was run with the step under a plusarg:

.. list-table::
   :header-rows: 1

   * - Lookup
     - Result of ``test=resets``
   * - as committed
     - BENCH PASS, 140 cycles at every offset
   * - buffers-full hold restored
     - BENCH FAIL, returned 32 cycles after the first response
   * - hold age of 152
     - BENCH FAIL, no quad returned within 144 cycles

Bench runs
----------

Every run of the bench list of the design description (12 runs) passed in
Verilator at commit 0c461b5 with ``+verilator+rand+reset+`` 0, 1 and 2, 36 runs
in all, each ending in BENCH PASS with the same closing line in every start
state. ``test=directed`` and ``test=resets`` also passed in the project's
simulator (``make bench-run``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator, start states 0, 1, 2
     - Project's simulator
   * - ``test=directed``
     - 4,649 quads in 13,919 cycles
     - 4,649 quads in 13,927 cycles
   * - ``test=resets``
     - 50,139 quads in 130,353 cycles
     - 50,089 quads in 130,377 cycles

Both simulators print the same kept-buffer returns and 140 cycles at every reset
offset. The other ten runs were not repeated in the project's simulator.
