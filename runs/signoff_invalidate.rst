Sign-off run with the INVALIDATE step after a gpu_clk reset
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit d9ee917 with four jobs, in a
clean clone with an empty build folder. Every stage was redone from committed
files, and the whole command took 72 minutes. The RTL, constraints and layout
scripts are those of commit e768a31. The interface now gives in numbers how long
INVALIDATE can read 1 after a ``gpu_clk`` reset (3F + 4G after the block leaves
reset, commit d2638f5), and the bench's ``test=resets`` checks it at the ports
(commit 64f1b02).

The command ended in SIGNOFF OPEN, with 27 checks passed and the mutant check
open as listed in ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    6 of 6 items passed, 572 s
   PASS  lvs          7 of 7 items passed, 616 s
   PASS  equiv        6 of 6 items passed, 1067 s
   PASS  rtl          6 of 6 items passed, 1362 s
   PASS  parasitics   3 of 3 items passed, 1413 s
   PASS  electrical   13 of 13 items passed, 1414 s
   PASS  slack        42 of 42 items passed, 1418 s
   PASS  corners      11 of 11 items passed, 1418 s
   PASS  macros       15 of 15 items passed, 1855 s
   PASS  coverage     3 of 3 items passed, 1870 s
   PASS  bench        16 of 16 items passed, 2078 s
   PASS  exceptions   3 of 3 items passed, 2682 s
   PASS  clocks       16 of 16 items passed, 2683 s
   PASS  constrained  19 of 19 items passed, 2683 s
   PASS  sdc          21 of 21 items passed, 2684 s
   PASS  routing      5 of 5 items passed, 2879 s
   PASS  gatesim      24 of 24 items passed, 3057 s
   PASS  power        4 of 4 items passed, 3153 s
   PASS  drc          3 of 3 items passed, 3649 s
   PASS  ir           2 of 2 items passed, 3670 s
   OPEN  mutants      1 of 2 items passed, 3917 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN texture_cache (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check drew the same 30 mutants and caught the same 25 (83.3%, against
85%), with two others proved equivalent, and all 20 in control logic. Every
figure that the run records equals that of the runs of commits 32840ee, 4f8e449
and e768a31 (``runs/signoff.csv`` is unchanged): setup +39.0 ps at SS and hold
+6.3 ps at FF in ``func``, shift setup +281.9 ps, port skew 34.4 ps, clock slew
46.4 ps, 126,371 placed cells, IR drop 1.00% and 0.99%, 102.6 mW on the
workload, coverage 99.8% of lines and 98.7% of branches, and the bench rates and
waits at the bench's seeds.

The new step read INVALIDATE at every fabric edge across 24 ``gpu_clk`` resets:

.. code-block:: text

   extra invalidate: INVALIDATE read 1 after the pin rose in 15 of 24 trials, at most 7.422 ns after the latest exit, margin 4.078 ns to 3F + 4G; 6 of 6 written invalidates pending at the fall

It was first seen to fail on copies of the RTL, outside the repository, that
return the done toggle four or five cycles late, add two synchronizer stages on
the returned toggle, or make the clear wait four or six more cycles. One extra
stage, or a delay of one or two cycles, stays inside the bound and passes. The
``resets`` run grew from 127,409 to 134,983 cycles, and the gate-level runs of
the bench passed with it.

The same session found that the bench's rate goal holds at the bench's seed of
each order but not at every seed (design review, R-22, open): the workload drawn
from seeds 1 to 100 measures 999 at seven of them in Verilator. Those runs used
the committed bench with ``+seed=N`` and are not part of this sign-off run.

The project's own checks passed on the same database: no wire on a reserved
track, no clock trunk segment below M5, no abutted padded cell, SLVT 3.32%,
starting utilization 52.43%, the scan shift through all 17 chains (3,120
shifts), the four-state reset simulation, and the feed points of the drop check
matching the routed DEF. Every bad-input case failed as required.
