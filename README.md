# Sogamoso-FDU

Sogamoso-FDU is the frontier deduplication unit of one graph cluster of a
graph-analytics accelerator. Every cycle it can take a beat of sixteen 32-bit
vertex identifiers from edge expansion. It drops those it has seen recently
and hands the survivors to the frontier writer, compacted in lane order with
a count. It is built in ASAP7 at 1.1 GHz as a top level `fdu` with eight
hardened slice partitions `fdu_slice`. Each slice holds four sub-tables, and
each sub-table is an open-addressing hash table of 1,024 slots in four
`fakeregfile_128x64` register-file macros, 128 macros in all. The base
revision is A0. B1 is a metal-only respin with two changes.

![Routed top level: eight slices in two rows facing the spine](doc/images/top_routed.png)

The picture is the routed top without its supply mesh and fill, made by
`make pictures` from the layout of commit 6d923ac. Commit a322e0b and later
ones build a top whose spine is 0.54 um lower, with the same floorplan
otherwise. The allocator is the dense area at the west end of the
spine and the collector the one in its middle.

**Status: the four configurations, A0 and B1 at each level, are signed
off on the current layouts. Release 1.0 is not declared.**

| Configuration | Verdict | Run | Commit |
|---|---|---|---|
| A0 slice | SIGNOFF PASS, 28 checks | `make signoff`, clean checkout, empty build folder | 40c28ea |
| B1 slice | SIGNOFF PASS, 28 checks | same | 40c28ea |
| A0 top | SIGNOFF PASS, 30 checks | `make signoff_top_signoff SIGNOFF_OPTIONS=--record`, clean checkout, alone on the machine | 0fb1015 |
| B1 top | SIGNOFF PASS, 30 checks | `make signoff_b1_top_signoff SIGNOFF_OPTIONS=--record`, clean checkout | 24faa66 |

