# Fluela-TXC texture cache

A tile-binned ETC2 texture cache with decoded-texel replay, one per shader core of
a mobile GPU, on ASAP7 at 1.0 GHz. Each batch of quad requests is sorted by block
hash in a systolic array, looked up in a 4-way cache of 256 decoded lines, and
missing ETC2 RGB8 blocks are fetched from the L1 texture memory, decoded at eight
texels per cycle and replayed as sixteen 32-bit texels per quad to the filter
partition. Control is a 32-bit AHB-Lite port on the fabric clock.

<img src="doc/images/floorplan.png" alt="placed block with macros, keep-out and regions" width="640">

**Signed off.** The sign-off run of commit 3526d77 (`make signoff` from a clean
clone, recorded as [Kept-buffer rounds and the sign-off run with them](runs/signoff_kept_buffer.rst)
in the run records) ended in SIGNOFF PASS, with every check of the sign-off
command passed in both modes (`func` and `shift`), the mutant check at 28 of 30
mutants (93.3%) and 20 of 20 in control logic, and nothing pending. The project's
own checks passed on the same database. The throughput goals are met on every
order at the bound as the bench draws it, but not at every seed of the same
orders (open, below; not a check of the sign-off). The layout figures equal those
of the sign-off runs of commits fe55412, 8053cfc, d9ee917, 32840ee, e768a31 and
4f8e449, since the committed files rebuilt the same routed block.

## Targets and results

Figures from the sign-off run of commit 3526d77, on the block routed from the RTL
of commit 2c95cbc, which added the tag stall and the tag age hold after the RTL
freeze ([Quad tag given twice behind sparse misses](runs/tag_reuse.rst)).

| Target | Specification | Measured | Status |
|---|---|---|---|
| `gpu_clk` setup, `func` at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | +39.0 ps | met |
| `fabric_clk` (asynchronous) and scan shift | 400 MHz, 100 MHz | shift setup +281.9 ps at SS | met |
| Hold at FF, both modes | 8 ps uncertainty | +6.3 ps | met |
| Port budgets and port skew, `gpu_clk` | quad 450 ps, texels 400 ps, L1 550 ps, AHB 1.0 ns | all ports timed; skew 34.4 ps of 50 ps | met |
| Clock slew at TT | 60 ps | 46.4 ps | met |
| Throughput, one quad per cycle at one new block per two quads | 1,000 quads per 1,000 cycles on the workload, clustered order, unequal tiles | 1,000, 1,000, 1,000 (gaps and recent orders 1,000; tile-shuffled order, over the bound, 999) | met at the bench's seed; **open** at 7 of 100 other seeds of the workload (999) |
| Hit latency after the sort-buffer read | at most 7 cycles | 6 cycles | met |
| SLVT share of cells | at most 28% | 3.32% | met (own check) |
| Outline at RTL freeze | 1.5:1 at 52% starting utilization | 267.705 x 178.470 um, 47,777.3 um2; 52.03% at the freeze, 52.43% with the tag rules | met (own check) |
| Placed cells | about 48,000 estimated; 109,681 synthesized with the tag rules | 126,371 placed, 109,059 logic cells by the sign-off | the count with the tag rules is the corrected planned size |
| Static IR drop per rail | at most 3% | 1.00% VDD, 0.99% VSS | met |
| Keep-out, pin edges, macro orientation, routing layers M1 to M7 | as specified | as specified | met (own check, sign-off routing) |
| Wires on reserved tracks, clock trunk below M5, abutted padded cells | 0, 0, 0 | 0, 0, 0 | met (own check) |
| DRC and LVS | clean | 0 violations, 0 opens, 0 shorts | met |
| Coverage, lines and branches | at least 90% | 99.8%, 98.7% | met |
| Mutants caught, all and control logic | 85%, 70% | 93.3%, 100% | met |
| Power on the workload at TT | none | 102.6 mW, 43.5 mW of it in the SRAMs (estimate) | figure only |

## Closed and open

Closed in the sign-off run: timing in both modes at SS, TT and FF, the clock tree
and port skew, electrical limits, DRC, LVS, routing, crossings, equivalence of the
routed netlist with the synthesized netlist and with the RTL, gate-level
simulation of the synthesized and routed netlists, the bench with its rate goals
at the bench's seeds, the register timing of the interface and the time for which
INVALIDATE can read 1 after a `gpu_clk` reset,
coverage, the mutant check, power, IR drop and the constraints. The project's own checks passed on
the same database: the manufacturability check, the SLVT share, utilization, a
scan shift simulation through all 17 chains of the placed netlist and a
four-state reset simulation in which no control output stays unknown, and their
bad-input cases failed as they must. The design has one level, so there is no
flat-timing script. The protocol models (`make model`) gave their expected
result in all 12 runs on commit 3c14daa, three of them with the RTL's rules for
drain holds and retries (the Protocol models document).

