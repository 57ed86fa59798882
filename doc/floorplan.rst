Floorplan
=========

The block is one flat level on ASAP7 with ten SRAM macros. The floorplan is
derived from the synthesized netlist by the scripts in ``flow/``, which find the
macros and ports by query, so the same scripts serve every netlist. The figures
below are those of the frozen netlist (108,313 cells, 24,926 registers), from the
floorplan and placement stages of the release run. The outline is fixed at RTL
freeze.

Outline
-------

The die is a 1.5:1 rectangle, wider than tall, sized so that standard cells and
macros fill 52% of the core when placement starts. The cell area counts each
functional flip-flop at the area of its scan twin, because the scan cells are
swapped in after the floorplan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, scan twins counted
     - 17,828.1 um2
   * - Macros (4 x 16.72 x 84, 4 x 14.63 x 6, 2 x 8.36 x 33.6)
     - 6,530.8 um2
   * - Core target, (17,828.1 + 6,530.8) / 0.52
     - 46,844 um2
   * - Core margin, four rows
     - 1.08 um
   * - Die
     - 267.705 x 178.470 um
   * - Core
     - 265.518 x 176.310 um, 653 rows of 4,917 sites
   * - Starting utilization
     - 52.03% at the freeze, 53.10% with the RTL changes made after it

With the margin m and the core target A, the die height is
H = (5m + sqrt(m^2 + 6A)) / 3, the root of (1.5H - 2m)(H - 2m) = A, rounded to
whole rows, and the width is 1.5H. The margin keeps the core origin on the site
and row grid. Signal routing uses M2 to M7. M1 carries only cell pins and rails,
and M8 and M9 belong to the GPU top.

Keep-out
--------

The sensor keep-out is a square of 6% of the die, sqrt(0.06 x 267.705 x 178.470)
= 53.54 um on a side, centred at 65% of the width and 35% of the height
(174.01, 62.46). Its edges are rounded to the site and row grid, which gives the box
x 147.258 to 200.772 and y 35.640 to 89.370 (6.02% of the die). It holds a hard
placement blockage and routing obstructions on M1 to M4. Rows stop 1.08 um short of
it on every side, as they do at the macros, because the rails and via stacks of a
row against its edge would lie within spacing of the obstructions.

Regions
-------