Every later commit builds the same layouts: the slices since commit
40c28ea, the A0 top since a322e0b and the B1 top since 6384852; the
commits after 0fb1015 change documents and records only. Every own check
of both revisions passes on these layouts, those of the B1 top since the
chain order was mended (runs/signoff_timetable, runs/b1_eco). In a clone
the lock comparison has no lock folder beside it and is N/A; `signoff
lock` passes in the project's checkout. The A0 top's run: setup +19.6 ps
at SS and hold +7.2 ps at FF in the functional mode and +229.1 ps setup in
shift, IR drop 1.506% (1.864% with the slice's share, at most 3%), DRC 0
violations in 286 windows, LVS, equivalence, the RTL check, mutants 30 of
30 and 20 of 20, planted faults 10 of 10 and 1,047.6 mW; lock, frozen,
antenna and record are N/A (runs/signoff_timetable).

Two faults changed the laid-out design (runs/core_reset). On a core reset
the AXI4-Lite port could take a transfer while the register file behind it
was already in reset, so the register file now enters the reset only once
the port has closed (commit 6d923ac). And the top's shift constraints held
`scan_en` at 1, which stops the clock at every clock gate in the timer;
`scan_en` is now left free, and an own check holds every register clock
pin to an arrival in each mode (commit 8d45bb1). The A0 top was laid out
again with its frozen outline (commit a322e0b), and the B1 top change was
made anew on that layout (runs/b1_eco). The slice's layout is the same as
before.

Open before release 1.0: the release runs of all four configurations
(those of commit 40d7bd9 were made on the layout before these changes), and
make signoff's run time, which stays over six hours for both revisions
(`make_signoff_time` in `signoff/pending`).

## Targets and results, A0

Slack in ps at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, with 5% OCV and the specification's uncertainty.
Slice figures come from the `make signoff` of commit 40c28ea, top
figures from the A0 top's whole run of commit 0fb1015 (SIGNOFF PASS;
runs/signoff_timetable) and flat figures from the runs of commit a322e0b,
unless the row names another source; every commit since a322e0b builds
the same layouts.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, uniform hashing | at least 11 identifiers a cycle | 12.58 | bench `+test=workload`, sign-off bench check |
| Beat to compacted output, no contention | at most 16 cycles | 13, required exactly on every such beat | bench `+test=latency` |
| Slice setup / hold at 1.1 GHz | 0 or more | +47.9 / +7.5 | slice whole sign-off run |
| Top setup / hold at 1.1 GHz | 0 or more | +19.6 / +7.2 | slack check of the top's whole run, both modes; the flow's extraction gives +30.0 / +7.7 |
| Flat setup / hold, func | 0 or more | +24.4 / +7.6 | own flat timing, both levels |
| Flat setup / hold, shift at 100 MHz | 0 or more | +230.8 / +7.6 | same, with every gated register clocked |
| Clock arrival at every register clock pin | all, in each mode | all 3,270 of the slice and 18,682 of the top, func and shift | own clock arrival check |
| Clock insertion across the hierarchy | at most 650 ps | 564.0 | own clock check |
| Clock skew across the hierarchy | at most 120 ps | 57.6 | same |
| No AXI4-Lite transfer while the register file is in reset | none | none in 231 core resets around accesses; 18 on the RTL before the change | own core reset run, A0 and B1 RTL |
| SLVT share | at most 32% | 5.0% (slice 2.5%, top 7.6%) | own Vt check |
| Partition start utilization | 62% | 62.0% | floorplan check |
| Die outline | slice at most 10,729 um2, top at most 136,206 um2 | 10,728.5 and 136,205.2 | sign-off goals |
| Channels between partitions | at most 12 um | 11.988 um, empty | floorplan check |
| Static IR drop, slice share | at most 0.5% | 0.358% | slice whole sign-off run |
| Static IR drop, top share | at most 2.5% | 1.506%, at slices 2 and 7 | top's whole run |
| Static IR drop, both levels | at most 3% | 1.864% | own IR split on the top's whole run and the slice's |
| Global-route overflow before detailed routing | none | 150 tracks over the held-back share on 149 edges, none short of real tracks | the flow's global route (runs/core_reset) |
| Router violations | 0 | 0 and 0 | both routed levels |
| Slice DRC / LVS | clean | clean (DRC on 36 sampled windows) | slice whole sign-off run |
| Top DRC / LVS | clean | clean (DRC 0 in 286 sampled windows) | top's whole run |
| Equivalence, last netlist against the RTL | proved | proved at both levels | sign-off equiv |
| RTL check | pass | pass | top's whole run; runs/rtl_pairing |
| Coverage, lines and branches | at least 90% | 100% / 100% at the slice; the top's coverage check passed | sign-off coverage |
| Mutants caught, all / control | at least 85% and 70% | slice 93.3% and 100%; top 100% (30 of 30) and 100% (20 of 20) | sign-off mutants, whole runs; runs/mutants |
| Own checks seen to fail | every one | 10 of 10 planted faults fail their checks; 2 more are planted only at a release | sign-off faults, top's whole run; runs/own_checks, runs/core_reset |

Sizes: the slice synthesizes to 13,627 cells and the top to about 96,700 (the
estimates were 32,000 and 38,000; runs/trial_synthesis). Routed, a slice
holds 16,214 cells and the top 126,499 without taps and fill, 256,211 in
the unit against the requirements' "about 290,000". The
sizing parameter `SUBTABLES` stays at 4, the top of its range. The slice is
70.956 x 151.200 um and the die 331.884 x 410.400 um.

## B1

The two B1 changes are patches in `eco/`, applied by `make b1_rtl` to a copy
of the A0 RTL, and `make b1` makes them on the routed A0 databases in metal
alone (runs/b1_eco). The top's change finds its nets by query on the
current A0 layout; the script for the A0 top layout of commit a9f5b8c stays
in `flow/eco/superseded/`, outside the build.

