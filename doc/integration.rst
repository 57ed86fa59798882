Integration
===========

The texture cache is delivered as a hard block, `texture_cache`, placed once in
each of the ten shader cores. The application processor carries ten instances.
This section gives what the GPU top needs to place, connect, time and power it.
Port behaviour and registers are given in Interface, and the outline, pins and grid
in Floorplan.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make final``
     - the SRAM macros are black boxes with no layout
   * - LEF abstract
     - ``make views``
     - shows the sensor keep-out (obstructions on M1 to M4) and the reserved M6 and M7 tracks
   * - Liberty, SS and FF
     - ``make views``
     - each corner written in a session of its own, from constraints without driving cells
   * - Netlist, SPEF, SDC
     - ``make final``, ``make views``
     - the SDC is ``constraints/texture_cache.sdc``, read with ``SIGNOFF_MODE`` set to ``func`` or ``shift``

Every timing figure that rests on the SRAM macros uses the kit's typical-only
abstract of them, with a 10% derate, and is an estimate.

Placement
---------

The outline is a 1.5:1 rectangle, wider than tall. The quad request and AHB-Lite
ports are on the west edge, the texel output on the east edge, the L1 ports on the
north edge and ``gpu_clk``, ``gpu_rst_n``, ``scan_*`` and ``test_mode`` on the south
edge. The shader core's texture address stage should sit to the west and the
filter partition to the east. The L1 texture memory sits across the core, which
the 550 ps budgets of the L1 ports allow for.

The sensor keep-out, a square of 6% of the outline centred at 65% of the width and
35% of the height, has no cells and no routing on M1 to M4. The top may route over
it on M5 and above.

Routing and the reserved tracks
-------------------------------

The block routes on M1 to M7. Every fourth track of M6 and M7 is left free over the
whole block for the GPU top, and the LEF abstract obstructs the other three of each
four. M8 and M9 belong to the chip's power grid.

Power
-----

The block's supply pins are groups of three minimum-width wires on M7, vertical,
5.12 um apart for each net over the logic and 1.024 um apart over the tag and
payload macros. The top's M8 straps must cross them, with vias to
every group they cross. The block's grid estimate assumes that the M8 straps of each
net cross at least every 20 um, and the block is signed off for static IR drop with
its feed points where M8 would cross. The block's own limit is 3% of the supply,
measured from those points, so the drop of the top's grid down to M8 adds to it
and must fit what remains of the chip's budget. The sign-off run of commit b143c70
measured 1.00% on VDD and 0.99% on VSS inside the block. The SRAM power used at sign-off is
1.6 mW for each 256x128 macro, 0.9 mW for each 128x64 register file and 0.3 mW for
each 64x28 macro, which are estimates.

Clocks and resets
-----------------

``gpu_clk`` (1.0 GHz) and ``fabric_clk`` (400 MHz) are asynchronous to each other.
The block builds its own clock trees from the pins, so the top should balance its
``gpu_clk`` arrival at the pin against the insertion delay in the block's Liberty
view. Port budgets count from the mean clock arrival at the port registers, which
the sign-off run of commit b143c70 measured at 297 ps (SS), 225 ps (TT) and
183 ps (FF) for ``gpu_clk`` and 72, 54 and 43 ps for ``fabric_clk``.

Hold inside the block had 9.8 ps of slack at FF after the 8 ps uncertainty in the
same run. A top that times the block flat, with its own clock tree in front of
the pins, can read hold inside the block a few picoseconds worse than the block
alone, so the top should check hold into the block's registers at FF in a flat
run, and not only against the Liberty view, whose arcs hide the internal paths.

``gpu_rst_n`` and ``fabric_rst_n`` may be asserted asynchronously. Each is released
inside the block through a two-stage synchronizer. The L1 must drop the block's
outstanding requests when ``gpu_rst_n`` is asserted.

Test
----

``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16 chains of the ``gpu_clk``
domain, and ``scan_in[16]`` and ``scan_out[16]`` the chain of the ``fabric_clk``
domain. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The chain
lengths are in the chain report that the layout flow writes.