The regions follow the data flow. Quads enter on the west, so intake, the
sorting arrays and the payload macros sit in A. The line store row is placed in B,
as close to the keep-out as its 84 um height allows, with the lookup and its tag
macros above it in C. The decoder takes blocks from the L1 pins on the north edge
and writes the line buffers, which feed the line store's write port in B's pin
channels and the replay select in E beside the texel pins. The wait list and the
L1 request queue sit in D under the L1 pins. The 20 line buffers (7,680 of the
block's flip-flops) are not given a region of their own. The placer puts them
where their three users meet, in the south of A, around the tag macros in C, at
the west end of D and in the strip under the keep-out, through which the replay
reads run east to E.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Contents
     - Cell fill of its rows
   * - A
     - x 1.08 to 65.45, full height
     - intake, both sorting arrays, payload macros, decoder, line buffers
     - 51.1%
   * - B
     - x 65.45 to 147.26, y 1.08 to 86.16
     - line store macros, line store write and read registers in the pin channels
     - 59.0%
   * - C
     - x 65.45 to 147.26, above B
     - lookup, tag macros, line buffers
     - 55.0%
   * - D
     - x 147.26 to 266.60, above the keep-out
     - wait list, L1 request queue, line buffers
     - 51.8%
   * - E
     - x 200.77 to 266.60, up to the keep-out's top
     - texel select, output queue
     - 52.3%

The region boxes guide the macro placement only. No cell is fenced, because a fence
closes its area to every other cell in the placer. The placement stage reports the
fill of each region's rows, and the strip south of the keep-out is filled to
55.6%. The placed picture (``build/layout/floorplan.png``, in the README) draws the
regions, the macros, the keep-out and the registers of each unit.

Macros
------

Macro origins lie on the site grid across and on a 2.16 um grid up. The 2.16 um step
is a multiple of both the row height (0.27 um) and the M4 track pitch (0.048 um), so
the macro pins, which are all on M4 at one edge, land on tracks. Only R0 and MY are
used, because a flip in y would move the pins off the tracks. Each macro has a halo
of 1.08 um in which no rows are left. All macros are FIXED.

.. list-table::
   :header-rows: 1

   * - Macros
     - Lower left (um)
     - Orientation
     - Pins face
   * - Line store 0 to 3
     - (65.448, 2.160), (88.168, 2.160), (104.888, 2.160), (127.608, 2.160)
     - MY, R0, MY, R0
     - the two 6 um channels
   * - Payload (``u_high``, ``u_low``)
     - (54.918, 54.000), (54.918, 90.720)
     - R0
     - west, toward the sorting arrays
   * - Tags 0 to 3
     - x 97.524, y 88.560 to 114.480 in steps of 8.64
     - R0
     - west, toward the hash from region A

The line store row is 4 x 16.72 + 2 x 6 = 78.88 um long. It ends 2.9 um west of the
keep-out, and the rounding to sites leaves 2.93 um. Macro 0 is mirrored so that its
pins face macro 1 across the first channel, and macros 2 and 3 repeat the pair. The
payload macros stand at the east side of region A, 2.17 um west of the line store.
The tag column is centred on the line store row, 2.4 um above it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``quad_*``, ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - west
     - M4
     - each interface grouped, positions chosen by the pin placer
   * - ``texel_*``
     - east
     - M4
     - grouped, below 1/4 of the keep-out's side above its top edge
   * - ``l1_req_*``, ``l1_rsp_*``
     - north
     - M5
     - grouped, east of the keep-out's west edge, over region D
   * - ``gpu_clk``
     - south
     - M5
     - middle of the edge
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 15
     - south
     - M5
     - at (k + 0.5) / 16 of the core width, 1 um apart
   * - ``scan_in[16]``, ``scan_out[16]``
     - south
     - M5
     - 1 um and 2 um east of the core's west edge
   * - ``gpu_rst_n``, ``scan_en``, ``test_mode``
     - south
     - M5
     - chosen by the pin placer

Pins keep 1.08 um from the die corners.

Power grid
----------

The GPU top feeds the block from its M8 straps, which cross the block's M7 straps
in rows every 20 um (y = 10, 30 and so on up to 170 um). Static IR drop is judged
with ideal supplies on the middle wire of every M7 strap in each of these rows. The
grid therefore takes the current straight down to M5 at each row, and M5 carries it
at most 10 um up or down to the rails and the SRAM pins.

Every fourth M6 and M7 track is reserved for the GPU top. With a 0.064 um track
pitch, the three free tracks between two reserved ones (a set, every 0.256 um)
take only minimum-width (0.032 um) wires, so each M6 and M7 strap is a group of
three such wires on one set. The sets are found from the obstructions that the
manufacturability rules place on the reserved tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch per net (um)
     - Count (VDD, VSS)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
     - every row edge
   * - M5
     - straps under the middle wire of an M7 strap, VDD and VSS 0.512 um apart
     - 0.216
     - 5.12
     - one under every M7 strap over the cells
   * - M5
     - dense straps over the tag and payload macros
     - 0.216
     - 1.024
     - 16, 16
   * - M6
     - full straps of 3 wires, one pair near each feed row and one halfway between
       rows
     - 0.032
     - 10
     - 17, 17
   * - M6
     - pieces of 3 wires, 0.4 um long, on the two sets nearest each feed row, one
       above every M5 strap that lies under an M7 strap
     - 0.032
     - as M7
     - 2 sets per row
   * - M7
     - straps of 3 wires, the supply pins
     - 0.032
     - 5.12 over the cells, 1.024 over the tag and payload macros
     - 70, 70

At each feed row the M7 strap, the two M6 pieces and the M5 strap below form one
stack, and the full M6 straps spread current sideways between stacks. The M2 rails
join M5 through via stacks at every crossing. The VDD and VSS straps on M5 go in
pairs, because the clock trunk cells keep 0.5 um from every strap and a BUFx24
must still fit between two pairs.

Cuts on neighbouring minimum-width wires would stand 32 nm apart, under the 33 nm
V5 and 45 nm V6 spacing. So two crossing M6 and M7 straps join by the four cuts that
touch the middle wires, where the diagonal gap is 45.3 nm, and the fed middle M7
wire lands on both outer M6 wires. An M5 strap joins the outer wires of an M6 piece
with cuts on its centre line and 0.078 um either side, and the outer wires of a
full M6 strap 0.078 um either side, with one cut on the middle wire. The narrow M5
wires that the grid generator leaves beside the keep-out take only centre cuts. The
grid generator neither makes V5 cuts to minimum-width M6 nor keeps two wires of one
net on neighbouring tracks, so the flow draws M6, M7, the dense M5 straps and their
cuts itself.

SRAMs
~~~~~

The sign-off analysis puts each macro's current at the centres of its M4 supply
pins. At the typical corner a tag macro (14.63 x 6 um) draws 4.0 mA and a payload
macro (8.36 x 33.6 um) 8.0 mA, 14 and 8 times the cells' current per area. These
macros therefore get dense M5 straps every 1.024 um per net, each joined to every
M4 pin that it crosses by a two-cut V4, and the M7 straps above them are four times
as dense as over the cells, which puts 14 VDD and 15 VSS feed points in every row
across the tag column. The dense straps stop 0.6 um inside the macro edge to leave
room for pin access, and run 1.62 um past the top and bottom, so that the straps of
the four stacked tag macros and of the two payload macros join into one column
each. A line store macro draws 4.2 mA over 16.72 x 84 um, about the cells' density,
and takes only the regular straps.

Estimate
~~~~~~~~

The estimate uses the sign-off's typical corner, 82.5 mW at 0.7 V (118 mA per rail,
3.37 uA/um2 on average), and the kit's resistances: M5 2.14 ohm/um at 0.216 um,
minimum-width M6 and M7 11.9 and 12.5 ohm/um, 11.8 ohm per V5 cut, 8.2 ohm per V6
cut and 5.9 ohm per two-cut V4. A feed stack has up to 0.13 um of M7, four V6 cuts
and twelve V5 cuts, about 4 ohm. The worst SRAM is tag macro 3, the top of the
column, whose current runs 7.5 um on average down the dense straps to the row at
y = 110 um. That row also carries macro 2 and half of macro 1, about 9.5 mA over
14 feed points.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells at mean density (mV)
     - Tag macro 3 (mV)
     - Payload macro (mV)
   * - Feed stack, M7 to M5
     - 1.4 (0.35 mA a point)
     - 2.7 (0.68 mA a point)
     - 2.0 (0.5 mA a point)
   * - V5 cuts of the row
     - included above
     - 1.0
     - 0.5
   * - M5, with M7 between rows, over at most 10 um
     - 1.6
     - 4.9
     - 4.3
   * - V4 and M4 at the pin centres
     - none
     - 1.8
     - 0.6
   * - Rails and via stacks
     - 0.2
     - none
     - none
   * - Sum, each rail
     - 3.2 (0.5%)
     - 10.4 (1.5%)
     - 7.4 (1.1%)

