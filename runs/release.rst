Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 9acb06c
with an empty build folder: synthesis, every layout stage to GDS, the hand-off
views, the full sign-off command in ``func`` and ``shift``, and the project's own
checks with their bad-input tests. The ECO stage found nothing to repair, both on
the parasitics that it extracted itself and again on the sign-off's own, so the
signed-off database is the routed one. The routed DEF was byte for byte the same
as that of the partial run with the clock leaf fix (see Power grid and clock
leaves), since every stage runs on a pinned number of threads.

The command ended in SIGNOFF OPEN, with 27 checks passed and the workload
throughput as the only open item. The verdict lines:

.. code-block:: text

   N/A    frozen       the configuration freezes nothing
   PASS   lock         2 of 2 items passed, 0 s
   N/A    rebuilt      no [[rebuilt]] view is listed
   N/A    antenna      the kit has no antenna rules
   PASS   placement    4 of 4 items passed, 74 s
   PASS   size         2 of 2 items passed, 94 s
   PASS   structure    7 of 7 items passed, 107 s
   PASS   design       14 of 14 items passed, 109 s
   PASS   grid         7 of 7 items passed, 111 s
   PASS   crossings    6 of 6 items passed, 320 s
   PASS   lvs          7 of 7 items passed, 581 s
   PASS   parasitics   3 of 3 items passed, 724 s
   PASS   electrical   13 of 13 items passed, 726 s
   PASS   slack        42 of 42 items passed, 733 s
   PASS   corners      11 of 11 items passed, 735 s
   PASS   coverage     3 of 3 items passed, 786 s
   PASS   rtl          6 of 6 items passed, 875 s
   PASS   bench        16 of 16 items passed, 876 s
   PASS   equiv        6 of 6 items passed, 1220 s
   PASS   macros       15 of 15 items passed, 1466 s
   PASS   routing      5 of 5 items passed, 1568 s
   PASS   gatesim      24 of 24 items passed, 2046 s
   PASS   power        4 of 4 items passed, 2083 s
   PASS   drc          3 of 3 items passed, 2253 s
   PASS   exceptions   3 of 3 items passed, 2297 s
   PASS   constrained  19 of 19 items passed, 2300 s
   PASS   clocks       16 of 16 items passed, 2301 s
   PASS   sdc          21 of 21 items passed, 2303 s
   PASS   mutants      2 of 2 items passed, 2397 s
   PASS   ir           2 of 2 items passed, 2645 s
   N/A    levels       no macro is a hardened block with a gds and no netlist
   OPEN   goals        1 of 2 items passed, 0 s
   N/A    faults       no [[fault]] is listed for this run
   N/A    record       17 figures were written to runs/signoff.csv, not compared

Selected items:

.. code-block:: text

   pass setup/func/SS: 0.051642 ns (at least 0), l1_req_ready to
        u_l1_request_queue.l1_req_address[7]$_DFFE_PP_/D
   pass hold/func/FF: 0.009239 ns (at least 0), u_tag_lookup.replay_texel_index[61]$_DFF_P_/QN
        to u_texel_replay.stage4_texel_index[62]$_DFF_P_/SI
   pass setup/shift/SS: 0.22271 ns (at least 0)
   pass slew/func/TT: 42.783 ps (at most 60), u_line_fill.line_data[1][391]$_DFFE_PP_/CLK
   pass port_skew/func/SS/gpu_clk: 0.021971 ns (at most 0.05); 0 of 4837 port registers over
   pass drop/VDD: 1.0089 % (at most 3), 7.06 mV at u_tag_lookup.g_tag[3].u_tag.u_macro
   pass drop/VSS: 0.94443 % (at most 3), 6.61 mV at u_tag_lookup.g_tag[3].u_tag.u_macro
   pass total: 83.95 mW on the run test=workload, mode func, corner TT
   pass lines: 100 % (at least 90), 925 of 925 covered
   pass branches: 98.933 % (at least 90), 371 of 375 covered
   pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught
   pass rules: 0 violations
   pass opens: 0 of 77402 nets open
   pass cells: 65712 cells (at most 1.44e+05), buffers and ties aside; 96000 planned
   fail bench_quads_per_kcycle: 887 (at least 1000)
   pass bench_hit_latency_cycles: 6 (at most 7)

The project's own checks on the same database:

.. code-block:: text

   wires on reserved tracks: 0
   clock trunk segments below M5: 0
   abutted padded cells: 0
   check_manufacturing: PASS
   check_vt_share: PASS, SLVT 1.37% <= 28%
   check_utilization: PASS, starting utilization 51.91% within 52% +-1
   scan_shift_tb: PASS, 17 chains, 1988 shifts
   reset_x_tb: PASS, no unknown control output in 200 gpu_clk cycles after reset
   abstract: PASS

Every bad-input case of ``make test-checks`` failed for its stated reason.

Figures of the run: die 229.230 x 152.820 um (35,030.9 um2), 75,904 placed cells
and 12,126.7 um2 of cell area besides 6,530.8 um2 of macros, 613,573 um of wire,
power 83.9 mW at TT on the workload, of which 43.7 mW in the macros by the
macro power estimates of the specification.

Open
----

The workload reaches 887 quads per 1,000 cycles against the 1,000 that the
specification asks, and the clustered order 725. At exactly one new block per two
quads the decoder, the line store write port and the replay slots all run at full
load, so every lost slot rounds the figure below 1,000. This was missed at 64 sort
entries (878), at 32 (887), and in the cycle model with up to 16 line buffers and
64 wait entries (996). It stays in the pending list with this figure.

The SRAM timing and power rest on the macros' typical views and the macro power
estimates of the specification, so those parts of the slack, power and IR figures
are estimates.
