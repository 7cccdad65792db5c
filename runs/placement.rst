Slice and top placement
=======================

Slice (commit c26e593)
----------------------

The slice floorplan derives its width from the synthesized area so that the
start, counting flops at the size of their scan twins, taps and macros, is
62%. The sixteen macros stand as four sub-table tiles of mirrored pairs with
19 um logic channels, over a 15.7 um band that holds the input FIFO, the
return queues and the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 71.50 x 150.12 um
   * - Utilization
     - 62.0% at the start, 63.4% placed
   * - Placed cells
     - 17,434 (2,172 taps and end caps)
   * - SLVT
     - 6.6% of cells
   * - WNS / TNS at SS
     - +14.2 / 0 ps
   * - ``insert_enable`` slack, sub-tables 0 to 3
     - 399.8, 436.4, 341.0, 356.3 ps

The worst path starts at ``ret_ready[1]`` (450 ps port budget) and runs
through about 390 ps of return-queue logic.

Top (commit a445a1c)
--------------------

The die came out at 334.0 x 358.6 um. The plan's 384 x 350 um assumed 84 um
slices; the slices are 71.5 um wide, and the spine is 58.3 um high because
the top's cells at a 60% start need more than the 50 um that the crossbar
wires need.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spine
     - 58.32 um high, 63.7% placed, no cell outside it
   * - Channels and clock strip
     - 11.99 and 12.10 um, empty
   * - Scan
     - 16 chains, each four slice chains and 1,048 or 1,049 top flops
   * - WNS / TNS at SS
     - -25.6 / -203 ps, 18 endpoints
   * - IR estimate at placement
     - VDD 1.18%, VSS 1.46% (35 mW per slice assumed, default activity)

Seventeen of the eighteen failing endpoints run from the collector's
retirement pointer through the 20-way beat-buffer read into the compaction:
367 ps of logic, 405 ps of buffers for the pointer's fanout and the run to the
east end, and 111 ps of wire. A trial repair on the placed database reached
+24 ps. An exclusive region for the collector and compactor at the east end
made it worse (-681 ps), because repair buffers can't join a region, so the
flow uses no regions. The fix is in the RTL (a copy of the pointer per lane
bank, or a register between the read and the compaction).
