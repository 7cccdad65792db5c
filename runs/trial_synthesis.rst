Trial synthesis and the sizing parameter
========================================

Both levels were synthesized at full size from the first run, at the slow
corner with LVT as the base flavour and SLVT for speed, registers kept by
name and clock gates inferred. The slice was synthesized alone, and the top
with the eight slices as black boxes bound to the slice's timing view.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
   * - slice
     - ``fdu_slice_input``
     - 2,504
   * - slice
     - ``fdu_subtable`` (each of four)
     - 2,106 to 2,221
   * - slice
     - ``fdu_slice_return``
     - 2,416
   * - slice
     - whole slice
     - 13,637 (3,242 registers, 16 macros)
   * - top
     - ``fdu_allocator``
     - 31,734
   * - top
     - ``fdu_collector``
     - 25,954
   * - top
     - ``fdu_ingress``
     - 7,111
   * - top
     - ``fdu_compactor``
     - 5,450
   * - top
     - control, AXI4-Lite slave, clocks and resets
     - 3,200
   * - top
     - whole top
     - 74,079 (16,781 registers, 2,081 clock gates)

The unit counts of the top come from a synthesis of the whole top at
commit 7679d00; the level totals from the flow at commits c26e593 (slice) and
a445a1c (top).

The slice comes out at 13,600 cells against the estimate of 32,000, and the
top at 74,000 against 38,000. The request crossbar (16 ports, 29 bits, 64
candidates) and the beat buffer's identifier store (20 tags x 16 lanes x 29
bits) are most of the top. With eight slices the unit synthesizes to about
183,000 cells and places to about 227,000 (slices 17,434 placed cells each
with taps, top 87,506), against the requirements' figure of about 290,000.

SUBTABLES, the sizing parameter, stays at 4, the top of its accepted range
and the value nearest that size. At 2 the slice synthesizes to 8,218 cells
(measured on the slice RTL alone), which moves the unit further from it. The
planned sizes are corrected to the synthesized ones: about 14,000 cells per
slice and 74,000 for the top. No function was added or removed to reach a
size.

Collector identifiers from the returns
--------------------------------------

The first top RTL stored each lane's identifier in the beat buffer from the
ingress register, so the slices' returned identifiers fed nothing and about
480 identifier wires ran along the whole spine. The collector now takes each
survivor's identifier from the slice's return through its lane writes, as
the data flow plans (commit eebcaec). The collector grew from
25,937 to 48,654 cells, mostly the second write port of every stored
identifier bit and the crossbar from 32 return ports to the lane writes, and
the top to 95,766 cells. Rate and latency are unchanged (12.56 identifiers
a cycle, 13 cycles).
