Sign-off run with the register timing steps
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 32840ee with four jobs, in
a clean clone with an empty build folder. Every stage was redone from committed
files, and the whole command took 79 minutes. The RTL, constraints and layout
scripts are those of commit e768a31. The interface gained its Register timing
section (commits ceaecbf to b1ce0a5), and the bench gained the steps that check it
at the ports (commit 010731c): counter reads in mid-traffic, STATUS windows, the
counter enable and clear edges, stale reads after a clear, the copies after each
reset, requests written just before a ``fabric_clk`` reset falling 0.02 to
0.9 ns either side of W + F, and the last extra clear. The drain and recent-order
limits of the bench became 387 and 527 cycles, as the specification gives them.

The command ended in SIGNOFF OPEN, with 27 checks passed and the mutant check
open as listed in ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  crossings    6 of 6 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  equiv        6 of 6 items passed, 1661 s
   PASS  electrical   13 of 13 items passed, 2006 s
   PASS  parasitics   3 of 3 items passed, 2009 s
   PASS  corners      11 of 11 items passed, 2016 s
   PASS  slack        42 of 42 items passed, 2020 s
   PASS  rtl          6 of 6 items passed, 2476 s
   PASS  coverage     3 of 3 items passed, 2493 s
   PASS  power        4 of 4 items passed, 2558 s
   PASS  bench        16 of 16 items passed, 2619 s
   PASS  macros       15 of 15 items passed, 2928 s
   PASS  exceptions   3 of 3 items passed, 3210 s
   PASS  constrained  19 of 19 items passed, 3210 s
   PASS  clocks       16 of 16 items passed, 3211 s
   PASS  sdc          21 of 21 items passed, 3211 s
   PASS  ir           2 of 2 items passed, 3408 s
   PASS  routing      5 of 5 items passed, 3477 s
   PASS  gatesim      24 of 24 items passed, 3579 s
   PASS  drc          3 of 3 items passed, 4005 s
   OPEN  mutants      1 of 2 items passed, 4279 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN texture_cache (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check drew the same 30 mutants and caught the same 25 (83.3%, against
85%), with two others proved equivalent, and all 20 in control logic. The new
steps check the crossing of the counters and STATUS, where no survivor lies, so
the count did not move. Every figure that the run records equals that of the runs
of commits 4f8e449 and e768a31 (``runs/signoff.csv`` is unchanged): setup
+39.0 ps at SS and hold +6.3 ps at FF in ``func``, shift setup +281.9 ps, port
skew 34.4 ps, clock slew 46.4 ps, 126,371 placed cells, IR drop 1.00% and
0.99%, 102.6 mW on the workload, coverage 99.8% of lines and 98.7% of branches,
and the bench rates and waits.

The register timing steps were first seen to fail on copies of the RTL, outside
the repository, each with one change in the crossing: a copy taken straight from
the counter, a publication every 32 ``gpu_clk`` cycles, a hit or a decode counted
late, a clear two or four cycles late, stale counts kept after a ``gpu_clk``
reset, a late publication after a ``fabric_clk`` reset, and request toggles taken
back one edge early or late. One more register stage in the counter enable path,
or one or two in the STATUS path, still passes, because the interface's ranges
allow a synchronizer to resolve a cycle late (design review, Known weaknesses).
The closest margins on the real RTL were 6.56 ns to the 8F + 4G limit of a
counter read and 3.04 ns to its A - 3F limit. The enable and the clear act at the
third ``gpu_clk`` edge of their windows, and the copies came back 9.3 ns inside
their limit after a ``fabric_clk`` reset.

The project's own checks passed on the same database: no wire on a reserved
track, no clock trunk segment below M5, no abutted padded cell, SLVT 3.32%,
starting utilization 52.43%, the scan shift through all 17 chains, the four-state
reset simulation, and the feed points of the drop check matching the routed DEF.
Every bad-input case failed as required.
