Sogamoso-FDU integration notes
==============================

Sogamoso-FDU is delivered as one hardened block ``fdu`` of 331.884 x 410.400
um, with eight instances of the hardened slice ``fdu_slice`` inside it. The
chip places sixteen blocks, one per graph cluster. Each block sits between
edge expansion on its west side and the frontier writer across a channel on
its east side, and takes its clock from the cluster spine at its southwest
corner. Port behaviour and registers are in the Sogamoso-FDU interface, and
the design itself in the Sogamoso-FDU specification.

Clocks
------

The block has one clock input, ``core_clk`` at 1.1 GHz (909 ps). It must be
the same clock that drives edge expansion, the frontier writer and the
cluster's clock divider. There are no asynchronous clocks.

The AXI4-Lite port runs on ``axi_clk``, which the block makes from
``core_clk`` with an integrated clock gate. The gate's enable is the input
``clk_axi_phase``, used directly. The cluster's divider must drive it high in
the core cycle before each rising edge of its own 550 MHz clock, so for
divide-by-two it alternates every core cycle. The gate then passes exactly
the core edges on which the divider's clock rises, and the block's slave and
the cluster's AXI4-Lite master see the same edges. The master must run on
that divided clock.

``core_clk`` and ``clk_axi_phase`` must run during and after every reset. In
scan shift ``core_clk`` runs at 100 MHz and ``clk_axi_phase`` is ignored,
because the gate is held open.

Inside the block the clock takes at most 650 ps from the ``core_clk`` pin to
any register, and the skew is at most 120 ps across both levels.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. The chip may drive them from its own reset
tree with no timing relation to the clock. Their wires to the synchronizers
are kept within 600 ps inside the block.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 16 ``core_clk`` cycles
     - Traffic, tables, epoch and counters. The tables are swept after the
       release, and ``in_ready`` rises within 200 cycles.
   * - ``rst_axi_n``
     - 8 ``axi_clk`` cycles (16 ``core_clk`` cycles)
     - The AXI4-Lite port only

The lengths hold while ``core_clk`` and ``clk_axi_phase`` run. Either reset
may be asserted alone or both together. The interface gives what each one
does to accesses in flight.

Port timing
-----------

The budgets below are the external delays that the block's constraints
assume, counted from the mean arrival of the clock at the block's registers.
The chip's own timing of the neighbours must fit the same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - Ports
     - Clock
     - Outside (max)
     - Driver
     - Load
   * - ``in_valid``, ``in_id``, ``in_ready``
     - ``core_clk``
     - 360 ps
     - BUFx4
     - 4 fF
   * - ``out_valid``, ``out_id``, ``out_count``, ``out_ready``
     - ``core_clk``
     - 410 ps
     - BUFx4
     - 10 fF
   * - ``axi_*``
     - ``axi_clk``
     - 910 ps
     - BUFx2
     - 6 fF
   * - ``clk_axi_phase``
     - ``core_clk``
     - 300 ps
     - BUFx2
     - 4 fF
   * - ``scan_*`` (shift mode)
     - ``core_clk``
     - 4 ns
     - BUFx2
     - 4 fF

The minimum delay outside is 0 for every port, so hold is met inside the
block. Ingress and egress go to or from a register beside their pins, and
the AXI4-Lite wires run north through the channels to the slave in the
spine. That leaves 522 ps for ingress, 472 ps for egress and 881 ps for AXI4-Lite
(1,818 ps period) after the 27 ps setup uncertainty. The phase input drives
the clock gate, which sits beside the clock pin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 42 44

   * - Edge
     - Pins
     - Layers
   * - West
     - ``core_clk`` and ``clk_axi_phase`` at the southwest corner, ``in_*``
       along the spine in the middle of the edge
     - M4 and M6
   * - East
     - ``out_*`` along the spine in the middle of the edge
     - M4 and M6
   * - South
     - ``axi_*``, ``rst_core_n``, ``rst_axi_n``, ``scan_*``, at the feet of
       the three channels between the slices
     - M3 and M5

Layout
------

.. figure:: images/top_routed.png
   :width: 60%

   The routed top (331.884 x 410.400 um). The eight slices stand as their
   abstracts in two rows of four, and the spine between them holds the top's
   own cells and wires, with the clock strip on the west edge. Supply mesh
   and fill cells are left out. Made by ``make pictures`` from the top's
   final DEF.

