Release run at the bound
========================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 10bcbe1
with an empty build folder: synthesis, every layout stage to GDS, the hand-off
views and the full sign-off command in ``func`` and ``shift``, with four jobs. It
took 130 minutes. The RTL is the one frozen at 20 line buffers, 64 wait entries
and a 128-cycle hold age (commit 3f3e14d), at the outline of 653 rows.

The command ended in SIGNOFF FAIL, with 25 checks passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  structure    7 of 7 items passed, 190 s
   PASS  grid         7 of 7 items passed, 196 s
   ERROR rtl          0 of 1 items passed, 634 s
   PASS  equiv        6 of 6 items passed, 1106 s
   PASS  lvs          7 of 7 items passed, 1230 s
   PASS  crossings    6 of 6 items passed, 2768 s
   PASS  electrical   13 of 13 items passed, 2921 s
   PASS  parasitics   3 of 3 items passed, 2925 s
   PASS  bench        16 of 16 items passed, 2930 s
   PASS  slack        42 of 42 items passed, 2934 s
   PASS  coverage     3 of 3 items passed, 2935 s
   PASS  corners      11 of 11 items passed, 2935 s
   PASS  power        4 of 4 items passed, 3858 s
   ERROR ir           0 of 2 items passed, 3860 s
   PASS  macros       15 of 15 items passed, 5245 s
   PASS  exceptions   3 of 3 items passed, 5938 s
   PASS  constrained  19 of 19 items passed, 5939 s
   PASS  clocks       16 of 16 items passed, 5940 s
   PASS  sdc          21 of 21 items passed, 5941 s
   PASS  routing      5 of 5 items passed, 6044 s
   PASS  gatesim      24 of 24 items passed, 6255 s
   PASS  drc          3 of 3 items passed, 6984 s
   FAIL  mutants      1 of 2 items passed, 7164 s
   PASS  goals        4 of 4 items passed, 0 s

Three checks did not pass, for three causes:

- rtl: ``read_slang: yosys exited with -9``. The reader was stopped for memory,
  while a mutant run of the bench shared the machine. Nothing of the design was
  judged.
- ir: ``power.sources: ['M7', 34.128, 10.0] lies on no wire of VDD``. The feed
  points in ``signoff/texture_cache.power.toml`` were still those that
  ``scripts/power_sources.py`` had written from the routed DEF of the old outline.
  They were written again from this run's routed DEF (commit 18a8f4f).
- mutants: 22 of 30 caught (73.3%, against 85%), 20 of 20 in control logic. Better
  tests followed (commit 6b29e0c).

The ECO stage found nothing to repair, on its own parasitics and again on the
sign-off's, so the signed-off database is the routed one.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, ``func``, SS, TT, FF
     - +60.2, +169.6, +225.5 ps
   * - Hold, SS, TT, FF
     - +27.6, +13.0, +4.3 ps
   * - Setup, ``shift`` at SS
     - +274.0 ps
   * - Clock slew at TT, register skew of ``gpu_clk``
     - 45.2 ps, 56.4 ps
   * - Port skew of ``gpu_clk``, SS
     - 9.3 ps over 4,856 port registers
   * - Placed cells, logic cells, cell area
     - 124,696, 107,922, 19,201.1 um2
   * - Wire length, vias
     - 1,020,232 um, 1,441,693
   * - DRC, opens, shorts
     - 0, 0, 0
   * - Power on the workload at TT (SRAMs)
     - 103.0 mW (43.5 mW, estimate)
   * - Bench rates (workload, clustered, unequal tiles, gaps, tile-shuffled)
     - 1000, 1000, 1000, 1000, 999
   * - Coverage, lines and branches
     - 99.8%, 98.7%

The project's own checks (``make checks test-checks``) then ran on the same
database and passed: the manufacturability check (0 wires on reserved tracks, 0
clock trunk segments below M5, 0 abutted padded cells), SLVT at 5.03% of cells,
starting utilization 52.03%, a scan shift through all 17 chains (16 of 1,548 to
1,550 flip-flops and one of 128) and the four-state reset simulation. Their
bad-input cases failed as they must.

Rerun of the failed checks
--------------------------

The bench gained the tests of commit 6b29e0c, and the feed points were written
again (commit 18a8f4f). In the same build folder, with the layout unchanged,
``signoff run --only lock,design,bench,goals,coverage,mutants,rtl,gatesim,power,ir``
then ran on commit 18a8f4f with four jobs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 68 s
   ERROR rtl          0 of 1 items passed, 417 s
   PASS  bench        16 of 16 items passed, 1289 s
   PASS  coverage     3 of 3 items passed, 1526 s
   PASS  gatesim      24 of 24 items passed, 1719 s
   FAIL  mutants      1 of 2 items passed, 1952 s
   PASS  power        4 of 4 items passed, 2583 s
   PASS  ir           2 of 2 items passed, 3651 s
   PASS  goals        4 of 4 items passed, 0 s

.. list-table:: Figures of the rerun
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop, VDD and VSS (at 630 feed points each)
     - 6.99 mV (1.00%) and 6.93 mV (0.99%), worst at tag macro 3
   * - Mean drop over all supply pins
     - 1.34 mV on each rail
   * - Mutants caught, all and control logic
     - 24 of 30 (80%), 20 of 20
   * - Coverage, lines and branches
     - 99.8%, 98.7%
   * - Bench time, all runs together
     - 5.2 s

The mutant check now catches the line buffers' lost reset and the retry lock
mutant. The six survivors change which line buffer a new block takes back, or the
order among ready quads, or a pointer reset that no output shows, and are listed in
the design review's Known weaknesses and in ``signoff/pending``. The survivors'
equivalence proofs were stopped for memory (``yosys exited with -9``) in this run,
as the RTL check's reader was, while a separate run of that check alone shared the
machine. Both were left as they stand. The RTL check has not reached a verdict on
this RTL, and that is written in the README.

The tile-shuffled order, which is over the bound in about half of its batches,
gave 999 quads per 1,000 cycles and has no goal.

Equivalence without a don't-care
--------------------------------

The reads past the end of the 7-entry queues are gone, and synthesis no longer
warns of them. The reference model of the RTL still holds one x constant, the
unused default of a multiplexer that the case statement of the line buffers' state
leaves to a register enable, so the CI job still takes golden x as don't-care. The
proof of the placed netlist of commit 0deaaa0 was repeated by hand with x free and
ended ``Verdict: EQUIVALENT (exit 0)``, so it does not rest on that value.
