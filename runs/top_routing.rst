Top from placement to GDS
=========================

The top was taken through its own clock tree, global and detailed routing,
fill, extraction and GDS with the eight routed slices merged. Figures in ps
at SS unless noted; hold is at FF. Each stage was run with
``make top_place top_final THREADS=4 SLICE_VIEWS=DIR`` on the RTL of commit
6b01e1d, about 5 minutes from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow (tracks)
     - Router DRC
     - Cells / cell area um2
   * - placed, ideal clock
     - -5.1
     - -5.1
     - 
     - 
     - 
     - 114,521 / 15,102
   * - clock tree
     - +34.8
     - 0
     - +10.0
     - 
     - 
     - 120,649 / 16,050
   * - global route
     - +104.3
     - 0
     - +10.0
     - 13,805, then 13,678 after repair
     - 
     - 133,461 / 16,910
   * - final, extracted
     - +102.5
     - 0
     - +0.3
     - 
     - 0
     - 133,461 / 16,910

Clock tree
----------

The tree is built by ``flow/fdu/cts.tcl`` as the plan describes: a trunk of
seven buffers up the west strip and along the middle of the spine, an H-tree
whose root stands over the centre of the four slice columns, and a buffer
just inside the spine at each slice clock pin. Every trunk and H-tree net
carries a double width and spacing rule on M6 and M7. One tap per column
hangs from the H-tree level above the column node, and the AXI4-Lite clock
gate stands beside the first trunk buffer in the spine and takes its clock
there. The leaf trees are
built on the five tap nets only, and pad buffers go in ahead of each tap (for
the gate, ahead of the gate) until its registers arrive with those inside
the slices, at the mean slice pin arrival plus the slice view's latency.

Arrivals on the extracted top (late, 5% derate included):

.. list-table::
   :header-rows: 1

   * - Where
     - SS
     - FF
   * - slice clock pins
     - 367.7 to 382.3
     - 230.3 to 239.4
   * - slice registers, pin plus the view's 182.6 ps
     - 550.2 to 565.1
     - 344.8 to 353.9
   * - top registers (18,673)
     - 525.6 to 599.2, mean 554.7
     - 315.0 to 380.1, mean 341.2
   * - AXI4-Lite registers behind the gate
     - 525.6 to 527.7
     - 315.0 to 317.1
   * - largest slew at a top register, at a slice pin
     - 35.7, 19.4
     - 23.4, 11.4

The insertion delay is 599 ps against the 650 ps limit, and the skew between
the top's registers and the slices' registers taken at the view's latency is
74 ps (65 at FF). The slices' own spread comes on top: their registers lie
within 35 ps and their macros, clocked early on purpose, up to 68 ps earlier
than the latest register. Against the earliest macro the estimate reaches
about 119 ps, so the flat timing across the hierarchy decides it. The slice
pins arrive 18 to 32 ps after the plan's 350 ps share, which the slice's 183
ps of 250 more than makes up. The registers of the two western taps run up
to 50 ps after their mean, where the global route took the leaf trees round
the allocator's congestion.

What decided the tree:

- With the clock gates' outputs listed beside the tap nets, every gate got a
  small tree of its own and a tap's registers spread over 136 ps (441 to 577
  ps). With the tap nets alone the builder counts the time behind each gate,
  and the spread fell to 13 to 25 ps a tap.
- Synthesis gives one gate to a few bits of a wide register, and placement
  spreads those bits up to 100 um along the spine, so 270 register clock
  pins saw 60 to 127 ps of slew. Gates whose registers reach beyond 30 um get
  a buffer for each group of their registers ahead of the leaf trees. The
  largest slew is now 36 ps, with the spread unchanged.
- The column node drove both slice pins over 48 um of M5, which gave 70 to
  77 ps of slew at the pins. The buffers at the pins gave 19 ps.
- With the pads behind the AXI4-Lite gate, its clock input came 330 ps
  before the mean register arrival, and the phase input's path into the
  gate's enable missed by 2.7 ps. The pads now stand ahead of the gate.
- Placement put the gate beside the AXI4-Lite pins, 100 um east of the
  trunk's entry into the spine, so the nearest trunk buffer was the last one
  before the root. The gate now moves to the first trunk buffer in the spine
  and takes its clock there.
- The sign-off power and IR checks could not read the netlist: the tree's
  buffers and the scan enable buffers had the names of the nets they drive.
  Their nets are now named apart.
