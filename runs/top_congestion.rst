Global-route overflow of the top
================================

The routed top of commit e9ea675 closed detailed routing with no violation,
but global routing had left 13,805 tracks over the capacity that it holds
back (a quarter of every layer), on 13,112 gcell edges::

   M2    1172174   434076   37.03%   3 / 0 / 1685
   M4    1167797   550237   47.12%   3 / 0 / 4261
   M6     775217   311179   40.14%   2 / 0 / 7157
   Total 7435493  2388367   32.12%   8 / 5 / 13805
   13112 gcell edges exceed the adjusted capacity by 13805 tracks; all have free tracks.

Nine tenths of it was horizontal, in the spine between x = 40 and 120 um
(the allocator) and around x = 220 um (the collector). The cells are not
crowded there: with routability-driven placement the allocator's bins hold
only 23 to 42% cells, against 60 to 66% elsewhere in the spine. The
crossbar's wires are what fill the horizontal layers, one or two tracks
over on each edge.

Two causes were separated on the placed and clock-built top of that commit,
then in new placements with a taller spine. Each row is one global route.

.. list-table::
   :header-rows: 1

   * - Spine
     - Share held back
     - Overflow, tracks
   * - 95.6 um (45% start)
     - 0.25 on M2 to M7
     - 13,805
   * - 95.6 um
     - 0.25 on M2 to M5, 0.1 on M6 and M7
     - 6,278
   * - 95.6 um
     - M2 0.25, M3 0.2, M4 and M5 0.15, M6 and M7 0.1
     - 1,085
   * - 108.0 um (40% start)
     - M2 and M3 0.25, M4 and M5 0.15, M6 and M7 0.1
     - 231
   * - 119.9 um (36% start)
     - same
     - 245
   * - 108.0 um
     - M2 and M3 0.2, the rest as above
     - 108
   * - 108.0 um
     - M2 and M3 0.25, M4 and M5 0.1, M6 and M7 0.05
     - 103

The router ends its extra rounds once every edge has a free real track, so
the last hundred or two single tracks over the held-back share stay. A
spine taller than 108 um gains nothing. M2 and M3 keep a quarter for pin
access; the layers above carry no pins in the spine and need less.

The flow now starts the spine at 40% (108 um, die 331.884 x 410.400 um) with
the per-layer shares of the fourth row. The full run from the new floorplan
(the layout stages of the commit that records this) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Overflow before detailed routing
     - 13,805
     - 228, then 223 after repair
   * - Edges short of real tracks
     - 0
     - 0
   * - Setup WNS at SS, flow extraction
     - +102.5 ps
     - +107.5 ps
   * - Hold WNS at FF, flow extraction
     - +0.3 ps
     - +9.0 ps
   * - Router violations
     - 0
     - 0
   * - Cells, routed, with taps
     - 133,461
     - 129,558

The rule that detailed routing starts with no overflow is still not met to
the letter: 223 tracks remain over the held-back share, every one within
the real capacity of its edge.
