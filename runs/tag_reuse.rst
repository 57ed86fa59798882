Quad tag given twice behind sparse misses
=========================================

The bench run ``test=starvation`` gained a step with a wait list behind hits
whose popped quads leave a free slot only every 40 to 120 pops (commit 0f67e83).
A slow burst of 16 new blocks of four quads fills the wait list, then 8,256
quads of resident hits follow with 100 misses among them. On the frozen RTL the
run failed:

.. code-block:: text

   BENCH FAIL: quad 13030 takes tag 742 while quad 8934 with that tag is outstanding

at ``gpu_clk`` cycle 16,509 (``+verilator+seed+1``). Quad 8934 came from the
burst. A copy of the scoreboard that allowed the reuse showed the wait list about
58 deep until the traffic stopped, each miss waiting 4,550 to 4,700 cycles, and 21
quads still inside when their tags were given again.

Cause
-----

Each miss leaves one free slot and joins the wait list in the same slot, so the
list does not shrink while such traffic lasts. The free slot resets the hold age,
so the 128-cycle hold never fires, and a quad waits about as many slots as the
list is deep, here 58 x 80 cycles. Quad tags count accepted quads modulo 4,096,
and the interface's claim that two quads inside never share a tag rested on the
number of quads inside (at most about 200), not on how long one of them stays.

Fixes
-----

The first fix (commit 656033b) adds the tag age hold: a waiting or retried quad
whose tag is two or more eighths of the tag space behind the next tag holds the
drain like a starving waiter. It brought the longest wait of the step to 1,113
cycles, with every order at the bound still at 1,000 quads per 1,000 cycles.

A review of that fix, with only the requirements and the changed sections,
showed that the old test is taken modulo eight eighths and stops 3,585 to 4,096
quads after acceptance, and that uniqueness then depended on the L1 answering
within about 1,000 cycles. The second fix (commit 2c95cbc) counts the quads
inside for each eighth in intake and stops the quad port three tags short of an
eighth whose tags from the previous round are still inside. Uniqueness then
holds however long a fill takes, and the hold keeps the stall away in every order
that the bench runs. The bench's slow L1 run (commit e768a31) keeps one fill for
7,500 cycles behind full-rate hits: the port stopped with tag 509 given, three
short of the slow quad's eighth at 512, for 2,527 cycles, and a copy of the RTL
without the stall gave the tag again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - With both fixes
   * - Sparse-slot step
     - fails, tag 742 given twice at cycle 16,509
     - passes, longest wait 1,103 cycles
   * - Same with ``texel_ready`` low one cycle in four
     - not run
     - passes, longest wait 1,578 cycles
   * - Fill kept 7,500 cycles behind full-rate hits
     - not run
     - passes, port stopped 2,527 cycles
   * - Workload, clustered, unequal, gaps, recent orders
     - 1,000 each
     - 1,000 each
   * - Hit latency
     - 6 cycles
     - 6 cycles
   * - Synthesized cells
     - 108,313
     - 109,681

Layout
------

Synthesis estimated the clock missed by 145 ps, on paths of the lookup and the
wait list that the change does not touch (the frozen netlist's estimate was
+1 ps). Placement and routing went through without a change to the scripts, with
17 tracks of overflow left after global routing and no routing violation.

The ECO stage then read the parasitics that the sign-off run of commit 8941bcd
had left in the build folder, which describe the old layout. It reported

.. code-block:: text

   eco before: slow setup -562.9 ps (total -179318.2), hold -23.0 ps (total -369.6)
   eco after: slow setup -272.8 ps (total -34030.6), hold 25.7 ps (total 0.0)

after resizing or adding 5,537 cells against wires that no longer existed. The
stage now reads sign-off's parasitics only when they are newer than the routed
database (commit 4dead1c). With its own extraction it reported

.. code-block:: text

   eco before: slow setup 41.9 ps (total 0.0), hold 24.8 ps (total 0.0)
   eco before: fast setup 231.5 ps (total 0.0), hold 6.5 ps (total 0.0)
   eco: nothing fails, the routed database is passed on unchanged

A partial sign-off run of the timing groups, stopped once the reports of the
``func`` mode were written, read +39.0 ps of setup at SS (on the new per-eighth
counters, which the texel port handshake feeds) and +6.3 ps of hold at FF. The
project's own checks passed on the routed block: no wire on a reserved track, no
clock trunk segment below M5, no abutted padded cell, SLVT 3.32%, starting
utilization 52.43%, and the scan shift simulation through all chains.