- At a 5 ps hold margin one scan path ended 0.7 ps short at FF after
  extraction. At 10 ps the worst hold is +0.3 ps.

Global route
------------

With the placed spine of 72 um (60% start) global routing ran 50,932 tracks
over on 36,570 gcell edges, nearly all horizontal (M2, M4, M6), in two blocks
at the allocator (x 40 to 120 um) and at the collector (x 180 to 260 um). The
trunk was then routed partly on M2 and M4, and the slice pins arrived at 372
to 390 ps with a skew of 178 ps. Each change below was judged at global route
on the RTL of commit eebcaec:

.. list-table::
   :header-rows: 1

   * - Spine, placement, grid
     - Overflow, first route
     - WNS
     - Hold WNS
     - IR estimate VDD / VSS %
   * - 72 um (60%), density 0.62
     - 50,932
     - -46.2
     - -5.5
     - 2.12 / 2.65
   * - 87 um (50%), density 0.55
     - 28,504
     - +28.2
     - -18.9
     - 
   * - 87 um, M7 straps at 10.8 um
     - 13,901
     - +75.5
     - +6.8
     - 1.93 / 2.69
   * - 96 um (45%), density 0.52
     - 10,182
     - +91.6
     - +7.2
     - 
   * - 96 um, rail stacks two cuts wide
     - 9,294
     - +74.1
     - +7.1
     - 1.64 / 2.72
   * - 108 um (40%), density 0.48
     - 8,458
     - 
     - 
     - 
   * - 96 um, routability-driven placement
     - 5,876
     - +13.7
     - +6.4
     - 
   * - 108 um, routability-driven placement
     - 5,416
     - +73.9
     - +6.0
     - 

The congestion map showed the overflow in pairs of gcells under every M7
strap, where the stacks from the rails close tracks. Halving the stacks
(M7 at 10.8 um, or stacks two cuts wide) halved the overflow at 87 um but
raised the VSS drop estimate over the top's 2.5% share, so the grid stays as
it was. A taller spine and routability-driven placement took it from 50,932
to between 6,000 and 14,000 tracks, which move that much from one placement
to the next. The run kept is 96 um with routability-driven placement. Its
global route left 13,805 tracks over on 13,112 edges, every one with free
tracks, the tightest gcell at 105% of what detailed routing can fill and
0.2% of the die above 100%:

::

   [INFO GRT-9010] 13112 gcell edges exceed the adjusted capacity by 13805 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (104.9, 151.6) (107.2, 153.9) um: 105% of what detailed routing can fill; 0.2% of the die is above 100%.

Detailed routing then finished with no violation in under a minute.

Slice abstract
--------------

The slice's abstract blocks M1 to M6 over the whole slice and 23 nm beyond
its edge, which covers every pin. The first detailed route of the top
stopped at once:

::

   [ERROR DRT-0073] No access point for g_slice\[0\].u_slice/req_credit[0] (fdu_slice). 1528 pins have none

An abstract written from the routed slice with the real shapes kept within
1 um of its edge routed clean. The figures above use such an abstract beside
the slice's committed timing views and GDS.

Other checks on this database
-----------------------------

- The landing rules on the routed top pass: setup and hold at both
  corners, no router violation, legal placement, joined grid, no
  unconnected supply pin and no unrouted net.
- The routed netlist is equivalent to the RTL (``make top_equiv``, 19 s).
- The early sign-off on the placed top passes lock, placement, exceptions,
  constrained and sdc (SIGNOFF PARTIAL).
- The floorplan and scan target check passes on the placed top.

Open
----

- Global routing still reports 13,805 tracks over the held-back capacity.
- The slice abstract that the top routes with is not yet one of the slice's
  own views.
- Sign-off's layout checks on this database, with the M9 feed points as
  power sources and the slice's routed views, passed placement, grid,
  macros, power (1,049 mW, each slice at the 124.4 mW of its own run) and
  routing, and failed the static drop against the top's 2.5% share:

  ::

     fail drop/VDD: 2.735 % (at most 2.5), 19.1 mV at g_slice[3].u_slice (296.406, 282.667)
     fail drop/VSS: 3.6906 % (at most 2.5), 25.8 mV at g_slice[7].u_slice (296.406, 116.02)

  The grid was sized with 35 mW a slice. The flow's own estimate had put
  VSS at 2.65% on the 72 um spine and 3.25% on the 96 um spine. DRC and LVS
  were not run.
- Setup, hold and skew come from the flow's own extraction and the slice
  views, not from sign-off or flat timing.
