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
`make readme_picture` (flow/common/image.tcl) from the flow at commit f37bc75.
The allocator is the dense area at the west end of the spine and the
collector the one at the east end.

**Status: not signed off.** Both levels are placed, routed and streamed to
GDS at full size. In the slice's whole sign-off run every check passed but
three: the mutant score, since answered by better tests; gate-level
simulation, since mended; and the run record. The top's static IR drop is
over its share. Its first whole run passed slack at every mode and corner
and failed LVS on three untapped wells in the clock strip before the
session ended (runs/signoff_top). The open
items are listed below and in `signoff/pending`.

## Targets and results

Slack in ps at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, with 5% OCV and the specification's uncertainty.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, uniform hashing | at least 11 identifiers a cycle | 12.58 | bench `+test=workload`, sign-off bench check, commit 6d300ce |
| Beat to compacted output, no contention | at most 16 cycles | 13 | bench `+test=latency`, same run |
| Slice setup / hold at 1.1 GHz | 0 or more | +47.9 / +7.5 | sign-off timing on the routed slice, commit 2a1a3da |
| Top setup / hold at 1.1 GHz | 0 or more | +102.5 / +0.3; sign-off slack passes in both modes at every corner | the flow's extraction, commit f37bc75; sign-off slack, runs/signoff_top |
| Flat setup / hold, func | 0 or more | +52.7 / +0.1 | own flat timing, both levels, routed top of 12:51 (runs/own_checks) |
| Flat setup / hold, shift at 100 MHz | 0 or more | +156.4 / +0.1 | same |
| Clock insertion across the hierarchy | at most 650 ps | 599.2 | own clock check, same |
| Clock skew across the hierarchy | at most 120 ps | 81.1 | same |
| SLVT share | at most 32% | 6.7% (slice 2.5%, top 10.9%) | own Vt check, same |
| Partition start utilization | 62% | 62.0% | slice floorplan |
| Channels between partitions | at most 12 um | 11.988 um, empty | floorplan check |
| Static IR drop, slice share | at most 0.5% | 0.358% | sign-off ir on the routed slice |
| Static IR drop, top share | at most 2.5% | VDD 2.735%, VSS 3.69% (missed) | sign-off layout on the routed top, runs/own_checks |
| Router violations | 0 | 0 and 0 | both routed levels |
| Slice DRC / LVS | clean | clean | sign-off decks on the slice |
| Top DRC / LVS | clean | DRC not reached; LVS fails on 3 untapped wells | runs/signoff_top |
| Equivalence, last netlist against the RTL | proved | proved at both levels | `make equiv` |
| Coverage, lines and branches | at least 90% | 100% / 100% | sign-off coverage |
| Mutants caught, all / control | at least 26 of 30 and 14 of 20 | top 29 and 20, slice 27 and 20 | sign-off mutants, runs/mutants |

Sizes: the slice synthesizes to 13,637 cells and the top to 95,766 (the
estimates were 32,000 and 38,000; runs/trial_synthesis). Routed, a slice
holds 16,214 cells and the top 133,461, about 263,000 in the unit against
the requirements' 290,000. The sizing
parameter `SUBTABLES` stays at 4, the top of its range. The slice is
70.956 x 151.200 um and the die 331.884 x 397.980 um.

## Closed and open

Closed:

- Specification, interface, integration notes and the review table, with
  every finding tied to a bench run or a run record (doc/).
- Reference model with its self-test, and a cycle-level throughput model at
  12.7 identifiers a cycle (model/, runs/model_throughput).
- RTL of both levels; the self-checking bench with twelve runs, all
  passing; coverage at 100% of lines and branches; mutants caught above the
  bars at both levels, with the four survivors argued in runs/mutants.
- The flow of both levels to GDS: designed floorplans, grids, scan chains
  stitched by location (8 per slice, 16 at the top), the top's own trunk and
  H-tree, routing with no violation.
- Own checks: floorplan and scan targets, the routed-level landing rules,
  scan shift through every chain, a four-state reset simulation, flat
  timing, clock insertion and skew, SLVT share, the IR split.

Open:

- The top's static IR drop (VDD 2.735%, VSS 3.69% against 2.5%). A 5.4 um
  M8/M9 mesh brought the flow's estimate under 2.5% but left 267 router
  violations on M7 (runs/own_checks).
- The top's whole sign-off run: LVS fails on three untapped wells in the
  west clock strip, and the checks after slack did not report before the
  session ended (runs/signoff_top). The run record (runs/signoff.csv).
- Hold at FF is thin at the top (+0.3 ps in the flow, +0.1 ps flat).
- Global routing of the top still reports about 13,800 tracks of overflow
  before detailed routing, which then closes with no violation.
- RTL freeze, the B1 changes and their metal-only ECOs, and the KLayout XOR
  of the base layers. A trial of the slice change on a scratch copy kept
  +115 to +144 ps on the decide loop (runs/slice_routing).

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
`signoff run --only lock,design,bench,mutants` at both levels beside the
flow, the flow at full size through routing at both levels,
`signoff run --early` on each placed level, the floorplan and scan target
check, the equivalence proof of each level's routed netlist, and the landing
rules on the routed levels.
