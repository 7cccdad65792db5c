Sogamoso-FDU design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Every fault found is listed with the
case that fails, the change made to the plan, and the test or run that covers
it. Testbench runs are named by their plusarg. A second review of the changed
plan found S1 to S4. C1 and C2 were found in the implementation after the
plan was fixed, and a review of the plan as changed for them found C3 to C6.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Forwarding marked an in-flight insert's slot as taken but kept its old
       read data. When X evicts Z from a slot and Z comes back within three
       cycles, Z still matches the stale copy and is dropped, where a
       sequential table would insert it again.
     - Every in-flight insert replaces its whole slot in the window view,
       the youngest writer winning, and kills that slot's read match.
       Verdicts must equal a sequential table's.
     - ``+test=hot_window``, with every run compared with the reference
       model
   * - R2
     - serious
     - The AXI4-Lite clock took its phase from the release of the AXI4-Lite
       reset through a synchronizer. It could then rise 909 ps after the
       master's clock, so inputs with a 910 ps budget miss their edge, and
       each reset could pick another phase.
     - A new input ``clk_axi_phase`` from the cluster's divider enables the
       clock gate. No reset moves the phase.
     - ``+test=phase``, and functional-mode timing of ``clk_axi_phase`` and
       the AXI4-Lite ports
   * - R3
     - serious
     - With synchronous resets in the datapath, the handshake outputs stayed
       live for two or more edges after a reset was asserted and held random
       values at power-up, so a port could take a transfer during reset. A
       divider held in reset would also give the AXI4-Lite registers no edge.
     - The handshake outputs are forced by the asserted synchronizer output.
       No reset stops the clock gate. Each reset has a minimum length in
       cycles of the clocks it clears.
     - ``+test=resets``, and the four-state reset simulation
   * - R4
     - serious
     - A core reset after an epoch write was accepted, but before every
       sub-table used the new epoch, left the write with no response, and
       AXI4-Lite has no timeout.
     - An access accepted before a core reset that has not completed is
       answered with SLVERR.
     - ``+test=resets``, with a core reset in each cycle of an epoch write
       and of a counter read
   * - R5
     - serious
     - B1 might find no net to gate, because synthesis could fold the
       all-current condition into the event adder, and its spare gate adds
       60 to 80 ps on a one-cycle loop that a metal-only change cannot win
       back.
     - ``window_all_current`` and ``insert_enable`` are kept nets in every
       sub-table. A0 keeps 80 ps of setup slack on the insert-enable and
       forward-register endpoints at the slow corner, and a trial ECO on the
       first routed A0 database confirms it.
     - Timing of those endpoints in every A0 run record, and the trial ECO
       run record
   * - R6
     - serious
     - At 65 x 150 um the sixteen macros alone filled 46% of a slice, and
       even the smallest cells put the start above 65%, before 2,500 scan
       flops and the hold buffers on 2,304 macro inputs.
     - The slice is about 84 x 150 um with logic channels of about 23 um and
       the die about 384 x 350 um (as built from synthesis, 70.956 x 151.200
       and 331.884 x 410.400 um). The outlines are derived again from trial
       synthesis at 62%.
     - Floorplan check in CI (utilization at the start, channel widths)
   * - R7
     - moderate
     - The first rate estimate of 12.4 per cycle assumed slot reuse in the
       same cycle and oldest-first grants. With rotating priority, one dead
       cycle before reuse, a two-cycle tag return and a four-cycle credit
       loop it fell to 11.3, which leaves 3% against the goal.
     - Four pool slots per lane, 20 tags, oldest beat first. The model uses
       the RTL's timing and must show at least 11.5 before the allocator is
       frozen.
     - Throughput model run record (12.7), and ``+test=workload``
       (``ids_per_cycle``)
   * - R8
     - moderate
     - Which copy of a repeated identifier survived, within a beat or across
       neighbouring beats, depended on the grant pointer, so neither the
       interface nor the model could predict it.
     - The ingress marks repeats within a beat and the first copy in lane
       order goes on. Grants and each slice keep (beat, lane) order.
     - ``+test=repeats``
   * - R9
     - moderate
     - The latency held only for beats with exactly two lanes per slice in
       different sub-tables. About one random beat in 3,700 took 17 or 18
       cycles, so a figure measured on random beats would miss the limit.
     - Without contention is defined in the interface. The figure is
       measured on such beats, and the random single-beat maximum is
       reported apart.
     - ``+test=latency`` (``beat_latency_cycles``)
   * - R10
     - moderate
     - A clear during traffic only lowered ``in_ready``, so inserts already
       in the pool and queues raced the 128-cycle sweep and could outlive
       the clear.
     - A clear holds ``in_ready`` low and waits until every accepted beat
       has left before the sweep.
     - ``+test=clear``, in which every identifier offered again after the
       clear must survive
   * - R11
     - moderate
     - An IR split of 1.5% for each level left the top too little. Its M8
       and M9 mesh, fed at bump points, carries the current of all 128
       macros.
     - 0.5% for the slice and 2.5% for the top. The top is fed at points on
       M9 that stand for the bumps.
     - Static IR drop in sign-off at both levels
   * - R12
     - minor
     - Every access was held off during a clear, so ``CLEARING`` could never
       be read as 1 and polling stalled the bus for 128 cycles.
     - Accesses are served during a clear, and a second clear is ignored.
       Only a core reset holds accesses off.
     - ``+test=clear``, with ``STATUS`` polled during the clear
   * - R13
     - minor
     - A forwarded insert was taken as current even after an epoch change,
       so the wrong slot was evicted and B1's all-current test was wrong.
     - The forwarded insert carries its epoch and is aged like read data.
     - ``+test=epoch``, with an epoch write between two inserts into one
       window
   * - R14
     - minor
     - The spine's track use was given as 34% with a wrong M6 pitch. It is
       38% of 1,041 M4 and 781 M6 tracks, before the clock trunk and the
       straps.
     - The figure is corrected, and the spine height is checked on trial
       placement.
     - Global-route congestion map of the top
   * - R15
     - none
     - One reviewer read the macro as having no write mask, so an insert
       would rewrite its neighbour slot with stale data. The macro has
       ``wmask_in[63:0]``.
     - No fault. The plan now says that an insert writes one half through
       the mask, and the project's macro model implements the mask.
     - Every testbench run, through the project's macro model
   * - S1
     - serious
     - With the enable registered once on ``core_clk``, the clock gate
       passed the core pulse one cycle after the divider's edge, so the
       slave and the master saw different edges.
     - The gate's enable is ``clk_axi_phase`` itself, so the gate passes the
       edge that ends the cycle in which the phase is high.
     - ``+test=phase``, with the master clocked from its own divider model
       and a check that both clocks rise on the same core edges
   * - S2
     - serious
     - A core reset that forced the AXI4-Lite ready outputs low
       asynchronously under a running master could let the master count an
       address as taken while the slave recorded nothing.
     - The AXI4-Lite port is forced asynchronously only by its own reset. A
       core reset reaches it as a register on ``axi_clk``, which lowers the
       ready outputs from a register, and accesses accepted before that are
       answered with SLVERR.
     - ``+test=resets``
   * - S3
     - serious
     - After an AXI4-Lite reset alone, the completion of an access accepted
       before the reset could answer a new access.
     - After that reset the port holds its ready outputs low until the core
       side has no access pending, and the old completion is dropped.
     - ``+test=resets``
   * - S4
     - moderate
     - With rotation among a beat's lanes, distinct identifiers of one beat
       that share a window were decided in an order that the interface could
       not state.
     - Each slice takes its requests in (beat, lane) order. The rotating
       priority is over the pool's beat slots, oldest first, with the head
       moving as beats leave the pool, so the model predicts the outcome.
     - ``+test=repeats``, ``+test=hot_window``
   * - C1
     - serious
     - On a core reset alone the readies fall from a register on
       ``axi_clk``, up to two core cycles after the register file behind
       the port has taken its reset, so a write could be taken at the second
       ``axi_clk`` edge after the fall, a full core cycle after the register
       file entered reset.
     - The register file takes its reset from ``reg_rst_n``, which follows
       the core reset only from the core edge after the ``axi_clk`` edge
       that lowered every ready. The release is not delayed.
     - ``make core_reset_rtl`` and ``make b1_core_reset_rtl``, which look at
       the register file's reset at every transfer; ``+test=resets`` at the
       ports
   * - C2
     - serious
     - The top's shift constraints held ``scan_en`` at 1, which stops the
       clock at every clock gate in the timer, so every gated register of
       the top was untimed in shift mode, in sign-off and in the hand-off
       SDC.
     - ``scan_en`` is left free in shift, as at the slice.
     - ``make clock_arrival_check`` at both levels in both modes
   * - C3
     - minor
     - The interface said an access whose core-side part completed before
       the reset is answered normally. A read whose ``reg_done`` rises at
       the first core edge with the reset seen is answered ``SLVERR``.
     - The rule is given at the port: an access whose ``axi_bvalid`` or
       ``axi_rvalid`` rises at or before that edge is answered normally.
     - ``+test=resets``, which sets the edge at which each answer is due
       from a run without reset
   * - C4
     - minor
     - Edges were counted from the fall at the pin, but the wire to the
       synchronizer may take 450 ps, so the register file's reset and the B1
       flag's clearing could come one edge later than stated.
     - Edges are counted from the first edge at which the synchronizer
       sees the reset.
     - Wording only
   * - C5
     - minor
     - When an AXI4-Lite reset or the hold after one has already closed the
       port, the register file enters a core reset at the edge after the
       reset is seen, earlier than stated.
     - The interface states that case.
     - Not seen at the ports, and the core reset run starts with the port open, so it is not covered
   * - C6
     - minor
     - A write whose address and data were both taken just before
       ``rst_axi_n`` fell still reaches the core side and takes effect with
       no response, where the interface said the port forgets it.
     - The interface says such a write may take effect, with no response,
       and that the outcome is free.
     - Not tested
