# Sogamoso-FDU

Sogamoso-FDU is the frontier deduplication unit of one graph cluster of a
graph-analytics accelerator. Every cycle it can take a beat of sixteen 32-bit
vertex identifiers from edge expansion. It drops those it has seen recently
and hands the survivors to the frontier writer, compacted in lane order with
a count. It is built in ASAP7 at 1.1 GHz as a top level `fdu` with eight
hardened slice partitions `fdu_slice`. Each slice holds four sub-tables, and
each sub-table is an open-addressing hash table of 1,024 slots in four
`fakeregfile_128x64` register-file macros, 128 macros in all. The base
revision is A0; B1 is a later metal-only respin.

![Placed top level: eight slices in two rows facing the spine](doc/images/fdu_placed.png)

The picture is the placed top without its supply mesh, made by
`make readme_picture` (flow/common/image.tcl) from the flow at commit
8f9c9ea. The allocator is the dense area at the west end of the spine and
the collector the one in its middle.

**Status: not signed off.** The slice passes its whole sign-off run
(SIGNOFF PASS, 27 checks, runs/signoff_slice). The top's whole run
passed 29 checks and failed one, rtl, on allocator registers that
synthesis changed and that the equivalence proof covers; with those
registers listed as retimed the rtl check alone then passed
(runs/signoff_top).
The A0 RTL is frozen at commit 6b01e1d. The open items are
listed below. `signoff/pending` is empty, because no check of the last runs
is left failing.

## Targets and results

Slack in ps at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, with 5% OCV and the specification's uncertainty. The
layout figures come from the flow at commit 8f9c9ea, whose layout stages
are those of the later commits.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, uniform hashing | at least 11 identifiers a cycle | 12.58 | bench `+test=workload`, sign-off bench check |
| Beat to compacted output, no contention | at most 16 cycles | 13 | bench `+test=latency`, same run |
| Slice setup / hold at 1.1 GHz | 0 or more | +47.9 / +7.5 | slice whole sign-off run (runs/signoff_slice) |
| Top setup / hold at 1.1 GHz | 0 or more | +121.2 / +8.4 | top whole sign-off run (runs/signoff_top); the flow's extraction gives +107.5 / +9.0 |
| Flat setup / hold, func | 0 or more | +52.7 / +7.6 | own flat timing, both levels (runs/own_checks) |
| Flat setup / hold, shift at 100 MHz | 0 or more | +231.2 / +7.6 | same |
| Clock insertion across the hierarchy | at most 650 ps | 555.0 | own clock check, same |
| Clock skew across the hierarchy | at most 120 ps | 44.9 | same |
| SLVT share | at most 32% | 5.1% (slice 2.5%, top 7.8%) | own Vt check, same |
| Partition start utilization | 62% | 62.0% | slice floorplan |
| Channels between partitions | at most 12 um | 11.988 um, empty | floorplan check |
| Static IR drop, slice share | at most 0.5% | 0.358% | slice whole sign-off run |
| Static IR drop, top share | at most 2.5% | 1.501% VDD, 1.505% VSS | top whole sign-off run; runs/top_ir_mesh |
| Static IR drop, both levels | at most 3% | 1.864% | own IR split |
| Global-route overflow before detailed routing | none | 223 tracks over the held-back share, no edge short of real tracks | runs/top_congestion |
| Router violations | 0 | 0 and 0 | both routed levels |
| Slice DRC / LVS | clean | clean (DRC on 36 sampled windows) | slice whole sign-off run |
| Top DRC / LVS | clean | clean (DRC on 286 sampled windows) | top whole sign-off run |
| Equivalence, last netlist against the RTL | proved | proved at both levels | `make equiv`, sign-off equiv |
| Coverage, lines and branches | at least 90% | 100% / 100% at both levels | sign-off coverage |
| Mutants caught, all / control | at least 26 of 30 and 14 of 20 | slice 90% and 100%; top 96.7% and 100% | sign-off mutants, runs/mutants |

