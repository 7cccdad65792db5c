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
`make pictures` from the layout of commit 8f9c9ea, which every later commit
rebuilds unchanged. The allocator is the dense area at the west end of the
spine and the collector the one in its middle.

**Status: A0 and B1 are signed off at both levels; release 1.0 is not yet
declared.** The `make signoff` of commit 92cfc72, from a clean checkout
with an empty build folder, rebuilt both levels of both revisions
from the RTL to GDS, made the B1 changes on the routed A0 databases, and
gave SIGNOFF PASS for the A0 slice (28 checks), the A0 top (30 checks) and
the B1 slice (28 checks), with every own check of both revisions and the
empty XOR of the base layers (runs/signoff_timetable, runs/signoff_top,
runs/signoff_b1). Its B1 top step, first stopped beside the A0 top's run,
then ran to its end by a second make call on the same build and gave
SIGNOFF PASS with 30 checks (runs/signoff_b1, "Whole run"). The A0 RTL is
frozen at commit 6b01e1d. Later commits change records, documents and the
order in which make signoff may start its steps, and rebuild the same
layouts.

The next `make signoff`, from a clean checkout of commit 40d7bd9 under the
release bars (`SIGNOFF_OPTIONS=--release`) and with the two top runs side
by side (`TOP_SIDE_BY_SIDE=1`), rebuilt the same layouts, passed every own
check and the XOR again, and gave SIGNOFF PASS under the release bars for
both slices and for the A0 top (31 checks, all ten faults planted, figures
equal to the record; runs/release, "Release bars inside make signoff").
Side by side, the two top runs were slower than one after the other, since
their main processes don't fit the machine together; the B1 top's release
run was stopped after 22 passed checks, and A0's then ended alone, after
366.7 minutes of make signoff (runs/signoff_timetable).

Two things stand between this and release 1.0. make signoff takes longer
than the six hours allowed: about 6.7 hours with the top runs one after the
other, the best of three ways tried (`make_signoff_time` in
`signoff/pending`). That is a miss of the flow's run time, not of the
design, and it stays listed. And the release run of the B1 top has not yet
ended (runs/release).

## Targets and results, A0

Slack in ps at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, with 5% OCV and the specification's uncertainty.
Every figure comes from that `make signoff` run (commit 92cfc72), whose
figures equal those of the A0 run before it (commit 0b3a4f2), unless the
row names another source.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, uniform hashing | at least 11 identifiers a cycle | 12.58 | bench `+test=workload`, sign-off bench check |
| Beat to compacted output, no contention | at most 16 cycles | 13, required exactly on every such beat | bench `+test=latency` |
| Slice setup / hold at 1.1 GHz | 0 or more | +47.9 / +7.5 | slice whole sign-off run |
| Top setup / hold at 1.1 GHz | 0 or more | +121.2 / +8.4 | top whole sign-off run; the flow's extraction gives +107.5 / +9.0 |
| Flat setup / hold, func | 0 or more | +52.7 / +7.6 | own flat timing, both levels |
| Flat setup / hold, shift at 100 MHz | 0 or more | +231.2 / +7.6 | same |
| Clock insertion across the hierarchy | at most 650 ps | 555.0 | own clock check |
| Clock skew across the hierarchy | at most 120 ps | 44.9 | same |
| SLVT share | at most 32% | 5.1% (slice 2.5%, top 7.8%) | own Vt check |
| Partition start utilization | 62% | 62.0% | floorplan check |
| Die outline | slice at most 10,729 um2, top at most 136,206 um2 | 10,728.5 and 136,205.2 | sign-off goals |
| Channels between partitions | at most 12 um | 11.988 um, empty | floorplan check |
| Static IR drop, slice share | at most 0.5% | 0.358% | slice whole sign-off run |
| Static IR drop, top share | at most 2.5% | 1.505% | top whole sign-off run; runs/top_ir_mesh |
| Static IR drop, both levels | at most 3% | 1.864% | own IR split |
| Global-route overflow before detailed routing | none | 223 tracks over the held-back share, no edge short of real tracks | runs/top_congestion |
| Router violations | 0 | 0 and 0 | both routed levels |
| Slice DRC / LVS | clean | clean (DRC on 36 sampled windows) | slice whole sign-off run |
| Top DRC / LVS | clean | clean (DRC on 286 sampled windows) | top whole sign-off run |
| Equivalence, last netlist against the RTL | proved | proved at both levels | sign-off equiv, `make equiv` |
| RTL check | pass | pass, 30 of 57,296 points on random cycles, four allocator arrays listed as retimed | top whole sign-off run; runs/rtl_pairing |
| Coverage, lines and branches | at least 90% | 100% / 100% at both levels | sign-off coverage |
| Mutants caught, all / control | at least 85% and 70% | slice 93.3% and 100%, top 100% and 100% | sign-off mutants; runs/mutants |
| Own checks seen to fail | every one | 13 planted faults caught | sign-off faults; the 2 planted only with `--release` were caught in the A0 top's release run (commit 40d7bd9) |

