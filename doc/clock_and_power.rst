Clock tree and power grid
=========================

Clock tree
----------

``gpu_clk`` enters on M5 at the middle of the south edge and drives one balanced
tree of LVT buffers: a BUFx24 at the root and BUFx4, BUFx8 and BUFx12 below it.
``fabric_clk`` enters on the west edge with the AHB-Lite port and gets a two-level
tree of the same cells. Both trees are built by ``flow/cts.tcl`` with a skew bound
of 40 ps. A leaf drives at most 30 sinks within 30 um and aims at 37.5 ps of slew
at the registers, well inside the kit's 60 ps at TT. The port-skew window for ASAP7 is 5% of the period or 30 ps from the
mean arrival of the port registers. A spread of 40 ps that is centred on the mean
keeps every port register within 20 ps of it, inside the tighter of the two.

The three clock gates (one on each sorting array and one in the decoder) are
nodes of the tree. Each gate is driven from an upper level, and the registers
behind it hang on a branch of their own that is balanced against the rest. A gate
therefore sees the clock about 135 ps before the last register, and
``report_clock_skew`` counts that clock gating check as skew (180 ps at SS).
The register-to-register skew is the figure in the table below.

The nets from the clock pin to the last branching buffer are routed on M5 to M7,
as the manufacturability rules require. The flow gives them that layer range in
the router, while the leaf nets use M2 to M7. The upper half of the tree also gets
the router's non-default rule of double spacing.

Every cell with a pin on a trunk net (the tree buffers, the SRAM clock buffers and
the clock gates, 504 cells) must take its via stack straight up to M5, because the
manufacturability check counts any trunk wire on M1 to M4 that lies more than
0.25 um from a pin. Three placements prevented that: a cell under or beside an M5
strap, a cell in a line store pin channel or at the keep-out, where M4 is full, and
two trunk cells side by side, whose inputs the router joined on M2. After the tree
and the SRAM clock buffers are built, each trunk cell therefore moves to the nearest
legal site whose edges stand at least 0.5 um from every M5 strap, 3.5 um from every
macro and from the keep-out, and 1.5 um from any other trunk cell within one row.
The cells are then fixed and kept from the repairs that follow. The search for
that site reaches 200 rows up and down, because the flops in the pin channels
between line store macros have their leaf buffer in the channel, and its nearest
free site is at the channel's mouth, up to 40 um away. A search of twelve rows had
sent such buffers 73 um sideways, and their leaves reached 59.9 ps of slew. In this
build 318 of 613 trunk cells moved, and no flip-flop stands more than 47 um from
its leaf buffer. In the routing stages each trunk net
also gets the router's own layer range of M5 to M7, which pin access alone may
leave. The router command for it is named in the make include of the layout tools,
so a router without such a command skips this step.

The platform estimates clock wires at 51 ohm/um, but the trunk runs on M5 to M7
(19 ohm/um and less) and the leaves are short. The clock stages therefore
estimate clock wires with M5 values.

``scan_en`` reaches 17,032 scan flip-flops and three clock gates through a
buffer tree. It is held by case analysis in ``func``, so the clock tree stage
repairs it explicitly as a case-analysis port.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin loads 25 fF. The tree builder would put the ten macros on a
tree of their own and clock them well ahead of the registers, so their clock pins
are disconnected before the tree is built. Afterwards each macro gets a BUFx12 of
its own near its clock pin, fed two levels above the nearest leaf buffer. The
macros then clocked 17 to 48 ps ahead of the registers at SS in the release run of
commit 9acb06c. This eases the 50 ps
input hold that the macros need at every corner and gives the 512-bit read path
more time. Hung directly on a leaf, the macros clocked about 100 ps after the
registers, and fed one level above the leaves the hold buffers doubled.

Results
~~~~~~~

The figures come from the sign-off run on the routed block, with parasitics
extracted by the sign-off's own rules (the sign-off run of commit b143c70 in the
run records, Decoder at one block per cycle, narrow writes, and the sign-off run
with them), and the tree sizes from the clock tree stage of the same run. The SRAM arrivals and hold slacks rest on the macros' typical view, so
they are estimates.

.. list-table:: ``gpu_clk`` at the port registers (4,940)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival
     - 297 ps
     - 225 ps
     - 183 ps
   * - Port skew, largest distance from the mean
     - 13.6 ps
     - 9.9 ps
     - 8.8 ps

.. list-table:: Sign-off figures of both trees
   :header-rows: 1

   * - Figure
     - Value
   * - Register skew, ``gpu_clk``
     - 32.8 ps
   * - Largest clock slew at a register, TT
     - 42.0 ps (limit 60 ps)
   * - Worst setup slack, ``func`` at SS
     - +38.2 ps
   * - Worst hold slack, FF
     - +9.8 ps
   * - ``fabric_clk`` port skew at SS
     - 0.4 ps

.. list-table:: Tree size
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Skew at the tree stage
   * - ``gpu_clk``
     - 25,150
     - 1,119
     - 11.9 ps
   * - ``fabric_clk``
     - 132
     - 11
     - 0.6 ps

Latencies include the 5% derate (late at SS, early at FF). Timing repair after the
tree aims at 10 ps of setup margin and 10 ps of hold margin at both corners. The
hold margin covers the change from estimated to extracted parasitics and the
4 to 6 ps by which hold inside a block reads worse in flat timing at the top.

Power grid
----------

The grid is built by ``flow/pdn.tcl``, and its sizes, estimate and measured drop
stand in the Power grid section of the Floorplan document. Rails on M1 and M2 follow
every row. M5 carries vertical straps in VDD and VSS pairs, and denser straps over
the tag and payload macros. M6 and M7 carry straps of three minimum-width wires on
the free tracks between two reserved ones. The M7 straps are the block's supply
pins, where the GPU top's M8 lands, and the M6 straps and pieces tie them to M5 at
every row of the top's feed points. The SRAMs have their supply pins on M4, and
every M5 strap that crosses a pin connects to it.

The grid generator builds the rails, the regular M5 straps and their via stacks.
The flow draws the rest, and the build has 1,696 V4 vias from the dense M5 straps
to the SRAM pins, 21,718 V5 cuts and 17,552 V6 cuts.

Open items
----------

The trunk check reaches zero only with both measures. With the cells moved but
without the router's layer range, 30 segments were left on five nets: M2 wires of
1.6 um from each clock gate output to the root buffer of its branch, and M4 runs of
up to 4.6 um between leaf buffers over the first sorting array. A router without a
layer range for single nets will need another way to hold those nets to M5 to M7.
