Power grid and clock leaves
===========================

The sign-off of the mended layout failed on static IR drop (10.6% on VDD, 9.5% on
VSS, against 3%) and on clock slew at TT (88 ps on 128 clock pins, against 60). Both
were answered in the layout flow, with the RTL of commit ab35876 unchanged, and
judged by partial sign-off runs on the routed block before the release run. Both
partial runs routed on eight threads, as commit 7fe4c04 pins it, so the first of
them is the flow of commit 1f69f48 with that setting.

Power grid
----------

Each feed point sat on the middle wire of a three-wire M7 strap that met only
the middle M6 wire, by one cut at each M6 strap, so its current ran up to 10 um
along one minimum-width wire and then down single V5 cuts. Each tag macro was
crossed by one M5 strap of each net, 4.8 um from its pin centres.

The grid of commit 1f69f48 stacks every M7 strap straight down to an M5 strap at
each row of feed points, puts VDD and VSS M5 pairs every 5.12 um (10.8 um before),
and gives the tag and payload macros M5 straps every 1.024 um per net, each joined
to every M4 pin that it crosses. The Power grid section of the Floorplan document
derives the sizes and the estimate.

.. code-block:: text

   before  fail drop/VDD: 10.608 % (at most 3), 74.3 mV at u_tag_lookup.g_tag[2].u_tag.u_macro
   before  fail drop/VSS: 9.4836 % (at most 3), 66.4 mV at u_tag_lookup.g_tag[1].u_tag.u_macro
   after   pass drop/VDD: 1.0087 % (at most 3), 7.06 mV at u_tag_lookup.g_tag[3].u_tag.u_macro
   after   pass drop/VSS: 0.94443 % (at most 3), 6.61 mV at u_tag_lookup.g_tag[3].u_tag.u_macro

The denser M5 left routing clean (0 violations after detailed routing) and cost no
setup slack.

Clock leaves
------------

Every cell with a pin on a clock trunk net, the leaf buffers included, moves after
the tree to a site clear of the M5 straps, the macros and the keep-out. The flops
in the pin channels between the line store macros had their leaf buffers inside
the channel, where no such site exists, and a search of twelve rows up and down
sent them up to 73 um sideways, to the west of the payload macros. Those leaves
carried 22 to 24 flip-flops each over 75 um of wire.

The search in ``flow/cts.tcl`` of commit e4ee9e6 reaches 200 rows and so finds
the channel's mouth, and the tree's leaves are bounded to 30 sinks within 30 um.
The farthest flip-flop from its leaf buffer went from 79 um to 47 um.

.. list-table:: Partial sign-off runs (slack, electrical, clocks) on the routed block
   :header-rows: 1

   * - Figure
     - Twelve-row search
     - 200-row search
   * - Clock slew at TT
     - 59.9 ps
     - 42.8 ps
   * - Clock skew at SS
     - 91 ps
     - 41 ps
   * - Port skew at SS, ``gpu_clk``
     - 34.2 ps
     - 22.0 ps
   * - Setup slack, ``func`` at SS
     - +42.8 ps
     - +51.6 ps
   * - Hold slack, FF
     - +10.1 ps
     - +9.2 ps

The twelve-row search passed the slew limit by 0.1 ps on this grid, where it had
failed by 28 ps on the old one, so the fix was kept for its margin.

Not checked
-----------

The partial runs did not rerun the bench, equivalence, DRC or LVS. The release
run below did.
