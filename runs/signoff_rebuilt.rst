Sign-off run on a new machine
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 4f8e449 with four jobs, in
a clean clone with an empty build folder, on a machine on which no earlier build
was kept. Every stage was redone from committed files: synthesis, the layout to
GDS and the hand-off views, the sign-off command and the project's own checks.
The whole command took 93 minutes. The RTL, constraints and layout scripts are
those of commit e768a31; the bench gained the counter clear steps across a
``fabric_clk`` reset and the line store step at the first hold (commit 4f8e449).
The machine had 56 GB of swap, of which up to 29 GB were seen in use while the
RTL check and the two mutant conversions ran side by side.

The command ended in SIGNOFF OPEN, with 27 checks passed and the mutant check
open as listed in ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 858 s
   PASS  crossings    6 of 6 items passed, 2305 s
   PASS  lvs          7 of 7 items passed, 2495 s
   PASS  rtl          6 of 6 items passed, 2999 s
   PASS  bench        16 of 16 items passed, 3013 s
   PASS  coverage     3 of 3 items passed, 3207 s
   PASS  electrical   13 of 13 items passed, 3305 s
   PASS  parasitics   3 of 3 items passed, 3308 s
   PASS  corners      11 of 11 items passed, 3316 s
   PASS  slack        42 of 42 items passed, 3316 s
   PASS  macros       15 of 15 items passed, 3636 s
   PASS  power        4 of 4 items passed, 3747 s
   PASS  routing      5 of 5 items passed, 3967 s
   PASS  ir           2 of 2 items passed, 4289 s
   PASS  exceptions   3 of 3 items passed, 4466 s
   PASS  sdc          21 of 21 items passed, 4467 s
   PASS  constrained  19 of 19 items passed, 4467 s
   PASS  clocks       16 of 16 items passed, 4467 s
   PASS  gatesim      24 of 24 items passed, 4481 s
   PASS  drc          3 of 3 items passed, 4936 s
   OPEN  mutants      1 of 2 items passed, 5172 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN texture_cache (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 25 of the 30 drawn over all modules (83.3%, against 85%),
with two others proved equivalent, and all 20 in control logic (100%, against
70%). The five survivors over all modules are those of the runs of commits
8941bcd and e768a31. The tag age hold's flag, which survived in control logic in
the run of e768a31, is now caught by the bound of the sparse-slot step in
accepted quads.

The layout figures equal those of the sign-off run of commit e768a31 in every
digit of the table below, so
the committed files rebuild the same routed block on a new machine. The router's
timer read +41.9 ps of setup at SS and +6.5 ps of hold at FF after the ECO stage,
which found nothing to repair, as in the layout run of 2c95cbc.

Figures from ``report.json`` of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - e768a31
     - 4f8e449
   * - Setup, ``func`` SS
     - +39.0 ps
     - +39.0 ps
   * - Hold, FF
     - +6.3 ps
     - +6.3 ps
   * - Setup, ``shift`` SS
     - +281.9 ps
     - +281.9 ps
   * - Port skew, ``gpu_clk`` SS
     - 34.4 ps
     - 34.4 ps (limit 50)
   * - Register skew, ``gpu_clk``
     - 62.8 ps
     - 62.8 ps
   * - Clock slew, TT
     - 46.4 ps
     - 46.4 ps
   * - Placed cells, logic cells
     - 126,371, 109,059
     - 126,371, 109,059
   * - Cell area
     - 19,420.3 um2
     - 19,420.3 um2
   * - Static IR drop, VDD and VSS
     - 1.00%, 0.99%
     - 1.00%, 0.99%
   * - Power on the workload, TT
     - 102.6 mW
     - 102.6 mW (43.5 mW in the SRAMs, estimate)
   * - Coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - Bench rates, five orders at the bound
     - 1,000
     - 1,000 (tile-shuffled order, over the bound, 999)
   * - Hit latency
     - 6 cycles
     - 6 cycles
   * - Longest wait of the sparse-slot steps
     - 1,103 cycles (1,578 with ``texel_ready`` low one cycle in four)
     - 986 cycles and 961 accepted quads (1,428 cycles with ``texel_ready`` low)
   * - Mutants, all and control
     - 83.3%, 95%
     - 83.3%, 100%

The starvation run gained the line store step, and its sparse-slot figures moved
with it; the bound in accepted quads that the step checks is 3,472. The project's
own checks passed on the same database: no wire on a reserved track, no clock
trunk segment below M5, no abutted padded cell, SLVT 3.32%, starting utilization
52.43%, the scan shift through all 17 chains, the four-state reset simulation,
and the feed points of the drop check matching the routed DEF. Every bad-input
case failed as required.