The estimate is conservative, because it leaves out the current that the M7 straps
and the full M6 straps carry between rows and the help that the stacks beside the
tag column give.

Measured
~~~~~~~~

The sign-off's static drop check ran on the routed block in the sign-off run of
commit b143c70, at the typical corner (102.4 mW at 0.7 V), fed at the points that
``scripts/power_sources.py`` writes from the routed DEF, 630 for each rail. The
limit is 3% (21 mV). The worst and average drops below are from that run. The
rows for the worst standard cell and the macro pins are from the earlier block of
commit 10bcbe1 (rerun of commit 18a8f4f), whose worst and average drops were the
same to within 0.01 mV.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Worst drop, at tag macro 3
     - 6.99 mV (1.00%)
     - 6.93 mV (0.99%)
   * - Average drop reported by the analysis
     - 1.33 mV
     - 1.33 mV
   * - Worst standard cell
     - 4.3 mV
     - 4.3 mV
   * - Payload macros, worst pin
     - 4.0 mV
     - 4.2 mV
   * - Line store macros, worst pin
     - 2.5 mV
     - 2.4 mV

The grid of the first full pass had M5 straps every 10.8 um, M6 groups every
10.24 um and M6 to M7 cuts at the corners and centre of each crossing. It measured
10.6% (74.2 mV) on VDD and 9.5% (66.5 mV) on VSS. The feed point on the middle M7
wire met only the middle M6 wire, by one cut at each M6 group, so its current ran
up to 10 um along a single minimum-width wire and then down single V5 cuts. Each
tag macro was crossed by one M5 strap of each net, 4.8 um from the centres of its
pins.

Scan
----

After the floorplan, every functional flip-flop (``DFFHQNx1``, ``x2``, ``x3`` of
any threshold) is replaced by the scan flip-flop of the same drive and threshold
(``SDFHx1``, ``x2``, ``x3``). The output stays QN, so the logic keeps its polarity.
SE goes to ``scan_en``, and SI waits for stitching. The four stages of
``u_gpu_reset_sync`` and ``u_fabric_reset_sync`` keep their asynchronous-reset cells
and stay off the chains. The current netlist has 15,944 scan flip-flops.

Flip-flops are LVT throughout. Synthesis maps them to LVT, and the RVT and SLVT
variants of ``SDFH`` and ``DFFASRHQN`` are barred in every later stage. Without
that bar, the area recovery of timing-driven global placement turned 14,948 of the
scan flip-flops into RVT cells.

