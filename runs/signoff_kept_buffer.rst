Kept-buffer rounds and the sign-off run with them
================================================

The sign-off run of commit fe55412 (Sign-off run with the later-window bench on a
rebuilt machine) left five of the 30 mutants of its draw alive, one more than its
bar allows. This record gives what was run to answer them, the bench rounds that
came of it (commits 1c31ff8 and 32ae4d1), the specification rule that those rounds
showed to be incomplete (commit 3526d77, design review R-23), and the sign-off run
of commit 3526d77.

Survivors at the ports
----------------------

The mutant design that the sign-off run of fe55412 built (its ``mutated.v``, in
which ``+signoff_mutant=N`` turns on mutant N) was built again with Verilator, with
the command line that the run logged, beside a copy of the bench whose scoreboard
also printed the cycle and tag of every quad at the texel port. The copy was not
committed. The twelve bench runs were repeated with no mutant and with each
survivor, with the run's seeds and start state, and the printed returns compared
line by line. The run's own build of that design, with the bench of fe55412, was
run the same way and all that it printed compared. Every run passed in every case, and every line that the runs print,
figures included, was the same, but the closing line of ``test=random`` with seed
1 (quads checked, cycles and L1 requests) with mutants 24 and 27.

.. list-table::
   :header-rows: 1

   * - Survivor (line of the RTL, change)
     - Runs whose returns changed
   * - 3: ``tag_lookup.sv:367``, reset of a set's round-robin pointer lost
     - none
   * - 23: ``wait_list.sv:241``, reader flag of buffer 19 for entry 48 compares with 18
     - none
   * - 24: ``wait_list.sv:66``, entry 26 ignores the pointer of the line store replay choice
     - ``test=random`` (seeds 1 and 2), ``test=starvation``, ``test=resets``
   * - 27: ``wait_list.sv:243``, reader flag of buffer 19 for entry 30 inverted
     - ``test=random`` (seeds 1 and 2), ``test=invalidate``, ``test=resets``, ``test=orders``, ``test=workload``
   * - 31: ``wait_list.sv:241``, reader flag of buffer 6 for entry 55 stuck at 0
     - ``test=resets``

Where returns changed, only their order and cycles did: in ``test=invalidate`` the
entry-30 mutant moved 40 quads by up to 352 cycles either way, and the longest
wait of the quads accepted after cycle 3,000 stayed at 479 cycles. In the random runs the feeder's draws
follow the timing, so the traffic itself differs after the first change.

Kept-buffer rounds
------------------

Three survivors change the flag that says whether waiting quads still read a line
buffer, and so which buffer a new block takes back. The specification states that
choice (Cache protocol: an empty buffer, else a written buffer that no waiting
quad reads, else the next written one in turn), but no port shows which buffer a
block took. What a port can show is a consequence: a quad whose buffer is taken
back replays from the line store, and such a quad yields to the quads that read
buffers for up to the line store wait of 32 cycles. The rounds (the comment above
``kept_buffer_round`` in the bench gives the schedule) build, from a gpu reset,
a state in which exactly one waiting quad reads a written line, two written
buffers have no reader, and two late blocks then take buffers. The quad that reads
the written line must be the next to return; had its buffer been taken, another
quad would return first.

The first version (commit 1c31ff8) used three free slots and failed on the
mutants at ``wait_list.sv:243`` and ``:241`` (buffer 19) of that draw. A variant
built to reach the third one (buffer 6, entry 55) failed on the RTL itself: the
second slot replayed the first quad of block 6 and wrote its line, and the choice
of the next replay, made in that same cycle, took block 7's first quad, whose line
was unwritten, and kept it for the third slot. The RTL chooses the next replay a
cycle ahead and counts a line written in the cycle of the choice only from the
next choice; the specification said only that quads of written lines go first.
With three slots the first version had passed through the design's replay
pointer, not through that rule. The specification now states the RTL's rule
(R-23), and the rounds (commit 32ae4d1) take four slots, so that the choice they
decide is made a slot after the line it favours was written. They run twice in
``test=directed``: 12 waiting quads of the kept-back block and 18 blocks of two
quads, after a wait of 10 cycles; and 34 waiting quads, every new block with one
quad, the second quads of blocks 6 and 7 sent as the first two slots' single
quads, after a wait of 33 cycles.

