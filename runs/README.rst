Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 27 ps setup uncertainty and 5% derate, in ps. Placement
figures use estimated parasitics and an ideal clock. Area is the cell area
without macros. A dash means the stage was not reached, so the figure does
not exist.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 8 8 8 8 8 10 16

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Commit
   * - trial_synthesis
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,260
     - c26e593
   * - slice_placement
     - slice
     - detailed placement
     - +14.2
     - 0
     - 
     - 
     - 
     - 2,310
     - c26e593
   * - trial_synthesis
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 63,156
     - a445a1c
   * - top_placement
     - top
     - detailed placement
     - -25.6
     - -203
     - 
     - 
     - 
     - 12,150
     - a445a1c
   * - top_routing
     - top
     - final, extracted
     - +102.5
     - 0
     - +0.3
     - 13,805
     - 0
     - 16,910
     - f37bc75
   * - slice_routing
     - slice
     - final, extracted
     - +48.4
     - 0
     - +7.6
     - 0
     - 0
     - 2,396
     - 2a1a3da
   * - top_ir_mesh
     - top
     - detailed route
     - +85.9
     - 0
     - +7.4
     - 
     - 267
     - 
     - f37bc75, mesh overridden
   * - top_congestion
     - top
     - final, extracted
     - +107.5
     - 0
     - +9.0
     - 223
     - 0
     - 16,524
     - ae1f4f4
   * - signoff_slice, second run
     - slice
     - whole sign-off
     - +47.9
     - 0
     - +7.5
     - 0
     - 0
     - 2,332
     - 578cd7c
   * - signoff_top, second run
     - top
     - whole sign-off
     - +121.2
     - 0
     - +8.4
     - 223
     - 0
     - 16,524
     - 8f9c9ea
   * - make signoff, slice
     - slice
     - whole sign-off
     - +47.9
     - 0
     - +7.5
     - 0
     - 0
     - 2,332
     - 0b3a4f2
   * - make signoff, top
     - top
     - whole sign-off
     - +121.2
     - 0
     - +8.4
     - 223
     - 0
     - 16,392
     - 0b3a4f2
   * - b1_eco, slice
     - slice
     - ECO, final, extracted
     - +52.7
     - 0
     - +6.9
     - 
     - 0
     - 2,332
     - 079d81c
   * - b1_eco, top
     - top
     - ECO, final, extracted
     - +107.6
     - 0
     - +6.3
     - 
     - 0
     - 16,392
     - 079d81c
   * - signoff_b1, slice
     - slice
     - whole sign-off
     - +48.1
     - 0
     - +7.5
     - 
     - 0
     - 2,332
     - 4e1dce4
   * - signoff_b1, top, three jobs
     - top
     - whole sign-off, out of memory after 34.5 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 2fbf637, bench in edit
   * - signoff_b1, top, two jobs
     - top
     - whole sign-off, out of memory after 38 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 6a9799c
   * - handoff
     - both
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 0c09b0d
   * - make signoff, both revisions, A0 slice
     - slice
     - whole sign-off
     - +47.9
     - 0
     - +7.5
     - 0
     - 0
     - 2,332
     - 92cfc72
   * - make signoff, both revisions, A0 top
     - top
     - whole sign-off, four jobs
     - +121.2
     - 0
     - +8.4
     - 223
     - 0
     - 16,392
     - 92cfc72
   * - make signoff, both revisions, B1 slice
     - slice
     - whole sign-off
     - +48.1
     - 0
     - +7.5
     - 
     - 0
     - 2,332
     - 92cfc72
   * - make signoff, both revisions, B1 top
     - top
     - whole sign-off beside A0's, stopped after 82 min with 6 checks passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 92cfc72
   * - signoff_b1, top, checks left
     - top
     - partial sign-off, 13 checks passed, DRC and LVS among them
     - 
     - 
     - 
     - 
     - 0
     - 
     - 92cfc72
   * - signoff_b1, top, whole run (make signoff step run to its end)
     - top
     - whole sign-off, SIGNOFF PASS, 30 checks
     - +121.2
     - 0
     - +3.8
     - 
     - 0
     - 16,392
     - 92cfc72
   * - release, A0 slice
     - slice
     - release run, SIGNOFF PASS, 29 checks
     - +47.9
     - 0
     - +7.5
     - 
     - 0
     - 2,332
     - 92cfc72
   * - release, B1 slice
     - slice
     - release run, SIGNOFF PASS, 29 checks
     - +48.1
     - 0
     - +7.5
     - 
     - 0
     - 2,332
     - 92cfc72
   * - release, A0 top
     - top
     - release run beside the B1 top's whole run, stopped after 221 min with 24 checks passed
     - +121.2
     - 0
     - +8.4
     - 
     - 
     - 16,392
     - 92cfc72
   * - make signoff --release, A0 slice
     - slice
     - release run, SIGNOFF PASS, 29 checks
     - +47.9
     - 0
     - +7.5
     - 
     - 0
     - 2,332
     - 40d7bd9
   * - make signoff --release, B1 slice
     - slice
     - release run, SIGNOFF PASS, 29 checks
     - +48.1
     - 0
     - +7.5
     - 
     - 0
     - 2,332
     - 40d7bd9
   * - make signoff --release, A0 top
     - top
     - release run, SIGNOFF PASS, 31 checks, 222 of its 308.5 min beside B1's
     - +121.2
     - 0
     - +8.4
     - 
     - 0
     - 16,392
     - 40d7bd9
   * - make signoff --release, B1 top
     - top
     - release run beside A0's, stopped after 222 min with 22 checks passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 40d7bd9
   * - top_layout, core reset
     - top
     - final, extracted
     - +90.4
     - 0
     - +9.0
     - 120
     - 0
     - 16,523
     - 6d923ac
   * - signoff partial, A0 top
     - top
     - slack, electrical, constrained, sdc, exceptions, clocks
     - +99.8
     - 0
     - +4.3
     - 
     - 
     - 
     - 8d45bb1
   * - b1_eco, top, rewritten
     - top
     - ECO, final, extracted
     - +84.4
     - 0
     - +7.4
     - 
     - 0
     - 16,523
     - 93bf6c7
   * - signoff partial, B1 top, first version
     - top
     - frozen, slack, electrical (failed), structure, crossings (failed)
     - +99.8
     - 0
     - +4.4
     - 
     - 
     - 
     - 9b0b00b
   * - signoff partial, B1 top
     - top
     - crossings, electrical, slack, frozen, structure
     - +99.8
     - 0
     - +4.5
     - 
     - 
     - 
     - 93bf6c7
   * - top_layout, core reset, die 0.54 um taller
     - top
     - final, extracted; whole sign-off stopped on the rebuilt check
     - +90.4
     - 0
     - +9.0
     - 120
     - 0
     - 16,523
     - 40c28ea
   * - top_layout, frozen outline
     - top
     - final, extracted
     - +30.0
     - 0
     - +7.7
     - 150
     - 0
     - 16,656
     - a322e0b
   * - b1_eco, top, frozen outline
     - top
     - ECO, final, extracted
     - +10.3
     - 0
     - +4.7
     - 
     - 0
     - 16,656
     - 6384852
   * - signoff_top, frozen outline
     - top
     - whole sign-off, stopped after 18 passed checks at minute 149
     - +19.6
     - 0
     - +7.2
     - 
     - 
     - 
     - a322e0b
   * - signoff partial, B1 top, frozen outline
     - top
     - crossings, electrical, slack, frozen, structure
     - +19.6
     - 0
     - +7.2
     - 
     - 
     - 
     - 6384852
   * - signoff_top, frozen outline, beside the B1 run
     - top
     - whole sign-off, killed at minute 132 when memory ran out
     - 
     - 
     - 
     - 
     - 
     - 
     - 24faa66
   * - signoff partial, A0 top, DRC
     - top
     - drc, 286 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 24faa66
   * - signoff partial, A0 top, RTL and IR drop
     - top
     - rtl, ir (1.506%), levels; goals not judged
     - 
     - 
     - 
     - 
     - 
     - 
     - 24faa66
   * - signoff_b1, top, frozen outline
     - top
     - whole sign-off, SIGNOFF PASS, 30 checks
     - +19.6
     - 0
     - +7.2
     - 
     - 
     - 
     - 24faa66
   * - signoff_top, frozen outline, alone
     - top
     - whole sign-off, SIGNOFF FAIL: 29 checks passed, faults could not plant one fault
     - +19.6
     - 0
     - +7.2
     - 
     - 0
     - 16,523
     - 5b1fc6d
   * - signoff partial, A0 top, faults
     - top
     - faults, 10 of 10
     - 
     - 
     - 
     - 
     - 
     - 
     - 0fb1015
   * - signoff_top, frozen outline, alone
     - top
     - whole sign-off, SIGNOFF PASS, 30 checks
     - +19.6
     - 0
     - +7.2
     - 
     - 0
     - 16,523
     - 0fb1015

Records
-------

- Trial synthesis and the sizing parameter (trial_synthesis)
- Throughput model (model_throughput)
- Slice and top placement (placement)
- Slice from placement to GDS (slice_routing)
- Whole sign-off run on the slice (signoff_slice)
- Mutants and the tests that answer them (mutants)
- First whole sign-off run on the top (signoff_top)
- Top from placement to GDS (top_routing)
- A denser top mesh for the static drop (top_ir_mesh)
- Global-route overflow of the top (top_congestion)
- Flat timing and the checks of our own (own_checks)
- Review cases S1 and S2 against faulty designs (review_cases)
- Floorplan check seen to fail (floorplan_check)
- Scan shift and four-state reset runs (scan_and_reset_simulation)
- Allocator registers in the RTL check (rtl_pairing)
- B1 ECO on the routed A0 databases (b1_eco)
- Timetable of make signoff (signoff_timetable)
- Whole sign-off runs of B1 (signoff_b1)
- Hand-off views (handoff)
- Release runs (release)
- Core reset order and the top's shift constraints (core_reset)
