# Fluela-TXC texture cache

A tile-binned ETC2 texture cache with decoded-texel replay, one per shader core of
a mobile GPU, on ASAP7 at 1.0 GHz. Each batch of quad requests is sorted by block
hash in a systolic array, looked up in a 4-way cache of 256 decoded lines, and
missing ETC2 RGB8 blocks are fetched from the L1 texture memory, decoded at one
block of sixteen texels per cycle and replayed as sixteen 32-bit texels per quad to
the filter partition. Control is a 32-bit AHB-Lite port on the fabric clock.

<img src="doc/images/floorplan.png" alt="placed block with macros, keep-out and regions" width="640">

**Signed off.** The sign-off run of commit b143c70 (`make signoff` from a clean
clone, recorded as [Decoder at one block per cycle, narrow writes, and the sign-off run with them](runs/one_block_per_cycle.rst)
in the run records) ended in SIGNOFF PASS. Every check of the sign-off command passed in both modes (`func` and `shift`), with the mutant check at 27 of 30 mutants (90%) and 20 of 20 in control logic, and nothing is pending. The project's own checks passed on the same database.
The block was laid out again from synthesis for the RTL changes since the last
sign-off (the decoder at one block per cycle without the buffers-full hold, and
register writes by byte lane), at the outline fixed at the RTL freeze.

## Targets and results

Figures from the sign-off run of commit b143c70.

| Target | Specification | Measured | Status |
|---|---|---|---|
| `gpu_clk` setup, `func` at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | +38.2 ps | met |
| `fabric_clk` (asynchronous) and scan shift | 400 MHz, 100 MHz | shift setup +216.9 ps at SS | met |
| Hold at FF, both modes | 8 ps uncertainty | +9.8 ps | met |
| Port budgets and port skew, `gpu_clk` | quad 450 ps, texels 400 ps, L1 550 ps, AHB 1.0 ns | all ports timed; skew 13.6 ps of 50 ps | met |
| Clock slew at TT | 60 ps | 42.0 ps | met |
| Throughput, one quad per cycle at one new block per two quads | 1,000 quads per 1,000 cycles (a quad in and out in every cycle) on the workload, clustered order, unequal tiles | 1,000, 1,000, 1,000 at the bench's seed (gaps and recent orders 1,000; tile-shuffled order, over the bound, 1,000) | met |
| Hit latency after the sort-buffer read | at most 7 cycles | 6 cycles | met |
| SLVT share of cells | at most 28% | 3.06% | met (own check) |
| Outline at RTL freeze | 1.5:1 at 52% starting utilization, fixed at the freeze | 267.705 x 178.470 um, 47,777.3 um2; 52.03% at the freeze, 53.10% with the RTL changes since | met (die area goal of the sign-off) |
| Placed cells | about 48,000 estimated; 112,036 synthesized | 129,190 placed, 111,624 logic cells by the sign-off | the synthesized count is the corrected planned size |
| Static IR drop per rail | at most 3% | 1.00% VDD, 0.99% VSS | met |
| Keep-out, pin edges, macro orientation, routing layers M1 to M7 | as specified | as specified | met (own check, sign-off routing) |
| Wires on reserved tracks, clock trunk below M5, abutted padded cells | 0, 0, 0 | 0, 0, 0 | met (own check) |
| DRC and LVS | clean | 0 violations, 0 opens, 0 shorts | met |
| Coverage, lines and branches | at least 90% | 99.8%, 99.2% | met |
| Mutants caught, all and control logic | 85%, 70% | 90.0%, 100% | met |
| Power on the workload at TT | none | 102.4 mW, 43.5 mW of it in the SRAMs (estimate) | figure only |

## Closed and open

Closed in the sign-off run: timing in both modes at SS, TT and FF, the clock tree
and port skew, electrical limits, DRC, LVS, routing, crossings, equivalence of the
routed netlist with the synthesized netlist and with the RTL, gate-level
simulation of the synthesized and routed netlists, the bench with its rate goals,
the register timing of the interface, coverage, the mutant check, power, IR drop,
the die area of the outline fixed at the RTL freeze and the constraints. The
project's own checks passed on the same database: the manufacturability check,
the SLVT share, a scan shift simulation through all 17 chains of the placed
netlist and a four-state reset simulation in which no control output stays
unknown, and their bad-input cases failed as they must. The starting utilization
is reported (53.10%) without a limit, because the outline, sized for 52% at the
RTL freeze, is fixed since and held by the sign-off's die area goal. The design
has one level, so there is no flat-timing script.