Sizes: the slice synthesizes to 13,627 cells and the top to 95,758 (the
estimates were 32,000 and 38,000; runs/trial_synthesis). Routed, a slice
holds 16,214 cells and the top 125,027 without taps and fill, 254,739 in the
unit against the requirements' "about 290,000". The sizing parameter
`SUBTABLES` stays at 4, the top of its range. The slice is 70.956 x 151.200
um and the die 331.884 x 410.400 um.

## B1

The two B1 changes are patches in `eco/`, applied by `make b1_rtl` to a copy
of the frozen RTL, and `make b1` makes them on the routed A0 databases in
metal alone (runs/b1_eco).

| Figure | Slice | Top |
|---|---|---|
| Spare cells used (at most 30) | 8 | 14, both spare flops among them |
| Cells added, removed, moved, resized | 0 | 0 |
| Nets touched / other nets rerouted | 20 / 0 | 27 / 0 |
| Setup / hold after the change, flow's extraction | +52.4 / +6.9 ps | +105.2 / +8.2 ps |
| Equivalence with the resynthesized patched RTL | proved | proved, with the two spare flops mapped to their registers' names |
| XOR of every layer below M1 against A0 | empty | empty |
| Frozen comparison against A0 (sign-off) | 6 of 6 items | 6 of 6 items |
| Whole sign-off run | SIGNOFF PASS, setup +48.1 ps, hold +7.5 ps, mutants 93.3% and 100% (make signoff, commit 92cfc72; 29 checks with the lock at commit 4e1dce4) | SIGNOFF PASS, 30 checks, setup +121.2 ps, hold +3.8 ps, mutants 100% and 100%, frozen goals of zero met (make signoff step of commit 92cfc72, run to its end; runs/signoff_b1) |
| Slew at SS, sign-off's electrical check | pass | pass (whole run, commit 92cfc72); the first version had 10 pins over 320 ps |
| Setup at SS / hold at FF, sign-off's slack check | +48.1 / +7.5 ps (whole run) | +121.2 / +3.8 ps (whole run, commit 92cfc72) |
| Release run (`--release`) | SIGNOFF PASS, 29 checks, at commits 92cfc72 and 40d7bd9 (runs/release) | stopped after 22 passed checks beside A0's, at commit 40d7bd9; none has ended (runs/release) |

Across both levels, the B1 steps of make signoff, each run on its own on the
final B1 netlists, give a flat setup and hold of +52.4 and +7.6 ps in the
functional mode, a clock insertion of 555.1 ps with 44.9 ps of skew, and an
SLVT share of 5.1%. Scan shift passes through all 8 and 16 chains and the
four-state runs pass at RTL and on both netlists (runs/signoff_b1).

## Closed and open

Closed:

- Specification, interface, integration notes and the review table (doc/).
  The interface states the uncontended latency exactly (13 cycles) and
  settles B1's pass rule and its credit-hold flag.
