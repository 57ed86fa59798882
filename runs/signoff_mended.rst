Sign-off of the mended layout
=============================

The full sign-off command ran on the layout of the flow of commit 1a0b0b0 (RTL of
commit ab35876, ``SORT_ENTRIES`` = 32), with the feed points of commit 2769c74. It
ended in SIGNOFF FAIL with 23 checks passed. The verdict lines:

.. code-block:: text

   N/A    frozen       the configuration freezes nothing
   PASS   lock         2 of 2 items passed, 0 s
   N/A    rebuilt      no [[rebuilt]] view is listed
   N/A    antenna      the kit has no antenna rules
   PASS   placement    4 of 4 items passed, 76 s
   PASS   design       14 of 14 items passed, 88 s
   PASS   size         2 of 2 items passed, 100 s
   PASS   structure    7 of 7 items passed, 114 s
   PASS   grid         7 of 7 items passed, 116 s
   PASS   crossings    6 of 6 items passed, 341 s
   PASS   lvs          7 of 7 items passed, 530 s
   PASS   bench        16 of 16 items passed, 923 s
   PASS   equiv        6 of 6 items passed, 931 s
   PASS   coverage     3 of 3 items passed, 1341 s
   PASS   rtl          6 of 6 items passed, 1345 s
   PASS   parasitics   3 of 3 items passed, 1448 s
   PASS   electrical   13 of 13 items passed, 1448 s
   FAIL   slack        41 of 42 items passed, 1453 s
   PASS   corners      11 of 11 items passed, 1453 s
   PASS   macros       15 of 15 items passed, 1691 s
   PASS   routing      5 of 5 items passed, 1815 s
   PASS   power        4 of 4 items passed, 2084 s
   PASS   gatesim      24 of 24 items passed, 2508 s
   FAIL   ir           0 of 2 items passed, 2742 s
   PASS   drc          3 of 3 items passed, 2843 s
   PASS   exceptions   3 of 3 items passed, 2904 s
   PASS   constrained  19 of 19 items passed, 2904 s
   FAIL   clocks       14 of 16 items passed, 2905 s
   PASS   sdc          21 of 21 items passed, 2906 s
   OPEN   mutants      1 of 2 items passed, 3022 s
   N/A    levels       no macro is a hardened block with a gds and no netlist
   OPEN   goals        1 of 2 items passed, 0 s
   N/A    faults       no [[fault]] is listed for this run
   ERROR  record       0 of 1 items passed, 0 s

The failing items:

.. code-block:: text

   fail setup/func/SS: -0.00207 ns (at least 0), l1_rsp_valid to
        u_line_fill.response_block[20]$_DFFE_PP_/D; 2 of 32716 endpoints miss
   fail slew/func/TT: 88.182 ps (at most 60), u_line_fill.line_data[3][431]$_DFFE_PP_/CLK;
        128 of 15948 pins over
   fail drop/VDD: 10.608 % (at most 3), 74.3 mV at u_tag_lookup.g_tag[2].u_tag.u_macro
   fail drop/VSS: 9.4836 % (at most 3), 66.4 mV at u_tag_lookup.g_tag[1].u_tag.u_macro
   fail all: 83.333 % (at least 85), 25 of 30 caught
   fail bench_quads_per_kcycle: 887 (at least 1000)
   error run: runs/signoff.csv has no row for texture_cache

Figures of the run: setup slack -2.07 ps at SS, hold slack +7.6 ps at FF, power
83.8 mW on the workload at TT, die 35,031 um2, cell area 12,206 um2, wire length
611,530 um, 65,913 synthesized cells.

Causes and fixes
----------------

The two setup misses are input paths from ``l1_rsp_valid``, which carry six hold
buffers behind the port buffer because the input's minimum delay is 0 from the mean
clock arrival. The router's timer read +28.0 ps on sign-off's own parasitics, so the
scripted ECO stage now repairs setup to a 35 ps margin (commit ebb6743). On this
database it changed 260 cells and rerouted 517 nets with no routing violation.

The clock pin slew at TT exceeds the kit's 60 ps on 128 flip-flops of leaf nets that
carry about 40 sinks each. The tree's leaf clusters are to be made smaller.

The drop is at the tag and payload macros, whose M4 supply pins are reached by one
or two M5 straps each, and the average cell drop (19.4 mV, 2.8%) shows a grid about
four times too resistive. The grid is being redesigned.

The gate-level simulation of every run, equivalence, the RTL comparison, DRC, LVS,
routing, crossings, constraints and electrical checks passed.