.. figure:: images/slice_routed.png
   :width: 30%

   The routed slice (70.956 x 151.200 um). Its sixteen macros stand in four
   columns, one a sub-table, with the sub-table logic in the channels between
   them and the input and return band along the south pin edge. The wires are
   drawn half-transparent over the cells, without supply straps or fill.
   Made by ``make pictures`` from the slice's final DEF.

.. figure:: images/top_congestion.png
   :width: 100%

   Global-route congestion of the spine (use over capacity in each cell of
   the routing grid). ``make pictures`` routes the final netlist again in
   OpenROAD with the flow's layer shares, because the flow keeps its own
   global route only in its router's database. White crosses mark the edges
   that the flow's global route left over its held-back share. The rerun
   ends with no overflow where the flow's route left 223 tracks over, but
   both put the hot spots on the allocator (west) and the collector (east).

Power
-----

The block routes signals on M1 to M7 and leaves M8 and M9 to power. Its
supply pins (``VDD``, ``VSS``) are on M9, and the chip connects to them at
its bump sites. The block's grid is analysed with the current fed at points
on M9 that stand for those bumps, so the chip team must give us the bump
positions over the block, and must not rely on the whole length of the pin
shapes. Until then the analysis assumes a bump of each rail every 50 um in
both directions, VSS half a pitch off VDD, each a 16 um square
(``signoff/fdu_power.toml``, written by the grid stage).

Static IR drop is at most 3% per rail in total, 0.5% in the slices and 2.5%
in the top's grid, with each macro taken at 1.2 mW.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Layers
   * - ``fdu_slice``
     - M1 to M6 for signals and power, supply pins on M6
   * - ``fdu``
     - M1 to M7 for signals, M7 straps, M8 and M9 power mesh, supply pins
       on M9
   * - Chip over the block
     - M8 and M9 are taken by the block's mesh, so chip signals cannot cross
       it on those layers

Scan
----

The block has 16 scan chains, chain ``k`` from ``scan_in[k]`` to
``scan_out[k]``, shifted with ``scan_en`` high at 100 MHz. Each chain runs
through four chains of one slice and a share of the top's own registers.
ASAP7's scan flops have an inverting output, so a chain may invert its data.
The chain report of the layout gives every chain's length and polarity. In
functional mode ``scan_en`` must be 0.

Hand-off views
--------------

``make handoff`` writes the views of both levels and both revisions into
``build/handoff/REV/LEVEL`` (``a0`` or ``b1``, ``fdu_slice`` or ``fdu``). It
reads the finished results of the flow and of the B1 change, never starts a
layout stage, and stops when one of those results is missing. Every folder
holds a ``manifest.txt`` with each file's size, SHA-256 and the file or step
that it was made from.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - View
     - Files
     - Use
   * - GDS
     - ``LEVEL.gds``
     - Final layout for the chip's stream-out, DRC and LVS. The top's
       contains the routed slices. The register file has no layout in the
       kit, so its cell is empty.
   * - LEF
     - ``LEVEL.lef``
     - Abstract for the chip's floorplan and router, with the outline, the
       signal pins, the supply pins on M9 and the obstructions. Within 1 um
       of the edge the real shapes are kept, so that every pin can be
       reached, and further in each layer that the block uses is blocked.
       The slice's is the one that the top was built with.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models for the chip's timing at SS (0.63 V, 100 C), TT (0.70
       V, 25 C) and FF (0.77 V, 0 C): setup and hold at the inputs, clock to
       output, pin loads, limits and the insertion delay of the clock tree.
       The slice's are the ones that the top was built and timed with.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - Routed netlist with the scan, spare and physical cells, for
       gate-level simulation, equivalence and the chip's LVS. ``LEVEL_pg.v``
       also connects every cell's ``VDD`` and ``VSS``.
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Parasitics of the routed level, for timing its netlist alone or flat
       in the chip.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and the scan shift mode, for timing the
       netlist with its SPEF.

The three SPEF files of a level are copies of one extraction. The kit's
extraction rules hold a single process corner, so the wires have the same
resistance and capacitance at every corner and only the cells change. The
file is copied under each corner's name so that a timing run can pair it
with its corner's Liberty as usual, and the manifest shows that the
checksums are equal.

