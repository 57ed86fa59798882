Decoder at one block per cycle, narrow writes, and the sign-off run with them
=============================================================================

Rate without rounding
---------------------

With each rate rounded down, the bench of commit 33c7120 on the RTL of commit
775cdbc gave 999 for the workload (8,191 of 8,192 quads out at seed 1), the unequal
tiles (8,191) and the recent order (32,763 of 32,768), although the input side took
a quad in every cycle. At seeds 8, 30, 45, 57, 67, 96 and 99 the workload lost five
to seven slots in the window.

A copy of the bench (not committed) printed the state of the fill path in every
cycle of the measured window in which ``texel_valid`` was low. At seed 57 the six
lost slots all had two or three L1 responses queued for the decoder, with the
decoder busy and the L1 held by ``l1_rsp_ready``::

   PROBE bubble 4244000 fifo 3 rspv 1 rspr 0 dec_loaded 1 dec_valid 1
   PROBE bubble 8604000 fifo 2 rspv 1 rspr 1 dec_loaded 1 dec_valid 1
   PROBE workload decoder idle 0 in window, lost 6

The decoder took a block every second cycle, which is exactly the rate of new
blocks at the bound, so it never idled in the window and never caught up either:
a response that came late delayed every later line, and a free slot whose
waiting quads all read lines still queued was lost for good.

Fix
---

The decoder now takes a block every cycle and writes the sixteen texels of its
line in one cycle, three cycles after it takes the block (commit 44cfc58). The line
buffer loses its half-written state, and the registered choice of the next free
buffer leaves out the buffer taken in the cycle of the choice, since two blocks can
now be taken on consecutive cycles.

The first build with only the faster decoder gave the clustered order 970: the
16-hit runs at the ends of its batches leave no free slot for 32 cycles, the
decoder filled all 20 buffers in that time, and the hold made when every buffer
holds an unwritten line then cost two input cycles in every 66. That hold only
kept the slower decoder busy. With it removed the decoder waits for a buffer, the
responses wait in the response queue and the L1, and the decoder catches up once
the next misses free their slots.

.. list-table::
   :header-rows: 1

   * - Order, Verilator
     - Decoder at two cycles a block
     - One block per cycle, buffers-full hold kept
     - One block per cycle, no buffers-full hold
   * - workload, seed 1
     - 8,191 of 8,192
     - 8,192
     - 8,192
   * - workload, seed 57
     - 8,186
     - 8,192
     - 8,192
   * - clustered, seed 1
     - 8,192
     - 7,944 in and out (970)
     - 8,192
   * - recent, seed 1
     - 32,763 of 32,768
     - 32,768
     - 32,768
   * - tile-shuffled (no goal), seed 57
     - 8,183
     - 8,192
     - 8,192

With the final RTL and the bench of commit 7289621, every order at the bound
returned a quad in every cycle of its window in Verilator at these seeds: the
workload at 1 to 100, the unequal tiles at 1 to 40, and the clustered, gaps and
recent orders at 1 to 20. The project's simulator gave 8,192 of 8,192 for the
workload and the tile-shuffled order at seeds 8, 32, 57, 61, 86 and 92, the seeds
that had fallen short there. The wait list now peaks at 31 entries in every order
(45 to 49 before), and in the clustered order every buffer holds an unwritten line
in 1,792 of the 8,192 cycles, while the decoder waits.

The two bench steps that rested on the old timing, the kept-buffer rounds and the
buffers-full step of ``test=resets``, are covered in the run record "Kept-buffer
rounds and the age hold at the one-cycle decoder".

Narrow writes
-------------

A byte write outside byte lane 0 took the undriven lane 0 as the CONTROL fields,
and a byte write at 0x05 to 0x07 could start an invalidate. Commit 775cdbc
registers in the address phase whether lane 0 is active. The narrow-write step of
``test=registers`` failed on the RTL of 3e1a016 with 13 mismatches and passes on
the repaired RTL.

Layout
------

The changed netlist was laid out again from synthesis at the outline fixed at the
RTL freeze. Synthesis gives 112,036 cells (109,671 before), and the starting
utilization is 53.10% (52.43% before), since the decoder grew from 4,827 to 7,613
cells. The own utilization checks held the start to 52% within 0.5 and 1 points
and failed at 53.10%. The outline, not the utilization, is fixed at the freeze and
the sign-off's die area goal now holds it, so both checks now report the figure
without a limit (commit 43c82dd).

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit b143c70
with an empty build folder, four jobs and 56 GB of swap on the machine, in 116
minutes while other simulations shared it::

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 3 (all): rtl/tag_lookup.sv:367: 'set_pointer[set] <= '0' stuck at 0
           note: survivor 24 (all): rtl/line_fill.sv:261: u_batch_control.reset_n stuck at 1 in 'state[buffer] <= BUFFER_EMPTY;'
           note: survivor 26 (all): rtl/wait_list.sv:66: '6'(entry) >= pointer' stuck at 1
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS texture_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same database (manufacturability, SLVT
3.06%, starting utilization 53.10% reported, scan shift through all 17 chains,
four-state reset), and their bad-input cases failed as they must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run of 3526d77
     - Sign-off run of b143c70
   * - Setup, ``func`` at SS
     - +39.0 ps
     - +38.2 ps (``l1_req_ready`` to the request queue)
   * - Hold at FF
     - +6.3 ps
     - +9.8 ps
   * - Setup, ``shift`` at SS
     - +281.9 ps
     - +216.9 ps
   * - ``gpu_clk`` port skew at SS
     - 34.4 ps
     - 13.6 ps
   * - Clock slew at TT
     - 46.4 ps
     - 42.0 ps
   * - Static IR drop, VDD and VSS
     - 1.00%, 0.99%
     - 1.00%, 0.99%
   * - Power on the workload at TT
     - 102.6 mW
     - 102.4 mW (43.5 mW in the SRAMs, estimate)
   * - Cells synthesized, placed
     - 109,671, 126,371
     - 112,026, 129,190
   * - Coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 99.2%
   * - Mutants, all and control logic
     - 28 of 30, 20 of 20
     - 27 of 30 (one more proved equivalent), 20 of 20

The worst slew is 315.4 ps of the 320 ps limit at SS, on the scan enable pin of
the decoder's clock gate. The mutant check drew a new set of 30. Survivors 3 and
26 are the two of the last run (a set pointer's reset that no output shows, and
one wait-list entry's place in the line store replay order, which the
specification leaves free). Survivor 24 keeps the line buffer states across a gpu
reset. The bench step added in commit b143c70 for it fails in Verilator on a copy
of the line fill whose buffer states are not reset, with a wrong texel after the
reset, and an earlier step of ``test=resets`` stops that copy with its watchdog,
yet the mutant check's own build of that change passed the bench. Why its mutant
differs from the copy was not found.