After global placement, each scan flip-flop's clock is traced back through clock
gates and buffers to its clock port. The ``gpu_clk`` flip-flops are sorted by x
and cut into 16 stripes of equal even length (1,050 or 1,052 now), and the
``fabric_clk`` flip-flops form chain 16 (128 now). A chain runs north through the
west half of its stripe and back south through the east half, from ``scan_in[k]``
to ``scan_out[k]`` on the south edge. Since every stage inverts, each chain holds
an even number of flip-flops. A domain with an odd count gets one added scan
flip-flop at the end of its last chain, named ``scan_balance_<clock>``. It shares
the clock of its neighbour and takes the scan data on both D and SI. No chain ends
on a synchronizer's first stage. When the U order puts one last, it changes place
with the nearest earlier flip-flop. The tie on each ``scan_out`` is removed and the
port is driven by the last QN. The stitch writes ``build/layout/scan_chains.json``
with each chain's clock, ports and flip-flops in order.

Placement
---------

The manufacturability rules add routing obstructions on the reserved tracks, the
M5 to M7 range for clock trunks, and one site of padding on each side of every cell
with five or more signal pins. Their padding and clock layers hold for one session
only, so the power grid, global placement and detailed placement stages each read
them again. Global placement is timing-driven at a target density of the padded
cells' share of the rows plus 0.10 (0.63 now). Detailed placement follows a design
repair of slew, capacitance and fanout, which buffers ``scan_en`` and the new scan
nets.

Every switching port has a buffer of its own, placed next to its pin. The buffers
are inserted at the start of detailed placement, after scan stitching has given
``scan_in`` and ``scan_out`` their loads and drivers, and repairs keep them. The port
buffer command leaves out ports under case analysis, so ``scan_en`` and
``test_mode`` each get a ``BUFx4`` inserted by hand, which is kept from later
repairs. The clock ports feed the roots of their trees, constant outputs stay on
their tie cells, and the 36 unread AHB-Lite inputs have no load. The stage stops
with an error if any other port still drives or is driven by logic directly. The
current netlist has 826 port buffers.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF, the starting DEF, the chain
report and the flow scripts to the targets below and exits non-zero on any miss.
``scripts/test_check_floorplan.sh`` shows that it fails on the bad inputs in
``tests/cases/`` and passes on the placed design.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - Starting utilization
     - reported only, because the outline was sized for 52% at the RTL freeze
       and is fixed since (the sign-off's die area goal holds it)
   * - Outline
     - wider than tall, aspect 1.5 within 0.002
   * - Keep-out
     - one square of 6% of the die within 0.6 um on a side, centre within 0.3 um,
       obstructions on M1 to M4, no cell in it
   * - Pins
     - every signal port on its interface's edge, no pin above M7
   * - Macros
     - four line store, four tag and two payload macros, inside the die, no
       overlap, R0 or MY, line store pairs facing across 6 um, payload and tag
       pins facing west, line store at least 2.9 um west of the keep-out
   * - Scan
     - 16 ``gpu_clk`` and 1 ``fabric_clk`` chains of even length, each flip-flop
       on one chain and clocked from its chain's clock, the chain connected from
       ``scan_in`` to ``scan_out`` through buffers at most, no chain ending on a
       synchronizer's first stage, no scan flip-flop left off
   * - Layers
     - no supply wire above M7, no ``set_routing_layers`` in the flow above M7

Abstract
--------

The LEF abstract for the GPU top is written from the routed block. Below M6 it
keeps the obstructions that the abstract writer derives from the block's own
shapes, and it adds the keep-out box as an obstruction on each of M1 to M4. M6 and
M7 are written anew, because the writer closes both layers over the whole block.
Each run of three free tracks between two reserved tracks becomes one obstruction
across the block, whose edges stand one minimum spacing (0.032 um) from the metal of
the reserved tracks on either side. The reserved tracks themselves stay open. On M7
the runs that carry the supply pins are left to the pins.

The abstract is read back after it is written, together with the routed database
and the rules file, and the view stage fails unless every check below holds.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the current block
   * - No M6 or M7 obstruction within spacing of a reserved track
     - 0 of 597 (M6) and 0 of 895 (M7) reserved tracks touched
   * - Every free M6 and M7 track closed over the block, or a supply pin on it
     - 0 of 1,791 (M6) and 0 of 2,687 (M7) free tracks open
   * - Keep-out closed on M1, M2, M3 and M4
     - closed on all four

The abstract of the previous flow fails the same check with every reserved track
covered and the keep-out open on M2 to M4. ``make check-abstract
ABSTRACT_LEF=FILE`` runs the check on any abstract.

Running
-------

The stages run from the make include in ``tools/``, each reading the previous
database from ``build/layout/`` and writing its own database and DEF.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make floorplan``
     - floorplan, scan swap, taps, rules and power grid (``4_pdn``)
   * - ``make global_place``
     - timing-driven global placement (``5_global_place``)
   * - ``make place``
     - scan stitching, detailed placement, reports and the placed pictures
   * - ``make floorplan_check``
     - the floorplan and scan check on the placed design
   * - ``make floorplan_check_test``
     - the check on its bad inputs and on the placed design
