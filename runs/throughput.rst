Throughput at the bound
=======================

The release run of commit 9acb06c measured 887 quads per 1,000 cycles on the
workload and 725 on the clustered order, against the one quad per cycle that the
requirements ask for in every order with at most one new block per two quads. Its
workload also counted its bound per 64-quad tile and then shuffled the tile, so
with 32 sort entries about half of its batches were over the bound. Three changes
of cause followed, each measured by the cycle model and by the bench.

Sizes alone
-----------

The sweeps of the earlier design (878 at 64 sort entries, 887 at 32, and the
model's table of line buffers and wait entries) changed only sizes, and no size
reached 1,000. They count as the first attempt. The model then ran 64 sort entries
and 64-quad batches, so it described neither the RTL nor the bench.

Free-slot rules
---------------

The cycle model was aligned with the bench (32 sort entries, the bench's orders,
warm-up and window) and made to count every lost cycle by cause. It showed that the
16-cycle hold fired inside the 32-cycle runs of hits at a batch boundary, that four
buffers blocked the decoder and that 32 wait entries refused pops. At 16 line
buffers of 24-bit texels, 64 wait entries and a 48-cycle hold age, the model gave
999.9 on the workload and 1000.0 on the clustered order, but the RTL gave 995 and
989 on the bench. A monitor bound into a copy of the bench counted the RTL's lost
slots by cause:

.. code-block:: text

   cycles 8192 pop_allow 8168 no_room 24 writes 4085 replays 6803 free 6848
   idle_store 36 idle_other_ready 4 idle_none 5 wait_full 24 wait_peak 62

Each lost slot left one more quad waiting, and the wait list filled until it refused
pops. Three causes were found: a slot that wrote a line while only line store quads
were ready replayed nothing (``idle_store``); a new block took back the buffer of the
next quad to replay in the cycle of its replay; and the round-robin choice among
ready quads left written buffers with waiting quads for new blocks to take back. The
fixes (a line store quad takes the port when no buffer quad is ready, a quad still
replays from a buffer taken back in that cycle, quads of written lines go first, and
the write takes the line of the next buffer replay) brought the bench to 1000 on all
three orders (commit 13a075f).

Review and final sizes
----------------------

A review of the changed plan worked two orders that the bench did not yet run: the
clustered order with every hit resident, and a batch of misses followed by two
all-hit batches. Both were added to the model. At 16 buffers the first blocked the
decoder (955), and at a 48-cycle age the second fired holds (934). The model then
reserved a buffer at the block register, as the RTL does, and matched the bench
where both ran 18 buffers (984.6 and 985 on the resident clustered order). At 20
line buffers and a 128-cycle age, counted from the last popped quad that left a
free slot, every order of the bound gave 1,000 in the model and on the bench
(commit 3f3e14d).

.. list-table::
   :header-rows: 1

   * - Design
     - Workload
     - Clustered
     - Unequal tiles
     - Gaps
     - Tile-shuffled
   * - Release 9acb06c, bench
     - 887 (tile-shuffled)
     - 725
     - all hits only
     - not run
     - (the workload column)
   * - 16 buffers, hold 48, before the free-slot rules, bench
     - 995
     - 989
     - 995
     - not run
     - 976
   * - 16 buffers, hold 48, with the rules, bench
     - 1000
     - 1000 (hits three batches old)
     - 1000
     - not run
     - 1000
   * - 18 buffers, hold 128, bench
     - 1000
     - 985 (hits five batches old)
     - 1000
     - not run
     - 1000
   * - 20 buffers, hold 128, model
     - 999.9
     - 1000.0
     - 999.9
     - 1000.0
     - 1000.0

The bench figures in this table come from the simulator runs that were made while
the rules were found, with a copy of the testbench that had the monitor bound in
and the 4,096-cycle warm-up. The sign-off figures of the final design are in the
README and in the release record.
