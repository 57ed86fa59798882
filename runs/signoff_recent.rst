Sign-off run with the recent order
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 8941bcd, with four jobs, in
a checkout whose build folder held the release layout. The bench's run list in
``design.json`` had changed, so make redid synthesis and every layout stage. The
ECO stage again found nothing to repair, and the routed DEF came out byte for byte
equal to that of the release run of commit 10bcbe1. The sign-off command took 111
minutes of the 126, and the project's own checks followed on the same database.

Two changes since the release run decided the outcome. The bench has the recent
order at the bound, in the run ``test=orders`` beside the clustered and gaps
orders (commit a172960). The configuration sets ``patience = 6`` (commit 8941bcd),
because the mutant check converts the whole design before its proofs, which had
taken 14.5 of the allowed 15 minutes with the machine to itself and ran out of time
whenever another check shared it. The machine had 32 GB of swap added, and the run
used up to 13 GB of it while the RTL check's reader held 25 GB.

The command ended in SIGNOFF OPEN, with 27 checks passed and the mutant check open
as listed in ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  structure    7 of 7 items passed, 162 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  crossings    6 of 6 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 1002 s
   PASS  equiv        6 of 6 items passed, 1913 s
   PASS  electrical   13 of 13 items passed, 3232 s
   PASS  parasitics   3 of 3 items passed, 3236 s
   PASS  slack        42 of 42 items passed, 3245 s
   PASS  corners      11 of 11 items passed, 3245 s
   PASS  rtl          6 of 6 items passed, 3345 s
   PASS  bench        16 of 16 items passed, 3423 s
   PASS  coverage     3 of 3 items passed, 3525 s
   PASS  power        4 of 4 items passed, 4208 s
   PASS  macros       15 of 15 items passed, 4748 s
   PASS  exceptions   3 of 3 items passed, 5465 s
   PASS  constrained  19 of 19 items passed, 5466 s
   PASS  clocks       16 of 16 items passed, 5466 s
   PASS  sdc          21 of 21 items passed, 5468 s
   PASS  routing      5 of 5 items passed, 5473 s
   PASS  ir           2 of 2 items passed, 5488 s
   PASS  gatesim      24 of 24 items passed, 5581 s
   PASS  drc          3 of 3 items passed, 6420 s
   OPEN  mutants      1 of 2 items passed, 6677 s
   PASS  goals        4 of 4 items passed, 0 s

The RTL check passed for the first time on this RTL. It compares only with
``scan_en`` and ``test_mode`` low and leaves the 17 scan outputs out. The same
check had passed alone on commit 18a8f4f (the same layout) in 21 minutes, with a
peak of 21.9 GB.

Mutants
-------

The proofs finished this time. They showed two of the draw to change no output
(an enable of a sorting array's clock gate held at 1, and a decoder index bit that
is already 1 for its texel), and two new mutants replaced them. The recent order
caught one of the two: with the written-line flag of one wait-list entry wrong,
a quad waited until its tag came round. The check caught 25 of 30 (83.3%, against
85%) and 20 of 20 in control logic.

.. list-table:: Survivors
   :header-rows: 1

   * - Place
     - Change
     - Why no test separates it
   * - ``tag_lookup.sv`` set pointer
     - reset lost
     - every allocation in a set writes the pointer, and it is read only when every usable way is allocated
   * - ``wait_list.sv`` reads_buffer, buffer 19
     - entry 48 counted for buffer 18
     - a buffer that one quad still wants may be taken back, and the quad replays from the line store
   * - ``wait_list.sv`` reads_buffer, buffer 19
     - entry 30's term inverted
     - as above, and buffer 19 is kept while no quad wants it
   * - ``wait_list.sv`` reads_buffer
     - entry 55 never counted for one buffer
     - as above; only a wait list 56 deep reaches the entry
   * - ``wait_list.sv`` store_pick
     - entry 26 ignores the round-robin pointer
     - changes which ready quad replays first from the line store

Each quad still returns once, with the right texels and within every bound that
the specification states, and the specification leaves the return order free.

Own checks
----------

``make checks test-checks`` on the same database: manufacturing 0 wires on
reserved tracks, 0 clock trunk segments below M5 and 0 abutted padded cells; SLVT
5.03% of cells; starting utilization 52.03%; scan shift through all 17 chains of
the placed netlist (3,108 shifts); no unknown control output in 200 cycles after
reset. Every bad-input case failed as it must.

The timing, area, power and IR figures equal those of the release run, since the
layout is the same: setup +60.2 ps (``func``, SS), hold +4.3 ps (FF), shift setup
+274.0 ps, IR drop 1.00% (6.99 mV), power 103.0 mW.