Open: the throughput goal at other seeds. The bench draws each order from seed 1.
Drawn from seeds 1 to 100, the workload gives 999 at seven of them in Verilator
(five in the project's simulator), and the unequal tiles, which repeat the
workload's counts, at two of 40 (one), because at
those seeds the wait list is still deepening in the measured window (the
specification's Throughput section and the design review's R-22). With
`+windows=N`, which the bench gained in commit 71ea2a8, the workload run measures
the windows after the specified one. In windows 2 to 4 of the 100 runs every seed
returned 8,188 or more quads per 8,192 cycles (1,000) in both simulators, and in
1,000 later windows in each of six runs (8.2 million cycles) every window returned 8,190
or more. All six ran on to 10,000 later windows (82 million cycles), with no
window below 8,190 and the quads inside one or two higher over the last 9,000
([Later windows of the workload at other seeds](runs/workload_windows.rst)).
The block therefore loses its slots in the warm-up and keeps one quad per cycle
after it, but the specified measure counts the warm-up at those seeds. The RTL,
the measure and the seed were not changed.

The mutant check caught 28 of the 30 mutants drawn over all modules and 20 of 20
in control logic. Three survivors of the earlier runs, which change the flag that
says whether waiting quads still read a line buffer, are caught by the
kept-buffer rounds of `test=directed` (commits 1c31ff8 and 32ae4d1). Building
them showed that the specification's rule for the order of replays from line
buffers named no time of choice, and the specification now states the RTL's
(the design review's R-23). The two survivors are a reset that no output shows
and the pointer test of one wait-list entry in the line store replay order,
which the specification leaves free (the design review's Known weaknesses).

The RTL check and the mutant proofs need much memory: the RTL check's reader held
up to 25 GB, and the mutant check converts the design twice side by side, at up
to 28 GB each, before its proofs. On a 48 GB machine shared with other checks
they were killed or ran out of time in earlier runs. The machine of the sign-off
run had 56 GB of swap added, of which up to 29 GB were seen in use, and the
configuration gives the tools six times their time-outs (`patience`). Where the proofs do not finish, two mutants that change no output
stay in the draw and the check reports 26 of 30 (24 of 30 before the kept-buffer
rounds).

The RTL is frozen (the RTL freeze section of the specification) with
`SORT_ENTRIES` = 32, 20 line buffers and 64 wait entries, and the die of
47,777.3 um2 is fixed in the floorplan script. The freeze moved once, because the
first frozen sizes missed the throughput goals. After it, a bench run of hits with
sparse misses behind a burst found a quad still inside when its 12-bit tag was
given to a new quad, so the RTL gained a per-eighth count of quads inside that
stops the quad port short of a tag still in use, and a hold that drains old quads
first (the Cache protocol section of the specification). The outline was kept.
Every later RTL change needs a reason from a report, a review or a failing test.

The SRAM timing views are typical only and the SRAM power is the specification's
estimate, so the figures that involve the macros are estimates. The trunk layer
range relies on a router command for single nets that is named in the tool make
include; the Clock tree and power grid document says what a router without it
would need.

CI (`.ci/run`, which calls `make ci`) passed with an empty HOME on a clean clone of
commit ac36655, which changed only the design review and run records after the
signed-off commit 3526d77, on a machine with 56 GB of swap, in 13 minutes 32
seconds, with the mutant check at 28 of 30 over all modules (93.3%) and 20 of 20
in control logic. The later commits change only this README. Before the
kept-buffer rounds it passed on commit ee7a50c in 14 minutes 30 seconds and on
commit 41867ff in 14 minutes 3 seconds, with the mutant check at 25 of 30. On commit c55f63e, before
the bench's later windows dropped their request logs, it passed in 18 minutes 4
seconds while two runs of the simulator shared the machine. It passed on a clean
clone of commit d9ee917, which added the INVALIDATE step to the bench, in 14 minutes 53
seconds, with the mutant check at 25 of 30 over all modules and 20 of 20 in
control logic, and on commit ac85c4b, which changed only documents and run records
after it, in 13 minutes 57 seconds with the same counts. It passed on commit
010731c, which added the register timing steps,
in 14 minutes 46 seconds, and on commit 53384f8 in 14 minutes 7 seconds, with the
same counts. Earlier clones of commits
3c14daa and c36a177 took 13 minutes 42 and 37 seconds. On commit db93561 it took 17 minutes 30 seconds on the same
machine while other runs shared it, and 25 minutes 30 seconds on commit 029f209 on
an earlier machine. The mutant check repeats the bench for every mutant after
converting the design twice, and is the longest part. The function checks run
beside the placement chain, which ends in the early sign-off run, one timing
session. The machine had swap, so the mutant proofs finished. On a 48 GB machine
without swap one of the two conversions was killed for memory in earlier runs,
and the check then reports 24 of 30; how long the other then takes was not
measured with the present time-outs.

## Building and testing

The project needs the installed `signoff` command, the ASAP7 kit and OpenROAD flow
in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed
with their versions in [tools/README.rst](tools/README.rst). Python packages are in
`requirements.txt`.

| Command | Result |
|---|---|
| `make ci` | the test command: the bench, mutants and coverage through the sign-off command, and beside them the model tests, placement with its checks, the floorplan and scan check, the equivalence proof of the placed netlist and the early sign-off run |
| `make` | every stage to GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | every stage, the full sign-off run and the project's own checks; a release run adds `SIGNOFF_FLAGS=--record` (about two hours with four jobs, and up to 25 GB for one check) |
| `make units` | a synthesis run that keeps module boundaries, for the cell count of each unit |
| `make checks` | the project's own checks on the routed block, and `make test-checks` their bad-input cases |
| `make bench-run BENCH_ARGS="+test=workload +seed=57 +windows=4"` | one bench run in the simulator with plusargs of its own, which fails unless the run ends in BENCH PASS (this one fails its rate check, R-22) |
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
