# Fluela-TXC texture cache

A tile-binned ETC2 texture cache with decoded-texel replay, one per shader core of
a mobile GPU, on ASAP7 at 1.0 GHz. Each batch of quad requests is sorted by block
hash in a systolic array, looked up in a 4-way cache of 256 decoded lines, and
missing ETC2 RGB8 blocks are fetched from the L1 texture memory, decoded at eight
texels per cycle and replayed as sixteen 32-bit texels per quad to the filter
partition. Control is a 32-bit AHB-Lite port on the fabric clock.

<img src="doc/images/routed.png" alt="routed block" width="560">

**Not signed off.** The release run of commit 9acb06c (`make signoff` from a
clean checkout, recorded as [Release run](runs/release.rst) in the run records) ended in SIGNOFF
OPEN with 27 checks passed. The one open item is the workload throughput, listed
in `signoff/pending`. Every figure below comes from that run.

## Targets and results

| Target | Specification | Measured | Status |
|---|---|---|---|
| `gpu_clk` setup, `func` at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | +51.6 ps | met |
| `fabric_clk` (asynchronous) and scan shift | 400 MHz, 100 MHz | shift setup +222.7 ps at SS | met |
| Hold at FF, both modes | 8 ps uncertainty | +9.2 ps | met |
| Port budgets and port skew, `gpu_clk` | quad 450 ps, texels 400 ps, L1 550 ps, AHB 1.0 ns | all ports timed; skew 22.0 ps of 50 ps | met |
| Clock slew at TT | 60 ps | 42.8 ps | met |
| Throughput on the workload | 1,000 quads per 1,000 cycles | 887 | **open** |
| Hit latency after the sort-buffer read | at most 7 cycles | 6 cycles | met |
| SLVT share of cells | at most 28% | 1.37% | met (own check) |
| Outline at RTL freeze | 1.5:1 at 52% starting utilization | 229.230 x 152.820 um, 35,030.9 um2; 51.91% | met (own check) |
| Placed cells | about 48,000 planned | 75,904 placed, 65,712 logic cells by the sign-off | planned figure exceeded, within the sign-off bar |
| Static IR drop per rail | at most 3% | 1.01% VDD, 0.94% VSS | met |
| Keep-out, pin edges, macro orientation, routing layers M1 to M7 | as specified | as specified | met (own check, sign-off routing) |
| Wires on reserved tracks, clock trunk below M5, abutted padded cells | 0, 0, 0 | 0, 0, 0 | met (own check) |
| DRC and LVS | clean | 0 violations, 0 opens, 0 shorts | met |
| Coverage, lines and branches | at least 90% | 100%, 98.9% | met |
| Mutants caught, all and control logic | 85%, 70% | 86.7%, 100% | met |
| Power on the workload at TT | none | 83.9 mW, 43.7 mW of it in the SRAMs (estimate) | figure only |

## Closed and open

Closed in the release run: timing in both modes at SS and FF, the clock tree and
port skew, electrical limits, IR drop, DRC, LVS, routing, crossings, equivalence
of the routed netlist with the RTL, gate-level simulation of the synthesized and
routed netlists, the bench, coverage, mutants and the constraints. The project's
own checks passed on the same database: the manufacturability check, the SLVT
share, utilization, a scan shift simulation through all 17 chains of the routed
netlist, a four-state reset simulation in which no control output stays unknown,
and the LEF abstract against the keep-out and the reserved tracks. The design has
one level, so there is no flat-timing script.

Open: the workload throughput (887 of 1,000 quads per 1,000 cycles; the clustered
order gives 725). At exactly one new block per two quads the decoder, the line
store write port and the replay slots all run at full load, so any lost slot
rounds the figure below 1,000. The run records give the attempts and the figures.

The RTL is frozen (the RTL freeze section of the specification) with
`SORT_ENTRIES` = 32, and the die of 35,030.9 um2 is fixed in the floorplan script.
Every later RTL change needs a reason from a report, a review or a failing test.

The SRAM timing views are typical only and the SRAM power is the specification's
estimate, so the figures that involve the macros are estimates. The trunk layer
range relies on a router command for single nets that is named in the tool make
include; the Clock tree and power grid document says what a router without it
would need.

CI (`.ci/run`, which calls `make ci`) passed with an empty HOME on clean clones of
commit 9acb06c, the last commit that changed what it runs (22 minutes), and of
commit bc4a1a2 (18 minutes). Later commits change documents only.

## Building and testing

The project needs the installed `signoff` command, the ASAP7 kit and OpenROAD flow
in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed
with their versions in [tools/README.rst](tools/README.rst). Python packages are in
`requirements.txt`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, the bench, mutants and coverage through the sign-off command, placement with its checks, the floorplan and scan check, the equivalence proof of the placed netlist, and the early sign-off run |
| `make` | every stage to GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | every stage, the full sign-off run and the project's own checks; a release run adds `SIGNOFF_FLAGS=--record` |
| `make checks` | the project's own checks on the routed block, and `make test-checks` their bad-input cases |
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
