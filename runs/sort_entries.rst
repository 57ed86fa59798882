Sorting array size
==================

The specification plans 64 entries per sorting array and accepts 32 to 64, and the
size is chosen at the first synthesis to come nearest the planned 48,000 placed
cells. Synthesis of the full design at the slow corner (``make synth`` with
``SORT_ENTRIES`` set, RTL of commit 930c08f) gave:

.. list-table::
   :header-rows: 1

   * - ``SORT_ENTRIES``
     - Cells
     - Registers
     - Cell area (um2)
     - Slack by layout estimate (ps)
   * - 64
     - 71,156
     - 17,036
     - 17,294.8
     - +4
   * - 48
     - 68,328
     - 16,492
     - 16,812.3
     - +5
   * - 32
     - 65,923
     - 15,948
     - 16,419.9
     - +2

Every size stays well above the plan, because the eight-place output queue
(4,192 flip-flops), the 32-entry wait list and the four line buffers dominate the
register count, not the sorting arrays. 32 entries come nearest, so the design
uses ``SORT_ENTRIES`` = 32, and a 64-quad tile spans two batches. Placement of the
64-entry netlist had added about 6,400 cells (77,507 placed), so about 72,000
placed cells are expected at 32, against the limit of 96,000.

With 32 entries the bench passed every functional check. The workload rate was 887
quads per 1,000 cycles against 878 at 64, and the clustered order 739 against 704.
The bench's latency measurement, which assumed one batch of up to 48 quads, had to
be reduced to batches that fit one array.