On the mutant design of the sign-off run of fe55412, rebuilt with the bench of
commit 32ae4d1, ``test=directed`` failed with mutants 23, 27 and 31 and passed
with none and with 3 and 24. On the RTL it passed in Verilator with
``+verilator+seed+`` 1, 2, 3 and 7 and ``+verilator+rand+reset+`` 0, 1 and 2, and
in the project's simulator (``make bench-run BENCH_ARGS="+test=directed"``), each
time printing::

   kept buffer round: returns from sets 1, 2, 3 and 2 at 168, 200, 232 and 264 cycles, late answers at 235 and 250
   kept buffer round: returns from sets 1, 7, 8 and 7 at 168, 200, 232 and 264 cycles, late answers at 235 and 250

A second copy of the bench, not committed, took the rounds' sizes and schedule
from plusargs and printed the buffer takes, line store writes and replays inside
the design, which is how the waits were found. With it the guards were seen to
fail: waits of 0, 4 to 9, 11 and 13 cycles in the first round and 31, 32, 34 and 35
in the second failed the guard on the second and third returns (12 cycles passed);
late answers at 200 and 215 cycles, and an L1 answering from cycle 20, failed the
same guard; the fourth single quad in the ninth batch, and the second late answer
at 300 cycles, failed the guard on the fourth return; and the first new block
answered 300 cycles late failed the guard on the first return, in both rounds.
The guard on fewer than four returns was not seen to fail.

The sign-off run
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 3526d77 with four jobs, in a
clean clone, on the machine of the run of fe55412 (56 GB of swap), with no earlier
build in its folder. The RTL, constraints and layout scripts are those of commit
e768a31, so synthesis and the layout to GDS and the hand-off views were rebuilt
from committed files to the same routed block, and every layout figure equals
that of the runs of fe55412 and e768a31. Two earlier starts, on commits 1c31ff8
and 32ae4d1, were stopped when the bench and the pending list changed. The whole
run took about 72 minutes, and the sign-off command ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  crossings    6 of 6 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  equiv        6 of 6 items passed, 1322 s
   PASS  bench        16 of 16 items passed, 1478 s
   PASS  coverage     3 of 3 items passed, 1613 s
   PASS  electrical   13 of 13 items passed, 1834 s
   PASS  parasitics   3 of 3 items passed, 1834 s
   PASS  slack        42 of 42 items passed, 1841 s
   PASS  corners      11 of 11 items passed, 1843 s
   PASS  rtl          6 of 6 items passed, 1917 s
   PASS  macros       15 of 15 items passed, 2112 s
   PASS  power        4 of 4 items passed, 2256 s
   PASS  exceptions   3 of 3 items passed, 2903 s
   PASS  constrained  19 of 19 items passed, 2903 s
   PASS  clocks       16 of 16 items passed, 2903 s
   PASS  sdc          21 of 21 items passed, 2904 s
   PASS  gatesim      24 of 24 items passed, 3107 s
   PASS  routing      5 of 5 items passed, 3185 s
   PASS  ir           2 of 2 items passed, 3360 s
   PASS  drc          3 of 3 items passed, 3527 s
   PASS  mutants      2 of 2 items passed, 3704 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS texture_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check drew the same mutants as the runs before it: of the 30 over all
modules (two more drawn were proved equivalent and replaced) the bench caught 28
and 2 survived (93.3%, against 85%), and it caught 20 of 20 in control logic. Mutants 23, 27 and 31 were caught by
``test=directed``. The survivors are the lost reset of a set's round-robin pointer
(``tag_lookup.sv:367``) and the pointer test of entry 26 in the line store replay
choice (``wait_list.sv:66``). The sign-off run wrote its 25 figures to
``runs/signoff.csv``, which did not change.

The project's own checks then passed on the same database, and their bad-input
cases failed as they must: the manufacturability check, the SLVT share (3.32%),
the starting utilization (52.43%), the scan shift simulation through all 17
chains and the four-state reset simulation.
