Later windows of the workload at other seeds
============================================

The workload gives 999 quads per 1,000 cycles at a few seeds other than the bench's
own (Design review, R-22), because the measured window still contains some of the
warm-up of the wait list. These runs measure the windows after the specified one,
to separate a block that loses slots only while its wait list deepens from one that
keeps losing them. They used the bench of commit 71ea2a8, whose ``+windows=N``
measures N - 1 windows of 8,192 cycles right after the specified one and checks
each against the rate goal, on the RTL of commit 2c95cbc (unchanged since). The
RTL, the measure and the bench's seed were not changed.

The project's simulator ran through ``make bench-run``, for example::

   make bench-run BENCH_ARGS="+test=workload +seed=57 +windows=1001"

The Verilator runs used a build of the same RTL and bench outside the repository,
with the plusargs that the sign-off command gives its bench runs
(``+verilator+seed+S +verilator+rand+reset+1 +period_ns=1``). The two simulators
draw different orders from one seed.

Seeds 1 to 100
--------------

Each seed ran with ``+windows=4``, so three windows followed the specified one.

.. list-table::
   :header-rows: 1

   * - Simulator
     - Seeds at 999 in the specified window (quads out of 8,192)
     - Fewest quads out in windows 2 to 4, over all seeds
     - Later windows below 8,188 (999)
   * - Verilator
     - 8, 30, 45, 67, 96 (8,187), 57, 99 (8,186)
     - 8,188 (at 4 seeds)
     - none of 300
   * - project's simulator
     - 32, 61, 86, 92 (8,187), 57 (8,185)
     - 8,188 (at 5 seeds)
     - none of 300

Every seed that failed ended in BENCH FAIL on the specified window alone, and the
other 93 and 95 runs passed.

A thousand windows
------------------

Four seeds in Verilator and two in the project's simulator ran with
``+windows=1001``, so 1,000 windows (8,192,000 cycles) followed the specified one.
Each run took about 150 seconds and 0.4 GB in Verilator, and 145 seconds and 2.5 GB
in the project's simulator.

.. list-table::
   :header-rows: 1

   * - Simulator, seed
     - Specified window
     - Later windows at 8,192, 8,191, 8,190 quads out
     - Quads inside at window 2, 501, 1001
   * - Verilator, 1 (the bench's)
     - 8,191 (1,000)
     - 992, 7, 1
     - 84, 91, 93
   * - Verilator, 8
     - 8,187 (999)
     - 995, 5, 0
     - 86, 91, 91
   * - Verilator, 30
     - 8,187 (999)
     - 996, 4, 0
     - 87, 90, 91
   * - Verilator, 57
     - 8,186 (999)
     - 996, 4, 0
     - 88, 92, 92
   * - project's simulator, 32
     - 8,187 (999)
     - 997, 3, 0
     - 88, 90, 91
   * - project's simulator, 57
     - 8,185 (999)
     - 997, 3, 0
     - 89, 91, 92

The quads inside are those accepted and not yet returned, so they include the
sorting arrays and the pipeline as well as the wait list. They grew by three to
nine over the 8.2 million cycles, which is the wait list's slow deepening seen at
the ports.

Ten thousand windows
--------------------

The bench of commit 4615e80, built in Verilator by the sign-off command's bench
check, ran four seeds with ``+windows=10001``, so 10,000 windows (81,920,000
cycles) followed the specified one. The command was that of the bench check's
runs with the plusargs added::

   bench +verilator+seed+1 +test=workload +seed=8 +windows=10001 +period_ns=1

Each run took about 33 minutes and 2.3 GB, four side by side. That bench kept a
log of every L1 request by block, about 4,096 entries a window, and the
project's simulator stopped out of memory after window 2,285 of seeds 32 and 57.
Since commit fe55412 the later windows drop those logs, which no later check
reads, and every window line is printed as before. The project's simulator then
ran seeds 32 and 57 through ``make bench-run`` with ``+windows=10001`` in 25 and
29 minutes, at about 0.3 GB each.

.. list-table::
   :header-rows: 1

   * - Seed (Verilator unless named)
     - Later windows below 8,192 quads out
     - Fewest quads out
     - Slots lost in the 10,000 windows
     - Quads inside at window 2, 1001, 5001, 10001
   * - 1 (the bench's)
     - 9
     - 8,190
     - 10
     - 84, 93, 93, 94
   * - 8
     - 7
     - 8,191
     - 7
     - 86, 91, 92, 93
   * - 30
     - 6
     - 8,191
     - 6
     - 87, 91, 92, 93
   * - 57
     - 5
     - 8,191
     - 5
     - 88, 92, 93, 93
   * - 32, project's simulator
     - 5
     - 8,191
     - 5
     - 88, 91, 92, 93
   * - 57, project's simulator
     - 4
     - 8,191
     - 4
     - 89, 92, 93, 93

The first 1,000 windows repeat the runs above exactly. Over the next 9,000 the
quads inside grew by one or two, against three to nine over the first 1,000, so
the deepening slows down as the list gets deeper, and no window lost more than two
slots.

Result
------

In all 6,000 windows after the specified one, the block returned at least 8,190
of 8,192 quads, and in all 600 windows 2 to 4 of the sweeps at least 8,188. The
seeds of R-22 lose five to seven slots in the specified window, while the list
deepens, and then three to five more over the next 8.2 million cycles. The bench's
seed loses one slot in that window and nine after it. The block therefore keeps
one quad per cycle to within two quads a window once warm-up is over, but the
specified measure counts the warm-up's slots at about one seed in fifteen, so R-22
stays open. Over 82 million cycles, in six runs of both simulators, four to ten
slots were lost in all and one or two in the last 74 million, but nothing bounds that growth below its 64
entries, and nothing was run beyond 82 million cycles.

Unequal tiles
-------------

Commit 1859391 gave ``+windows=N`` to the unequal tiles of ``test=batches`` as well,
and since commit 4615e80 any other run given ``+windows=N`` with N other than 1
fails instead of ignoring it.
Over seeds 1 to 40 with ``+windows=4``, the specified window gave 999 at seeds 8
and 30 in Verilator (8,187 quads out) and at seed 32 in the project's simulator
(8,187), and windows 2 to 4 gave 8,188 or more at every seed in both. With
``+windows=1001``:

.. list-table::
   :header-rows: 1

   * - Simulator, seed
     - Specified window
     - Later windows at 8,192, 8,191 quads out
     - Quads inside at window 2, 501, 1001
   * - Verilator, 8
     - 8,187 (999)
     - 995, 5
     - 86, 91, 91
   * - Verilator, 30
     - 8,187 (999)
     - 996, 4
     - 87, 90, 91
   * - project's simulator, 32
     - 8,187 (999)
     - 997, 3
     - 88, 90, 91

These equal the workload's rows at the same seeds window for window, with the same
quads in and out, L1 requests and quads inside. The unequal tiles are the
workload's windows with the end-of-batch flags moved, and at full rate every batch
closes full at 32 quads, so the flags change nothing. Their rate is therefore no
evidence beyond the workload's.