- Reference model and throughput model (model/, runs/model_throughput).
- RTL of both levels, frozen at commit 6b01e1d, and the self-checking bench;
  coverage 100% of lines and branches; mutants above the bars, with each
  survivor answered in runs/mutants.
- The flow of both levels to GDS, rebuilt from committed files: designed
  floorplans, grids, scan chains stitched by location, the top's own trunk
  and H-tree, routing with no violation, and a GDS that a rebuild reproduces
  byte for byte.
- A0 sign-off: `make signoff` from a clean checkout with SIGNOFF PASS at
  both levels and every own check passing, with its timetable and peak
  memory, last at commit 92cfc72 with the credit-hold check in the bench
  (runs/signoff_timetable).
- Own checks registered as faults, each seen to fail on a planted bug
  (tests/faults, tests/cases).
- Pictures of the routed levels and the top's congestion map (`make
  pictures`, doc/integration.rst).
- The B1 RTL patches, the ECO stages of both levels, the gate count, the
  equivalence proofs, the empty XOR of the base layers and the frozen
  comparison against A0 at both levels.
- B1 sign-off at both levels: SIGNOFF PASS for the slice in the make
  signoff of commit 92cfc72, and for the top in that make signoff's step
  run to its end on the same build, with every own check on the B1
  netlists of both levels (runs/signoff_b1).
- Release runs of both slices (commits 92cfc72 and 40d7bd9) and of the A0
  top (commit 40d7bd9, from a clean checkout): SIGNOFF PASS under the
  release bars, with the recorded figures (runs/release).
- make signoff runs both revisions: the B1 flow, proofs, XOR, both B1 whole
  runs and the own checks on the B1 netlists (flow/checks.mk).
- Hand-off views of both levels and both revisions (`make handoff`,
  runs/handoff), listed with their use and what B1 changes in the
  integration notes.
- CI runs B1's bench and mutants at the top and the ECO stages with their
  proofs beside A0's checks.
- The A0 top's mutant survivor 7 (bit 9 of `CREDIT_HOLDS`) is caught by a
  replayed credit burst, seen on a copy with the bit stuck. Sign-off's
  mutant check on this bench catches all 30 top mutants, in the whole run
  of commit 92cfc72 too (runs/mutants, runs/signoff_top).

Open:

- make signoff of both revisions takes about 6.7 hours against six, with
  the top runs one after the other: each takes about three hours whatever
  its job count, on about two busy cores. Side by side, measured from a
  clean checkout of commit 40d7bd9, the two top runs were slower still,
  because their main processes of 27 to 30 GB each don't fit the 47 GB
  machine together. Three ways have missed, and the item stays in
  `signoff/pending` (runs/signoff_timetable, `make_signoff_time`).
- Release 1.0 is not declared: three of the four configurations have
  passed their release runs at commit 40d7bd9 (both slices and the A0
  top), and the B1 top has no release run that ended; it needs about three
  hours alone (runs/release).
- B1 lowers the top's worst hold at FF from +8.4 to +3.8 ps in sign-off's
  slack check (whole run, commit 92cfc72), and from +9.0 to +8.2 ps on the
  flow's extraction, on the scan hop out of the spare flop that moved to the
  AXI clock leaf into `u_allocator/entry_id[0][3][22]`. The flat hold stays
  at +7.6 ps. It meets, with the 8 ps hold uncertainty inside, but it is
  the smallest margin of the design (runs/b1_eco, runs/signoff_b1).
- Global routing of the top ends with 223 tracks over the share that it
  holds back, each on an edge that still has free tracks; the router stops
  there (runs/top_congestion). Detailed routing then closes clean.
- The four allocator arrays under `[[retimed]]` pair by name only once the
  RTL declares them as packed vectors, which the frozen RTL can't
  (runs/rtl_pairing).
- The credit-hold check assumes that one burst from the same idle state
  always adds the same count, which the interface does not state; the "set
  wins" rule of `CREDIT_HOLD` can't be seen at the ports, so the bench
  checks the cases on either side of the clear (runs/mutants).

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