| Figure | Slice | Top |
|---|---|---|
| Spare cells used (at most 30) | 8 | 14, both spare flops among them |
| Cells added, removed, moved, resized | 0 | 0 |
| Nets touched / other nets rerouted | 20 / 0 | 27 / 0 |
| Setup / hold after the change, flow's extraction | +52.4 / +6.9 ps | +10.3 / +4.7 ps, as in A0 |
| Equivalence with the resynthesized patched RTL | proved | proved, with the two spare flops mapped to their registers' names |
| XOR of every layer below M1 against A0 | empty | empty |
| Frozen comparison against A0 (sign-off) | 6 of 6 items | 6 of 6 items (whole run of commit 24faa66) |
| Whole sign-off run | SIGNOFF PASS, 28 checks, setup +48.1 ps, hold +7.5 ps, mutants 93.3% and 100% (make signoff, commit 40c28ea) | SIGNOFF PASS, 30 checks, setup +19.6 ps, hold +7.2 ps, IR drop 1.506%, DRC 0, mutants 100% and 100% (commit 24faa66; runs/signoff_timetable) |
| Slew at SS, sign-off's electrical check | pass | pass (whole run of commit 24faa66); a first version of the new change failed with `axi_wdata[2]` meeting logic before a buffer |
| Setup at SS / hold at FF, sign-off's slack check | +48.1 / +7.5 ps (whole run) | +19.6 / +7.2 ps, shift +229.1 / +7.2 ps (whole run of commit 24faa66) |
| Release run (`--release`) | not yet run on this build; SIGNOFF PASS at commit 40d7bd9 (runs/release) | none has ended (runs/release) |

The B1 own checks pass on the final B1 netlists. Those of the slice and
the RTL ran as make signoff steps in the clean checkout of commit a322e0b.
There the B1 top's scan shift step failed on a chain that the change had
forked, and those of the B1 top ran again on commit 6384852 in the
project's build: flat setup and hold of +25.0 and +7.6 ps in the functional
mode and +230.8 and +7.6 ps in shift, a clock insertion of 564.0 ps with
57.6 ps of skew, a clock arrival at every register clock pin in both modes,
an SLVT share of 5.0%, scan shift through all 16 chains, and the four-state
run on both netlists. The core reset run passes on the B1 RTL
(runs/b1_eco, runs/signoff_timetable).

## Closed and open

Closed:

- Specification, interface, integration notes and the review table (doc/).
  The interface states the uncontended latency exactly (13 cycles), settles
  B1's pass rule and its credit-hold flag, and says from which edge a core
  reset stops the AXI4-Lite port and how each access is then answered.
- Reference model and throughput model (model/, runs/model_throughput).
- RTL of both levels, with the register file's reset behind the port at
  commit 6d923ac, and the self-checking bench; coverage and mutants above
  the bars, with each survivor answered in runs/mutants.
- The flow of both levels to GDS, rebuilt from committed files: designed
  floorplans, grids, scan chains stitched by location, the top's own trunk
  and H-tree, routing with no violation, and a GDS that a rebuild
  reproduces byte for byte.
- A0 slice sign-off: SIGNOFF PASS in the `make signoff` of commit 40c28ea
  from a clean checkout, with every own check of both revisions passing, the
  B1 top's once its chain order was mended (runs/signoff_timetable).
- Constraints by mode with every register clock pin of both levels clocked
  in each mode, held by `make clock_arrival_check` (runs/own_checks).
- Own checks registered as faults, each seen to fail on a planted bug
  (tests/faults, tests/cases).
