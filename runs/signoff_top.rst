First whole sign-off run on the top
===================================

``signoff run signoff/fdu.toml -j 2`` was started on the routed top of a
fresh clone at commit f123a51 (the flow's databases from commit bad48fc,
whose layout stages are the same). A first try at four jobs was ended by the
machine's memory: the run's own process held 30.7 GB when the kernel
stopped it. At two jobs it reported, in the first 38 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  crossings    3 of 3 items passed, 171 s
   FAIL  lvs          6 of 7 items passed, 531 s
           fail wells: 3 n-wells reach no tap (fill every row): 6.534,55.9575 um, 6.534,107.6625 um, 6.534,4.5225 um
   PASS  placement    4 of 4 items passed, 788 s
   PASS  grid         7 of 7 items passed, 880 s
   PASS  electrical   13 of 13 items passed, 2280 s
   PASS  parasitics   3 of 3 items passed, 2282 s
   PASS  slack        42 of 42 items passed, 2285 s
   PASS  corners      11 of 11 items passed, 2285 s

Setup, hold, recovery, removal and pulse width are met in both modes at
every corner. The first try had failed structure on the egress bits that
the interface drives as zero and the input bits it ignores; they are now
listed with their reason.

The three untapped n-wells sit at x = 6.5 um, in the west clock strip, where
the rows are blocked for placement between their end caps and the trunk's
buffers stand. The strip's rows need taps or fill that joins their wells.

The run had not finished when it was stopped, so clocks, sdc,
constrained, exceptions, gatesim, coverage, bench, mutants, macros, routing,
power, ir, drc, levels and record did not report. The static drop was
measured in an earlier layout-only run (runs/top_ir_mesh).

Second whole run
----------------

The top was rebuilt from its floorplan with the 108 um spine
(runs/top_congestion), the filled clock strip and the 5.4 um mesh
(runs/top_ir_mesh), at the layout of commit 8f9c9ea. The slice's own whole
run had passed first, and the top's configuration now names it, so each
slice counted with its 124.4 mW. ``make signoff_top_signoff
SIGNOFF_OPTIONS=--record`` ran the whole check at two jobs in 181 minutes,
most of them in DRC (286 sampled windows of 1,428) and the router check::

   PASS  lvs          7 of 7 items passed, 4418 s
   PASS  slack        42 of 42 items passed, 4680 s
   FAIL  rtl          5 of 6 items passed, 4687 s
           fail registers: 659 of 18584 registers' next states differ from the RTL: u_allocator.older[0][1], u_allocator.older[0][2], u_allocator.older[1][2], u_allocator.pending[0][0], u_allocator.pending[0][10] and 654 more
   PASS  ir           2 of 2 items passed, 6601 s
   PASS  routing      6 of 6 items passed, 8970 s
   PASS  mutants      2 of 2 items passed, 9777 s
   PASS  drc          3 of 3 items passed, 10852 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL fdu-a0 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS
     - met
     - +121.2 ps
   * - Hold slack, FF
     - met
     - +8.4 ps
   * - Static drop VDD / VSS
     - 2.735% / 3.69%
     - 1.501% / 1.505%
   * - LVS wells
     - 3 untapped n-wells
     - pass
   * - Clock latency / skew, top registers
     - 
     - 499 ps / 33 ps
   * - Mutants, all / control
     - 
     - 96.7% / 100%
   * - Power on the workload
     - 
     - 1,047 mW, 995 mW of it in the slices

The rtl check compares the netlist with the RTL register by register from
matching start states. In the allocator 51 registers of the beat slots' age
matrix and pending masks have next-state functions that differ there, and
the 608 request registers found no partner by name, so they are unmatched.
The equivalence proof of the routed netlist against the RTL, which lets
registers go unpaired, proves the whole top equal (``make equiv``)::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 8

The allocator is therefore listed under ``[[retimed]]`` in the top's
configuration, and ``signoff run --only rtl`` was run again after the
change (below). DRC judged 286 of the die's 1,428 windows, as the check
samples them; 757,301 markers in the 14 rules that stock blocks also break
were not judged.

With the ``[[retimed]]`` entry, ``signoff run signoff/fdu.toml --only rtl``
passed in 20 minutes::

   PASS  rtl          7 of 7 items passed, 1198 s
           note: not a full proof: 10 of 57273 compare points rest on 20000 random cycles (u_compactor.main_count[1], u_compactor.skid_count[1], u_control.current_evictions_q[2] and 7 more)

A whole run with the entry has not been made yet, so the top is not signed
off. The other 29 checks of the second run saw the same layout and
configuration apart from this entry.

