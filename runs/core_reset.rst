Core reset order and the top's shift constraints
=================================================

Two faults changed the laid-out design together, so the A0 top was laid out
once more from commit 6d923ac on, and the B1 top change was made again on
that layout (runs/b1_eco). The slice's RTL, constraints and layout did not
change.

Register file in reset while the port still takes transfers
-----------------------------------------------------------

On a core reset alone the AXI4-Lite port lowers its readies from a register
on ``axi_clk``, which samples ``core_rst_n``, the core synchronizer's output
registered once more on ``core_clk``. The register file (``fdu_control``) was
reset from that same ``core_rst_n`` at the next core edge. With the phase
alternating and ``rst_core_n`` falling 500 ps after core edge 175, where the
``axi_clk`` edges are core edges 174, 176 and 178:

- core edge 176 (``axi_clk``): ``axi_arready`` is still high, and a read is
  taken;
- core edge 177: the register file takes its synchronous reset;
- core edge 178 (``axi_clk``): ``axi_awready`` and ``axi_wready`` are still
  high, and a write is taken, a full core cycle after the register file
  entered reset. Both are answered ``SLVERR`` at edge 179.

The readies could not fall earlier without being forced asynchronously under
a running master, so the register file now waits for the port instead.
``fdu_axi_slave`` registers ``port_closed_q`` (the inverse of the condition
that keeps the readies up) on ``axi_clk`` beside the readies, and gives
``reg_rst_n = core_rst_n | !port_closed_q``, on which ``fdu_control`` takes
its reset. The register file therefore enters the reset at the core edge
after the ``axi_clk`` edge that lowered every ready, the third or fourth core
edge after the fall, and leaves it with the rest of the core. Nothing at the
ports changed, so the interface only says now from which edge no transfer is
taken, how each access taken before it is answered, and that the B1 flag is
0 from the fourth core edge after the fall.

Because the ports look the same before and after, the sign-off bench can't
tell the two apart. ``tests/core_reset_tb.sv`` looks at the register file's
own reset input at every ``axi_clk`` edge that takes a transfer, with the
fall at every core-cycle offset from four before to 28 after the first offer
of seven access patterns:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - ``make core_reset_rtl``
     - ``make b1_core_reset_rtl``
   * - before the change (commit a9f5b8c)
     - FAIL, 18 faults
     - FAIL, 18 faults
   * - after it
     - PASS, 231 trials, 693 transfers
     - PASS, 231 trials, 693 transfers

The first fault reported on the old RTL::

   cycle 159: kind 0, fall -2: AR taken at edge 160 with the register file in reset (rst_core_n fell before edge 158)

Every fault is a transfer on the first ``axi_clk`` edge after the first core
edge with ``rst_core_n`` low, in each of the seven patterns. The run is a
step of make signoff and of CI, and the patch that feeds the register file
from ``core_rst_n`` again is a planted fault of the top's sign-off
(``core_reset_order``). The sign-off bench's ``resets`` run now drops the
reset at every offset too and checks at the ports what the interface states
(127 trials, 36 transfers taken after the fall, 44 ``OKAY`` and 112
``SLVERR`` answers); on broken copies of the port it failed where the readies
fell one edge late, where a split write lost its failure over the release,
and where a completion was taken after the fall.

Gated registers untimed in shift mode
-------------------------------------

The top's shift constraints held ``scan_en`` at 1 with
``set_case_analysis``. The value reaches the test enable of every clock
gate, and the timer then passes no clock through it, so every gated register
of the top had no clock arrival in shift mode, in sign-off and in the
hand-off SDC. The constraints now leave ``scan_en`` free, as the slice's
already did, and ``make clock_arrival_check`` holds every register clock pin
of both levels to an arrival in each mode (runs/own_checks, "Gated registers
in shift mode"). On the new layout it finds none missing, and with the old
case value read back in it fails with 14,896 of the top's 18,682 pins.

With the gated registers timed, sign-off's slack check of the top times
103,210 endpoints against 82,208 before. Its other shift-mode checks passed
in a partial run (``--only slack,electrical,constrained,sdc,exceptions,clocks``
on the new layout), and the crossings check of the B1 top then found the two
reset inputs entering their synchronizers in shift mode with no entry::

   fail unlisted/shift: 4 crossings with no [[crossing]] entry: rst_axi_n (asynchronous) to u_clock_reset.u_sync_axi.stage[1] (core_clk), rst_core_n (asynchronous) to u_clock_reset.u_sync_core.stage[1] (core_clk).

The synchronizers are clocked in shift as well, so the reset entry now
covers both modes.

Layout and timing
-----------------

The first layout from the mended RTL (commit 6d923ac) had 13,821 um2 of top
cells, which need 108.1 um of spine at the 40% start from which the spine
was sized. The floorplan rounded that up by two rows, to a die of 331.884 x
410.940 um, above the frozen outline's 136,206 um2, and the feed points of
the grid moved with the M9 straps. A whole sign-off run of that layout
failed the rebuilt check on them and was stopped::

   fail signoff/fdu_power.toml: differs from build/fdu/reports/power_sources.toml

The spine now keeps its frozen 108 um as long as the cells fit it at 41%
(commit a322e0b), and the die is 331.884 x 410.400 um again. The flow's own
figures of the top, on its extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Commit a9f5b8c
     - Commit 6d923ac
     - Commit a322e0b
   * - Die
     - 331.884 x 410.400
     - 331.884 x 410.940
     - 331.884 x 410.400
   * - Setup WNS at SS
     - +107.5 ps
     - +90.4 ps
     - +30.0 ps
   * - Hold WNS at FF
     - +9.0 ps
     - +9.0 ps
     - +7.7 ps
   * - Global-route overflow over the held-back share
     - 223 tracks
     - 120 tracks
     - 150 tracks
   * - Router violations
     - 0
     - 0
     - 0

On the layout of commit a322e0b the worst setup path at SS runs from
``in_valid`` to the enable of an ingress clock gate, through a 98 ps hold
buffer that the hold repair put on the port for the gated ingress registers,
whose inputs are the worst hold paths at FF (``in_id[114]`` into
``u_ingress/main_id[105]`` on the layout of commit 6d923ac). The partial
sign-off run on the layout of commit 6d923ac gave setup +99.8 ps at SS and
hold +4.9 ps at FF in the functional mode and +4.3 ps in shift; the flat
timing across both levels gave +52.7 and +5.7 ps.