Each throughput rate is rounded down, so 1,000 means a quad accepted and a texel
transfer in every cycle of the 8,192-cycle window. Every order at the bound meets
it at the bench's seed. Drawn from other seeds in Verilator, the workload (seeds 1
to 100), the unequal tiles (1 to 40) and the clustered, gaps and recent orders (1
to 20) returned a quad in every cycle of the window, and so did the workload at six
seeds in the project's simulator (the specification's Throughput section). This
rests on the decoder, which now takes a block every cycle: at two cycles a block
it ran at exactly the rate of new blocks, and late L1 answers cost slots for good
(the design review's R-22).

The protocol models (`make model`) gave their expected result in all 12 runs with
the present decoder and hold rules (the Protocol models document);
`pipeline_holds_hits` took 285 s of its 300 s limit.

The mutant check caught 27 of the 30 mutants drawn over all modules and 20 of 20
in control logic. The survivors are a reset that no output shows, the pointer
test of one wait-list entry in the line store replay order, which the
specification leaves free, and the reset of the line buffer states, which a copy
of the RTL fails in the bench but the check's own mutant passed (the design
review's Known weaknesses).

The RTL check and the mutant proofs need much memory: the mutant check converts
the design twice side by side, at up to 19 GB each, before its proofs. The machine
of the sign-off run had 56 GB of swap added, and the configuration gives the tools
six times their time-outs (`patience`).

The RTL is frozen (the RTL freeze section of the specification) with
`SORT_ENTRIES` = 32, 20 line buffers and 64 wait entries, and the die of
47,777.3 um2 is fixed in the floorplan script and in the locked limits. It has
changed three times since at that outline, each for a failing test or a review
finding. No ECO script or patch is kept: every change was laid out again from
synthesis.

The SRAM timing views are typical only and the SRAM power is the specification's
estimate, so the figures that involve the macros are estimates. The trunk layer
range relies on a router command for single nets that is named in the tool make
include; the Clock tree and power grid document says what a router without it
would need.

CI (`.ci/run`, which calls `make ci`) passed with an empty HOME on a clean clone
of commit 5a477e1, which changed only documents and run records after the
signed-off commit b143c70, on a machine with 56 GB of swap, in 15 minutes 5
seconds, with the mutant check at 27 of 30 over all modules (90%) and 20 of 20 in
control logic. The later commits change only the pictures and this README.

## Building and testing

The project needs the installed `signoff` command, the ASAP7 kit and OpenROAD flow
in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed
with their versions in [tools/README.rst](tools/README.rst). Python packages are in
`requirements.txt`.

| Command | Result |
|---|---|
| `make ci` | the test command: the bench, mutants and coverage through the sign-off command, and beside them the model tests, placement with its checks, the floorplan and scan check, the equivalence proof of the placed netlist and the early sign-off run |
| `make` | every stage to GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | every stage, the full sign-off run and the project's own checks; a release run adds `SIGNOFF_FLAGS=--record` (about two hours with four jobs on a shared machine, and up to 38 GB for the mutant check) |
| `make units` | a synthesis run that keeps module boundaries, for the cell count of each unit |
| `make checks` | the project's own checks on the routed block, and `make test-checks` their bad-input cases |
| `make bench-run BENCH_ARGS="+test=workload +seed=57 +windows=4"` | one bench run in the simulator with plusargs of its own, which fails unless the run ends in BENCH PASS |
| `make model` | the Murphi models of the cache protocol (needs the Debian package rumur; not run in CI) |

The test command is `make ci`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with clocking, throughput and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of requests that meet
- [doc/floorplan.rst](doc/floorplan.rst) and [doc/clock_and_power.rst](doc/clock_and_power.rst): the physical plan
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [runs/](runs/): the run table and the records of deciding runs