Whole run of make signoff from a clean checkout
-----------------------------------------------

With the ``[[retimed]]`` entry narrowed to the four allocator arrays that
don't pair by name (runs/rtl_pairing), ``make signoff THREADS=4
SIGNOFF_OPTIONS=--record`` ran once in a fresh clone of commit 0b3a4f2 with
an empty build folder. It rebuilt both levels from the RTL and ran both whole
sign-off runs and every own check in 200 minutes (runs/signoff_timetable).
The top's run, on two cores, took 182 minutes and ended::

   PASS  rtl          7 of 7 items passed, 4562 s
   PASS  slack        42 of 42 items passed, 4699 s
   PASS  ir           2 of 2 items passed, 4885 s
   PASS  routing      6 of 6 items passed, 9075 s
   PASS  mutants      2 of 2 items passed, 9810 s
   PASS  drc          3 of 3 items passed, 10877 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 19 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdu-a0: 30 passed; not applicable: lock, frozen, antenna, record

The lock check had no lock to compare with in a clone outside the project's
workspace; ``signoff run --only lock`` passes in the project's checkout. The
figures equal those of the second run, because the flow rebuilt the same
layout: setup +121.2 ps at SS, hold +8.4 ps at FF, static drop 1.505%,
clock latency 499 ps and skew 33 ps on the top's registers, 1,047 mW on the
workload, mutants 96.7% of all and 100% of the control ones, 95,758
synthesized and 125,027 placed cells. The rtl check rests 10 of 57,273
compare points on random cycles, as it did alone. DRC judged 286 of the
die's 1,428 windows, as the check samples them, and 757,301 markers in the
14 rules that stock blocks also break were not judged. The faults check
planted the eight faults of the own checks that run in every whole run and
saw each caught.

The own checks of the same run, on the final netlists of both levels::

   PASS flat_timing setup func SS: WNS 52.7 ps, TNS 0.0 ps
   PASS flat_timing hold func FF: WNS 7.6 ps, TNS 0.0 ps
   PASS flat_timing setup shift SS: WNS 231.2 ps, TNS 0.0 ps
   PASS flat_timing hold shift FF: WNS 7.6 ps, TNS 0.0 ps
   PASS clock_check insertion func SS: 555.0 ps at u_allocator/entry_id[1][5][7]$_DFFE_PP_/CLK (limit 650 ps, 44,705 register clock pins)
   PASS clock_check skew func SS: 44.9 ps, from 510.1 ps at g_slice[1].u_slice/spare_band1_flop0/CLK (limit 120 ps)
   PASS vt_check whole design (fdu and 8 slices): SLVT 5.1% (12,993 of 254,739 cells, limit 32%)
   PASS ir_split sum: 1.864% (limit 3%)
   scan shift PASS: 16 chains
   four-state PASS
   PASS scan_chains: 16 chains traced of 16, 0 broken

The clock check judges no clock slew, because the constraints set no
clock-path transition limit; sign-off's clocks check read 24.6 ps at most.

Whole run with the credit replay, commit 92cfc72
------------------------------------------------

The next ``make signoff`` (``THREADS=4 TOP_SIGNOFF_JOBS=4
SIGNOFF_OPTIONS=--record``, a fresh clone of commit 92cfc72 with an empty
build folder, runs/signoff_timetable) ran the top's whole run with the
bench that replays a credit burst (runs/mutants). It took 173.7 minutes at
four jobs, 82 of them beside a B1 top run, and ended::

   PASS  rtl          7 of 7 items passed, 6982 s
   PASS  slack        42 of 42 items passed, 7284 s
   PASS  ir           2 of 2 items passed, 7406 s
   PASS  mutants      2 of 2 items passed, 9702 s
   PASS  routing      6 of 6 items passed, 9759 s
   PASS  drc          3 of 3 items passed, 10246 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 27 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdu-a0: 30 passed; not applicable: lock, frozen, antenna, record

The recorded figures are the same as those of commit 0b3a4f2, and
runs/signoff.csv did not change: setup +121.2 ps at SS, hold +8.4 ps at FF,
static drop 1.505%, clock latency 499 ps and skew 33 ps, 1,047 mW on the
workload, 95,758 synthesized and 125,027 placed cells. The mutant check now
catches 30 of 30 mutants and 20 of 20 control ones (100% and 100%, against
96.7% and 100% before the credit replay). The bench check ran 12 tests, the
contention test among them. The rtl check rested 30 of 57,296 compare
points on random cycles (10 of 57,273 at commit 0b3a4f2). DRC judged 286 of
the die's 1,428 windows. Every own check of both levels passed in the same
make signoff, with the figures of commit 0b3a4f2.
