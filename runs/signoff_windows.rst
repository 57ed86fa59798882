Sign-off run with the later-window bench on a rebuilt machine
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit fe55412 with four jobs, in a
clean clone, on a machine on which no earlier build was kept. The RTL,
constraints and layout scripts are those of commit e768a31. The bench gained
``+windows=N`` (commits 71ea2a8 and 1859391), fails any other run given it (commit
4615e80), and drops its logs of L1 requests by block after each later window
(commit fe55412). Its default runs print what they printed before.

Synthesis and the layout to GDS and the hand-off views were rebuilt from committed
files in about four minutes, by a first run on commit eb31568, which was stopped in the
sign-off command when the bench changed. A full run on commit 8053cfc followed in
71 minutes and ended exactly as the run below, with the same items, figures and
survivors. The run on fe55412 kept the layout stages, redid the scripted ECO and
the final stage with the parasitics of the run before it (nothing failed, so the
routed database passed on unchanged), and took 73 minutes. The machine had 56 GB
of swap, added for these runs.

The command ended in SIGNOFF OPEN, with 27 checks passed and the mutant check open
as listed in ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 910 s
   PASS  equiv        6 of 6 items passed, 1059 s
   PASS  crossings    6 of 6 items passed, 1340 s
   PASS  rtl          6 of 6 items passed, 1591 s
   PASS  bench        16 of 16 items passed, 1765 s
   PASS  macros       15 of 15 items passed, 1820 s
   PASS  coverage     3 of 3 items passed, 1827 s
   PASS  parasitics   3 of 3 items passed, 1838 s
   PASS  electrical   13 of 13 items passed, 1838 s
   PASS  slack        42 of 42 items passed, 1845 s
   PASS  corners      11 of 11 items passed, 1845 s
   PASS  power        4 of 4 items passed, 2896 s
   PASS  gatesim      24 of 24 items passed, 3208 s
   PASS  exceptions   3 of 3 items passed, 3294 s
   PASS  constrained  19 of 19 items passed, 3295 s
   PASS  clocks       16 of 16 items passed, 3295 s
   PASS  sdc          21 of 21 items passed, 3296 s
   PASS  routing      5 of 5 items passed, 3384 s
   PASS  ir           2 of 2 items passed, 3651 s
   PASS  drc          3 of 3 items passed, 3864 s
   OPEN  mutants      1 of 2 items passed, 4120 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN texture_cache (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check drew the same 30 mutants and caught the same 25 (83.3%, against
85%), with two others proved equivalent, and all 20 in control logic. The
survivors are those of the earlier runs: the lost reset of a set's round-robin
pointer, two comparisons and one OR input of the flag that says whether waiting
quads still read a line buffer, and the pointer test of the line store replay
choice.

Every figure that the run records equals that of the runs of commits 8053cfc,
d9ee917, 32840ee, 4f8e449 and e768a31, and ``runs/signoff.csv`` is unchanged: setup
+39.0 ps at SS and hold +6.3 ps at FF in ``func``, shift setup +281.9 ps, port
skew 34.4 ps, clock slew 46.4 ps, 126,371 placed cells, IR drop 1.00% and 0.99%,
102.6 mW on the workload, coverage 99.8% of lines and 98.7% of branches, and the
bench rates and waits at the bench's seeds (1,000 for the five orders at the
bound, 999 for the tile-shuffled order, hit latency 6 cycles).

The project's own checks passed on the same database: no wire on a reserved track,
no clock trunk segment below M5, no abutted padded cell, SLVT 3.32%, starting
utilization 52.43%, the scan shift through all 17 chains (3,120 shifts), the
four-state reset simulation, and the feed points of the drop check matching the
routed DEF. Every bad-input case failed as required.
