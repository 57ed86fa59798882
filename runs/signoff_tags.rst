Sign-off run with the tag rules
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit e768a31 with four jobs, in
the working checkout, after synthesis and every layout stage had been redone for
the tag stall and the tag age hold (commits 656033b and 2c95cbc, see Quad tag
given twice behind sparse misses). The routed block is that of the layout run of
2c95cbc, unchanged by the ECO stage. The command took 138 of the 143 minutes, and
the project's own checks followed on the same database. The machine had its
32 GB of swap, of which 11 GB were in use when it was read during the two mutant
conversions.

The command ended in SIGNOFF OPEN, with 27 checks passed and the mutant check
open as listed in ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  structure    7 of 7 items passed, 158 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 1721 s
   PASS  crossings    6 of 6 items passed, 2498 s
   PASS  electrical   13 of 13 items passed, 3454 s
   PASS  parasitics   3 of 3 items passed, 3466 s
   PASS  slack        42 of 42 items passed, 3475 s
   PASS  corners      11 of 11 items passed, 3475 s
   PASS  coverage     3 of 3 items passed, 3734 s
   PASS  bench        16 of 16 items passed, 3799 s
   PASS  macros       15 of 15 items passed, 4529 s
   PASS  rtl          6 of 6 items passed, 4532 s
   PASS  power        4 of 4 items passed, 5919 s
   PASS  exceptions   3 of 3 items passed, 6336 s
   PASS  constrained  19 of 19 items passed, 6337 s
   PASS  clocks       16 of 16 items passed, 6338 s
   PASS  sdc          21 of 21 items passed, 6339 s
   PASS  routing      5 of 5 items passed, 6759 s
   PASS  gatesim      24 of 24 items passed, 7170 s
   PASS  ir           2 of 2 items passed, 7691 s
   PASS  drc          3 of 3 items passed, 7940 s
   OPEN  mutants      1 of 2 items passed, 8256 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN texture_cache (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 25 of the 30 drawn over all modules (83.3%, against 85%)
and 19 of the 20 in control logic (95%, against 70%). The five survivors over all
modules are the same as in the sign-off run of commit 8941bcd: the reset of a
set's round-robin pointer, three single-entry changes of the flag that says a
waiting quad still reads a line buffer, and entry 26 ignoring the pointer of the
line store replay choice. The new survivor in control logic is the tag age hold's
flag stuck at 0 (``u_wait_list.old_waiter``). With it the design still never
gives a tag twice, because the tag stall stops the port, and the sparse-slot step
checked only a bound in cycles that such a design also meets. The specification
now states the hold's bound in accepted quads (3,472), and the bench checks it
since commit 029f209: fewer than 3,472 quads may be accepted after a quad of the
sparse-slot steps before it returns. The design's largest count is 1,085. Run
against the mutated design of this run, the survivor broke it with 3,896 quads,
and the design without a mutant passed. The mutant check itself was not run again
on that commit by the full command; CI's function checks ran it (see the
README).

Figures from ``report.json`` of the run, against the sign-off run of commit
8941bcd:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8941bcd
     - e768a31
   * - Setup, ``func`` SS
     - +60.2 ps
     - +39.0 ps, ``quad_valid`` to the per-eighth counters
   * - Hold, FF
     - +4.3 ps
     - +6.3 ps
   * - Setup, ``shift`` SS
     - +274.0 ps
     - +281.9 ps
   * - Port skew, ``gpu_clk`` SS
     - 9.3 ps
     - 34.4 ps (limit 50)
   * - Register skew, ``gpu_clk``
     - 56.4 ps
     - 62.8 ps
   * - Clock slew, TT
     - 45.2 ps
     - 46.4 ps
   * - Placed cells, logic cells
     - 124,696, 107,922
     - 126,371, 109,059
   * - Cell area
     - 19,201.1 um2
     - 19,420.3 um2
   * - Static IR drop, VDD and VSS
     - 1.00%, 0.99%
     - 1.00%, 0.99%
   * - Power on the workload, TT
     - 103.0 mW
     - 102.6 mW (43.5 mW in the SRAMs, estimate)
   * - Coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - Bench rates, five orders at the bound
     - 1,000
     - 1,000
   * - Hit latency
     - 6 cycles
     - 6 cycles
   * - Mutants, all and control
     - 83.3%, 100%
     - 83.3%, 95%

The worst setup path now runs from the quad port into the counters of quads
inside by eighth of the tag space, which count each accepted quad, and keeps
39 ps. The port skew grew with the new clock tree and stays within its limit.
The project's own checks passed on the same database: no wire on a reserved
track, no clock trunk segment below M5, no abutted padded cell, SLVT 3.32%,
starting utilization 52.43%, the scan shift through all 17 chains, the four-state
reset simulation, and the feed points of the drop check matching the routed DEF.
Every bad-input case failed as required.

After the run the ECO stage ran again on the sign-off's own parasitics, which are
now newer than the routed database. It read +44.0 ps of setup and +5.7 ps of hold
and passed the database on unchanged.