Sizes: the slice synthesizes to 13,627 cells and the top to 95,766 (the
estimates were 32,000 and 38,000; runs/trial_synthesis). Routed, a slice
holds 16,214 cells and the top 125,027 without taps and fill, 254,739 in the
unit against the requirements' "about 290,000". The sizing parameter
`SUBTABLES` stays at 4, the top of its range. The slice is 70.956 x 151.200
um and the die 331.884 x 410.400 um.

## Closed and open

Closed:

- Specification, interface, integration notes and the review table, with
  every finding tied to a bench run or a run record (doc/).
- Reference model with its self-test, and a cycle-level throughput model at
  12.7 identifiers a cycle (model/, runs/model_throughput).
- RTL of both levels, frozen at commit 6b01e1d; the self-checking bench
  with twelve runs, all passing; coverage at 100% of lines and branches,
  run in CI since the freeze; mutants caught above the bars at both levels,
  with the survivors argued in runs/mutants.
- The flow of both levels to GDS: designed floorplans, grids, scan chains
  stitched by location (8 per slice, 16 at the top), the top's own trunk and
  H-tree, routing with no violation.
- The slice's whole sign-off run: SIGNOFF PASS, with runs/signoff.csv
  written by it.
- The top's static IR drop, now under its share with a denser M8 and M9
  mesh (runs/top_ir_mesh), and the untapped wells of the clock strip, now
  filled.
- Own checks: floorplan and scan targets, the routed-level landing rules,
  scan shift through every chain, a four-state reset simulation, flat
  timing, clock insertion and skew, SLVT share, the IR split.

Open:

- The top's whole run failed rtl: 659 allocator registers no longer pair
  one to one with the RTL's. They are now listed as retimed, since the
  equivalence proof covers them, and `signoff run --only rtl` then passed
  (7 of 7 items, 10 of 57,273 compare points resting on random cycles).
  The top has not yet had a whole run with that entry, so it is not signed
  off.
- Global routing of the top ends with 223 tracks over the share that it
  holds back, each on an edge that still has free tracks; the router stops
  there (runs/top_congestion). Detailed routing then closes clean.
- The B1 changes and their metal-only ECOs, and the KLayout XOR of the base
  layers. A trial of the slice change on a scratch copy kept +115 to +144 ps
  on the decide loop (runs/slice_routing).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fdu_pkg.sv` holds the sizes, the hash matrix and the register map |
| `tb/` | Self-checking top-level testbench, the macro's behavioral model and cell models for netlist simulation |
| `tests/` | Benches of the scan-shift and four-state simulations |
| `model/` | Python reference model of the verdicts and the cycle-level throughput model |
| `doc/` | Specification, interface, integration notes and the design review table (reStructuredText) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Layout scripts per stage (`common/`, `fdu_slice/`, `fdu/`) and the make fragments |
| `tools/` | The make include with the tool commands, the synthesis, equivalence and simulation parts, and which tool runs each step (`tools/README.rst`) |
| `signoff/` | Sign-off configurations, the top's feed points and the open-items list (`signoff/pending`) |
| `designs/` | Design descriptions read by sign-off |
| `scripts/` | Stamps, file lists and the project's own checks |
| `runs/` | The table of runs and a record of each run that decided something |

## Building and testing

The flow needs the EDA tools listed in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the project's sign-off
command `signoff`, which judges every level and is the only thing that signs
it off. Make `build/` a link to a folder under `/var/cache` first; it is not
committed.

    make place          # both levels through detailed placement
    make top_final      # both levels through routing and GDS
    make signoff        # every level from scratch, sign-off and own checks
    make ci             # the landing checks

The test command, which CI runs, is `make ci`. It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels beside the
flow, the flow at full size through routing at both levels,
`signoff run --early` on each placed level, the floorplan and scan target
check, the equivalence proof of each level's routed netlist, and the landing
rules on the routed levels. In a fresh clone of commit 2df91d0 it passed in
30 minutes at four threads.
