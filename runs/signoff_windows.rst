Sign-off run with the later-window bench on a rebuilt machine
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 8053cfc with four jobs, in a
clean clone with an empty build folder, on a machine on which no earlier build was
kept. The RTL, constraints and layout scripts are those of commit e768a31. The
bench gained ``+windows=N`` (commits 71ea2a8 and 1859391) and fails any other run
given it (commit 4615e80). Its default runs print what they printed before.

Synthesis and the layout to GDS and the hand-off views were rebuilt from committed
files in 14 minutes, by a first run on commit eb31568, which was stopped in the
sign-off command when the bench changed. The run on 8053cfc kept those stages,
redid the scripted ECO and the final stage with the parasitics that the stopped
run had left (nothing failed, so the routed database passed on unchanged), and took
71 minutes. The machine had 56 GB of swap, added for this run.

The command ended in SIGNOFF OPEN, with 27 checks passed and the mutant check open
as listed in ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 373 s
   PASS  crossings    6 of 6 items passed, 509 s
   PASS  equiv        6 of 6 items passed, 984 s
   PASS  parasitics   3 of 3 items passed, 1660 s
   PASS  electrical   13 of 13 items passed, 1660 s
   PASS  slack        42 of 42 items passed, 1664 s
   PASS  corners      11 of 11 items passed, 1664 s
   PASS  bench        16 of 16 items passed, 1707 s
   PASS  rtl          6 of 6 items passed, 1855 s
   PASS  coverage     3 of 3 items passed, 1976 s
   PASS  power        4 of 4 items passed, 2283 s
   PASS  macros       15 of 15 items passed, 2305 s
   PASS  constrained  19 of 19 items passed, 2830 s
   PASS  exceptions   3 of 3 items passed, 2831 s
   PASS  clocks       16 of 16 items passed, 2831 s
   PASS  sdc          21 of 21 items passed, 2831 s
   PASS  ir           2 of 2 items passed, 3145 s
   PASS  gatesim      24 of 24 items passed, 3404 s
   PASS  routing      5 of 5 items passed, 3496 s
   PASS  drc          3 of 3 items passed, 3749 s
   OPEN  mutants      1 of 2 items passed, 4015 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN texture_cache (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check drew the same 30 mutants and caught the same 25 (83.3%, against
85%), with two others proved equivalent, and all 20 in control logic. The
survivors are those of the earlier runs: the lost reset of a set's round-robin
pointer, two comparisons and one OR input of the flag that says whether waiting
quads still read a line buffer, and the pointer test of the line store replay
choice.

Every figure that the run records equals that of the runs of commits d9ee917,
32840ee, 4f8e449 and e768a31, and ``runs/signoff.csv`` is unchanged: setup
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