The SDC files are not the ones in ``constraints/``. Those are written for the
flow: they find the AXI4-Lite clock gate by a query, and they count the port
budgets from the mean clock arrival at the registers through a procedure from
the sign-off installation, which needs the routed clock tree. For the
hand-off we read them on the routed level with the slow and fast corners
loaded, as the final stage of the flow has them, read the SPEF, propagate the
clocks and write them out again. The result is plain SDC. It names the gate's
output pin for ``axi_clk`` and the register whose clock arrives nearest the
mean (``-reference_pin``, for example
``u_collector/second_id[2][6]$_DFF_P_/CLK`` in the A0 top's functional
mode), and it contains ``set_propagated_clock``. Timing the netlist with it
and its SPEF gives the port budgets of "Port timing" without that procedure. The
driving cells are written without a library name, so that they bind to the
corner that is loaded.

Each Liberty model of the top is written in a session with one corner
loaded, from the functional constraints without ``set_driving_cell``, as the
slice's are. With several corners loaded the fast model would take the slow
clock to output and hide hold misses, and a driving cell would add the
outside driver to every input arc. The models cover the functional mode only
(``scan_en`` at 0), so scan shift is timed on the netlist with
``LEVEL_shift.sdc``. A model knows only ``core_clk``, so it times the
AXI4-Lite ports against every core edge, while the block launches and
captures them only on the edges of ``axi_clk``. A chip run with the model
must therefore give the ``axi_*`` paths two core cycles of setup, with hold
on the launching edge, as the block's own constraints do through
``axi_clk``.

Revision B1
-----------

A0 is the base revision. B1 is a metal-only change of A0, and a KLayout XOR
of the base layers of the two is empty. Both hand-off sets have the same
file names, and a chip database can take either.

For software, B1 changes two things, which the Sogamoso-FDU interface
specifies in section "Revision B1":

* A miss whose window holds eight valid slots of the current epoch passes: it
  survives and is not inserted, and the table is not changed. A0 evicts the
  window's first slot in that case. A pass counts as a survivor in
  ``SURVIVORS`` and ``out_count``, and once in ``EVICTIONS`` and
  ``CURRENT_EVICTIONS`` in the cycle in which A0 would have counted the
  eviction. In B1 ``EVICTIONS`` therefore counts the misses that found no
  free slot, and ``CURRENT_EVICTIONS`` counts exactly the passes. An
  identifier that passed is not in the table, so it is a survivor again
  when it comes back.
* ``STATUS`` bit 2, reserved and 0 in A0, becomes ``CREDIT_HOLD``. It is set
  in every cycle that ``CREDIT_HOLDS`` counts, a cycle in which the
  allocator held back a request for lack of slice credit, and stays set
  until software writes 1 to bit 2 of ``STATUS`` with ``axi_wstrb[0]`` high.
  A hold counted in the same cycle as the clear wins, so no hold is lost.
  Only a core reset clears it otherwise, and it is unknown until the first
  core reset.

``ID`` reads 0x46445541 in both revisions. Everything else, the timing of
every handshake and response included, is as in A0.

For integration nothing changes in the floorplan or the supply. The outline,
the pins with their layers and positions, the supply pins and the power grid
are the same at both levels, and so is the slice's LEF. The top's LEF differs
only in
its obstructions near one pin. B1 connects ``axi_wdata[2]``, which A0 leaves
unused, so its wire adds an M5 shape within 1 um of the south edge at x =
85.1 um, and the M6 and M7 blockages beside it grow by up to 1.1 um along the
edge. A chip route that reaches the A0 pins reaches the B1 pins the same way.

The timing views change slightly, because the change rewires a few nets and
uses spare cells on existing clock leaves. Compared over the tables of both
models at every corner, delays and checks move by at most 12 ps in the top
(setup of ``axi_wvalid`` at SS) and 9 ps in the slice (clock to output of
``ret_id`` at SS), and the output transition of ``scan_out[8]`` by about
20 ps. ``axi_wdata[2]`` gains a setup and a hold arc, because the write that
clears ``CREDIT_HOLD`` reads it. The chip must be timed with the views of the
revision that it carries.