- Pictures of the routed levels and the top's congestion map (`make
  pictures`, doc/integration.rst).
- The B1 RTL patches, the ECO stages of both levels, the gate count, the
  equivalence proofs, the empty XOR of the base layers, and the frozen
  comparison against A0 at both levels.
- B1 slice sign-off: SIGNOFF PASS in the make signoff of commit 40c28ea,
  whose slice layout every later commit rebuilds unchanged.
- A0 top sign-off: SIGNOFF PASS in the whole run of commit 0fb1015 from a
  clean checkout (`make signoff_top_signoff SIGNOFF_OPTIONS=--record`),
  with the IR split at 1.864% of 3% (runs/signoff_timetable).
- B1 top sign-off: SIGNOFF PASS in the whole run of commit 24faa66 from a
  clean checkout (`make signoff_b1_top_signoff SIGNOFF_OPTIONS=--record`),
  with the B1 IR split at 1.864% of 3% (runs/signoff_timetable).
- Hand-off views of both levels and both revisions (`make handoff`,
  runs/handoff), written again from the current layouts.
- CI runs B1's bench and mutants at the top, the ECO stages with their
  proofs and the core reset run of both revisions beside A0's checks.

Open:

- Release 1.0 is not declared. The release runs of commit 40d7bd9 (both
  slices and the A0 top) were made on the layout before the core-reset
  change and don't stand for the current design, and no B1 top release run
  has ended (runs/release).
- make signoff of both revisions takes longer than six hours with the top
  runs one after the other: each took about three hours on the layout
  before the core-reset change and about five on the current one (A0 top
  alone, commits 5b1fc6d and 0fb1015), whatever its job count, on about
  two busy cores. Side by side, measured from a clean checkout of commit
  40d7bd9, the two top runs were slower still, because
  their main processes of 27 to 30 GB each don't fit the 47 GB machine
  together. Three ways have missed, and the item stays in `signoff/pending`
  (runs/signoff_timetable, `make_signoff_time`).
- The top's margins are smaller on the current layout: setup +19.6 ps at
  SS, on `in_valid` into an ingress clock gate's enable through a hold
  buffer, and hold +7.2 ps at FF, against +121.2 and +8.4 ps on the
  layout before the change. They meet, with the uncertainties inside
  (runs/core_reset).
- Global routing of the top ends with 150 tracks over the share that it
  holds back, each on an edge that still has free tracks; the router stops
  there (runs/top_congestion). Detailed routing then closes clean.
- The four allocator arrays under `[[retimed]]` pair by name only once the
  RTL declares them as packed vectors (runs/rtl_pairing).
- The credit-hold check assumes that one burst from the same idle state
  always adds the same count, which the interface does not state; the "set
  wins" rule of `CREDIT_HOLD` can't be seen at the ports, so the bench
  checks the cases on either side of the clear (runs/mutants).
- The register file's reset order can't be seen at the ports, so the sign-off
  bench can't tell it; only the core reset run, which looks inside the
  design, checks it, and on the RTL alone, with the port open at the fall.
  The bench's ingress driver never changes or withdraws a beat while
  `in_ready` is low, which the interface allows, and no test covers a write
  taken just before an AXI4-Lite reset, whose outcome the interface leaves
  free. The comment in `fdu_axi_slave.sv` on state seen between an
  AXI4-Lite reset and its release still says such state never starts a
  core access, which that case contradicts.
- The three SPEF corners of each level are copies of one extraction, since
  the kit's extraction rules hold one process corner.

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
    make b1             # B1: patched RTL, ECOs on the routed A0 levels, proofs, XOR
    make handoff        # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and revisions
    make signoff        # both revisions from scratch, sign-off and own checks
    make ci             # the landing checks
    make pictures       # pictures of the routed levels and the congestion map

`make signoff` runs A0 and B1. Up to the end of the A0 top run it took 222
minutes at commit 92cfc72, with up to 46 GB for the top's sign-off run, so
run nothing large beside it (runs/signoff_timetable). B1's top run needs
about 50 GB, more than this 47 GB machine has, so give the machine a swap
file of about 16 GB first; it passed with 40 to 56 GB of swap
(runs/signoff_b1). Both revisions together take about 6.7 hours. `TOP_SIGNOFF_JOBS` sets the jobs of each top run (two by
default), and `TOP_SIDE_BY_SIDE=1` starts the B1 top run beside A0's, which
needs about 56 GB of swap and, measured, was slower than the default. `make handoff` writes into `build/handoff/REV/LEVEL`; the integration
notes list each view.

The test command, which CI runs, is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` on A0 at both levels and `--only
lock,design,bench,mutants` on B1 at the top, the flow at full size through
routing at both levels, `signoff run --early` on each placed level, the
floorplan and scan target check, the equivalence proof of each level's
routed netlist, the landing rules on the routed levels, and `make b1`. Only
one top-level mutant check runs at a time, because each builds a proof model
of up to 19 GB. In a fresh clone of commit 2a582c7 with an empty home folder
it passed in 95 minutes at four threads. The machine held at most 32 GB in
its first hour, before another run shared the machine.
