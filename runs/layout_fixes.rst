Layout fixes
============

The flow of commit 1a0b0b0 answers four findings of the first full pass on the same
netlist. The design was rebuilt from the floorplan in three passes of the clock tree
to the views.

Clock trunk below M5
   The trunk nets (clock pin to the last branching buffer) had M4 jogs beside
   buffers that sat under or next to M5 power straps, and M2 wires from the clock
   gates to their branch roots. After the tree, the 504 trunk cells are moved to
   sites at least 0.5 um from an M5 strap and then fixed, and the router keeps the
   trunk nets on M5 to M7. The manufacturability check went from 40 segments to 0.

Flip-flop threshold voltage
   The scan swap wrote LVT scan flip-flops, but timing-driven global placement
   turned 14,948 of them into RVT while recovering area. The RVT and SLVT
   flip-flops are now excluded in every stage. Hold repair after the tree then
   needed 2,351 buffers against 760.

Port buffers
   Every switching port gets a buffer placed beside its pin after scan stitching
   (826 buffers), and the stage stops if one is missing.

LEF abstract
   M6 and M7 had been obstructed over the whole block. The abstract now obstructs
   only the three free tracks of each four and leaves the reserved tracks open, and
   a read-back check finds no reserved track covered.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Mended
   * - Placed cells
     - 72,000 (about)
     - 77,579
   * - Setup at SS after routing
     - met (sign-off)
     - +26.5 ps (router's timer)
   * - Hold at FF after routing
     - met (sign-off)
     - +8.1 ps (router's timer)
   * - Routing violations
     - 0
     - 0
   * - Trunk segments below M5
     - 40
     - 0
   * - LVT flip-flops
     - about 1,000 of 15,944
     - 15,944 of 15,944
   * - Unbuffered switching ports
     - 79
     - 0

The picture's full-width row of diamonds at mid-height is the viewer's marker of
the M7 supply pins, which span the core's height.
