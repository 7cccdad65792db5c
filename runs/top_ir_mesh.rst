A denser top mesh for the static drop
=====================================

Sign-off's layout checks on the routed top (commit f37bc75, the M9 feed
points under 16 um bumps at a 50 um pitch per rail as power sources, each
slice at the 124.4 mW of its own run) failed the static drop against the
top's 2.5% share::

   fail drop/VDD: 2.735 % (at most 2.5), 19.1 mV at g_slice[3].u_slice
   fail drop/VSS: 3.6906 % (at most 2.5), 25.8 mV at g_slice[7].u_slice

The grid had been sized with 35 mW a slice. Its M8 and M9 straps are 1.6 um
wide at a 10.8 um pitch, and the VSS bumps, half a pitch off VDD's, leave the
east column of slices farther from a VSS bump than any slice is from a VDD
one.

Two variants were built from scratch in their own build folders with the
mesh and bump settings overridden on the make command line, and judged with
the flow's own drop estimate, now at 125 mW a slice:

.. list-table::
   :header-rows: 1

   * - M8/M9 straps
     - Bump pitch
     - VDD estimate
     - VSS estimate
     - Router violations
   * - 2.0 um at 5.4 um
     - 40 um
     - 2.09%
     - 1.46%
     - not routed
   * - 2.0 um at 5.4 um
     - 50 um
     - 1.78%
     - 2.17%
     - 267

(4.0 um straps were refused: M8 and M9 take at most 2.0 um.)

The second variant routed with 267 violations: the mesh at 5.4 um drops
four times as many M7 to M8 via arrays onto the M7 straps, which the top's
signals share, and routing after it had not been judged at global route
first. Setup was +85.9 ps and hold +7.4 ps on it. The committed grid stays at
10.8 um, and the drop stays open in signoff/pending with the figures above.
The next attempt should keep the M8 pitch where M7 is busy (over the spine)
and tighten it over the slices, where M7 carries only the slices' straps,
and add VSS bumps along the east edge; the estimate should be compared with
sign-off's figure before relying on it, since the 35 mW estimate had read
VSS 3.25% against sign-off's 3.69%.

The mesh sized from sign-off's drop
-----------------------------------

The next round was judged with sign-off's own ir check rather than the
flow's estimate. Each variant was built from the floorplan to GDS in its
own build folder, on the 108 um spine of runs/top_congestion, and
``signoff run --only ir`` read it with a scratch copy of the configuration
that gave each slice its 124.4 mW (``macro_mw``). The first try without
that entry read 0.91%: the slices' power comes from their own whole run,
which the scratch copy did not name, so it counted the top's cells alone.

.. list-table::
   :header-rows: 1

   * - M8/M9 straps
     - Router violations
     - Drop VDD
     - Drop VSS
   * - 1.6 um at 10.8 um (commit f37bc75, 96 um spine)
     - 0
     - 2.735%
     - 3.69%
   * - 2.0 um at 10.8 um
     - 0
     - 2.34%
     - 3.10%
   * - 2.0 um at 10.8 um (M8), 5.4 um (M9)
     - 121
     - not run
     - not run
   * - 2.0 um at 5.4 um
     - 271
     - not run
     - not run
   * - 1.7 um at 5.4 um
     - 0
     - 1.50%
     - 1.51%

The violations at a 5.4 um pitch were not on M7, as the first record read
them, but between the VDD and VSS straps themselves::

   violation type: Metal Spacing
     srcs: net:VDD net:VSS
     bbox = (0.0000, 3.0000) - (331.8840, 3.7000) on Layer M8

On M8 and M9 a wire of 1 um or more needs 1 um to a long neighbour, and
2.0 um straps at 5.4 um leave 0.7 um. At 1.7 um the gap is 1.0 um and the
mesh routes clean. The flow now builds that mesh, and its drop is 1.50%
and 1.51% against the top's 2.5% share. Adding the slice's 0.358% gives
under 1.9% in all, against the 3% of the requirements. Widening the straps
alone was not enough, because the VSS bumps stop 41 um short of the east
and west edges, and only the denser mesh spreads the current out to the
edge slices.
