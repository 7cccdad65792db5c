Whole sign-off runs of B1
=========================

B1 is signed off with its own configurations, ``signoff/fdu_slice_b1.toml``
and ``signoff/fdu_b1.toml``. They include the same limits as A0, read the
patched RTL and the layouts that the ECO stages made, and compare each level
with the routed A0 database under ``[frozen]`` with goals of zero cells
added, removed, resized or moved.

Slice
-----

The first whole run (``signoff run -j 8 --record``, at commit 2fbf637) gave
SIGNOFF PASS with 29 checks in 44 minutes. The bench was being extended
while it ran, and its gate-level run of the synthesized netlist compiled a
newer bench than its other runs, so the run was repeated with ``make
signoff_b1_slice_signoff SIGNOFF_OPTIONS=--record`` (six jobs) at commit
4e1dce4, whose bench and design files the later commits leave unchanged. It
took 51 minutes beside a CI run and ended::

   PASS  frozen       6 of 6 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 95 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  bench        7 of 7 items passed, 1910 s
   PASS  coverage     3 of 3 items passed, 1961 s
   PASS  ir           2 of 2 items passed, 2164 s
   PASS  gatesim      8 of 8 items passed, 3029 s
   PASS  drc          3 of 3 items passed, 3040 s
   PASS  mutants      2 of 2 items passed, 3067 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fdu_slice-b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - A0
     - B1
   * - Setup / hold slack, ps
     - +47.9 / +7.5
     - +48.1 / +7.5
   * - Static IR drop
     - 0.358%
     - 0.358%
   * - Power on the workload
     - 124.4 mW
     - 124.4 mW
   * - Synthesized cells
     - 13,627
     - 13,445
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (20 nets rerouted)
   * - Mutants caught, all / control
     - 93.3% / 100%
     - 93.3% / 100%
   * - Sustained rate, identifiers a cycle
     - 12.58
     - 12.58

The synthesized count is that of the resynthesized patched RTL, which the
equivalence check compares with the ECO netlist; the layout keeps A0's
cells. The two survivors are A0's slice survivors 4 and 7 (runs/mutants).
The contention test ran with the credit replay (``credit replay: 6 bursts
of 365 holds each``).

The ``make signoff`` of commit 92cfc72, in a fresh clone with an empty build
folder (runs/signoff_timetable), rebuilt the B1 slice from the routed A0
slice and ran its whole run again, at six jobs beside the A0 slice's run.
It took 46.5 minutes and ended::

   PASS  bench        7 of 7 items passed, 1843 s
   PASS  gatesim      8 of 8 items passed, 2661 s
   PASS  drc          3 of 3 items passed, 2766 s
   PASS  mutants      2 of 2 items passed, 2784 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fdu_slice-b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had no lock to compare with in a clone outside the
project's workspace, so it counts 28 passed checks against 29; its recorded
figures equal the ones above, and runs/signoff.csv did not change.

Top
---

Two attempts ran out of memory. The run's main process holds the parsed
layouts, about 30 GB for B1 against 28 GB for A0, because the frozen check
also reads the routed A0 top. The mutant check then proves its mutants on a
flattened copy of the RTL, in which the 128 register-file models become
flops, and two such processes took 14.4 and 4.5 GB at once.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Jobs
     - Ended after
     - Memory at the end
   * - 3
     - 34.5 min
     - main process 30.8 GB, mutants 12.6 GB, activity 5.0 GB; the kernel
       stopped the main process with the machine's 47 GB in use
   * - 2
     - 38 min
     - main process 30.1 GB, mutants 14.4 and 4.5 GB; the same

A0's top run fits at two jobs because its main process is 2 GB smaller and
its two proof processes peaked at 14.2 GB together (runs/signoff_timetable).
A third attempt, at two jobs with a 24 GB swap file on the machine so that
the idle main process can give up pages, was stopped after one minute: the
slice rerun above had emptied the slice's sign-off folder, whose report the
top's run reads for the slice's power and layout checks. It was not started
again, because the top run and a CI run could not share the memory, and
no time was left for a top run of about three hours.

The B1 top has therefore no whole sign-off run yet.

Beside the A0 top run, with swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the make signoff of commit 92cfc72 (a fresh clone, runs/signoff_timetable)
the B1 top's step was started beside the A0 top's run at four jobs, with 56
GB of swap on the machine. It ran for 82 minutes without running out of
memory, while the two main processes paged, and passed::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 172 s
   PASS  frozen       6 of 6 items passed, 441 s
   PASS  equiv        6 of 6 items passed, 1850 s

It was stopped at 16:30 UTC on an estimate that it could not end before 19:00,
the time the machine had left, which the pace of its DRC windows later showed to be too
pessimistic.

The checks left
~~~~~~~~~~~~~~~

Once the A0 top run had ended, ``signoff run -j 6 signoff/fdu_b1.toml
--only coverage,gatesim,rtl,lvs,grid,macros,power,ir,drc,sdc,clocks,constrained,exceptions``
ran in the same clone on the same layout, alone on the machine, in 107
minutes, and passed::

   PASS  lvs          7 of 7 items passed, 1046 s
   PASS  grid         7 of 7 items passed, 1942 s
   PASS  coverage     3 of 3 items passed, 2582 s
   PASS  power        3 of 3 items passed, 3232 s
   PASS  gatesim      24 of 24 items passed, 3371 s
   PASS  rtl          7 of 7 items passed, 3906 s
           note: not a full proof: 30 of 57300 compare points rest on 20000 random cycles (u_compactor.main_count[1], u_compactor.skid_count[1], u_control.current_evictions_q[2] and 27 more)
   PASS  drc          3 of 3 items passed, 4705 s
           note: the deck ran on 286 of the die's 1428 windows; --seed draws others
           note: 757397 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  macros       7 of 7 items passed, 4915 s
   PASS  ir           2 of 2 items passed, 5273 s
   PASS  exceptions   3 of 3 items passed, 6383 s
   PASS  constrained  19 of 19 items passed, 6383 s
   PASS  clocks       13 of 13 items passed, 6383 s
   PASS  sdc          20 of 20 items passed, 6384 s
   SIGNOFF PARTIAL fdu-b1 (not signed off): 13 passed; not run: lock, design, bench, mutants, size, equiv, structure, crossings, frozen, placement, routing, antenna, corners, parasitics, slack, electrical, rebuilt, levels, goals, faults, record

Its figures are A0's within a few tenths of a percent: static drop 1.505%,
1,047 mW on the workload, clock latency 499 ps and skew 32 ps, 100% of lines
and branches covered, no DRC violation in the windows judged.

What stands for the B1 top's whole run, all on the layout of the second
version of the change, which later commits rebuild unchanged:

* lock, rebuilt, size, structure, design, frozen and equiv, in the run
  beside A0's above, and lock in the stopped runs of the project's
  checkout;
* the checks left, above;
* electrical, slack, parasitics, corners, frozen, placement, routing,
  structure and crossings, in the partial runs on the second version
  (below);
* bench and mutants (30 of 30, control 20 of 20) in CI and in
  runs/mutants;
* the proof of the ECO netlist against the resynthesized patched RTL, the
  empty XOR of the base layers, the flow's timing of the touched paths
  (runs/b1_eco), and every own check on the B1 netlists, last in the make
  signoff of commit 92cfc72.

Only levels, goals and faults, which a whole run alone makes, had then not
run on the B1 top, and no run had said SIGNOFF PASS for it. The whole run
below then did.

Whole run
~~~~~~~~~

In the same clone of commit 92cfc72, on the build that its make signoff had
made, the B1 top's step of that make signoff ran again on its own, with a
second make call that leaves every other step's mark as the first call
wrote it::

   make build/checks/done/b1_top_signoff build/checks/done/b1_ir_split \
        THREADS=4 TOP_SIGNOFF_JOBS=2 SIGNOFF_OPTIONS=--record

It started at 19:57 UTC on 2026-12-26 with 40 GB of swap files on the
machine (56 GB from 22:41), and ended after 15,483 s (258.1 minutes). It
was not alone: the release runs of both slices ran beside it for its first
95 minutes, and the A0 top's release run from minute 105 to its end
(runs/release). The memory sampler gives the step 42.7 GB resident at most
and the machine 47.1 GB; swap held up to 35 GB, most of it the idle pages
of the two main processes. The run ended::

   PASS  frozen       6 of 6 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 3356 s
   PASS  rtl          7 of 7 items passed, 8662 s
           note: not a full proof: 10 of 57277 compare points rest on 20000 random cycles (u_compactor.main_count[1], u_compactor.skid_count[1], u_control.current_evictions_q[2] and 7 more)
   PASS  mutants      2 of 2 items passed, 13341 s
   PASS  drc          3 of 3 items passed, 15391 s
           note: the deck ran on 286 of the die's 1428 windows; --seed draws others
           note: 757397 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdu-b1: 30 passed; not applicable: lock, antenna, faults, record

The other 23 checks passed too; the lock check had nothing to compare with
in the clone, as in the slice's run. Its figures, now the fdu-b1 rows of
runs/signoff.csv:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - B1 top
     - A0 top (commit 92cfc72)
   * - Setup slack at SS
     - +121.2 ps
     - +121.2 ps
   * - Hold slack at FF
     - +3.8 ps
     - +8.4 ps
   * - Power on the workload
     - 1,047.3 mW
     - 1,047.3 mW
   * - Static IR drop, top share
     - 1.505%
     - 1.505%
   * - Synthesized cells of the patched RTL
     - 97,258
     - 95,758
   * - Timed endpoints
     - 82,212
     - 82,208
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Cells added, removed, resized, moved against A0
     - 0, 0, 0, 0 (goals of zero met)
     - 
   * - Nets rerouted against A0
     - 27
     - 

The levels check read the B1 slice's whole run (SIGNOFF PASS) and counts
204,325 cells over both levels. The own IR split that follows in the same
make call gives 0.358% for the slice, 1.505% for the top and 1.864% in all
(limit 3%). The hold of +3.8 ps is the scan hop out of the spare flop that
became ``write_data_q[2]`` (below); it is the smallest margin of the design.

With this run every step of the make signoff of commit 92cfc72 has passed
from a clean checkout: both levels of both revisions are signed off.

Own checks on the B1 netlists
-----------------------------

Each B1 step of make signoff, as commit 08d8b06 has them, was run on its
own (``make signoff_b1_NAME``) on the final B1 netlists and parasitics of
both levels. The four-state runs were repeated with the read-data check of
commit 6a9799c and passed again (runs/scan_and_reset_simulation).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Check
     - A0 (make signoff, 0b3a4f2)
     - B1
   * - Flat setup / hold, func, SS / FF
     - +52.7 / +7.6 ps
     - +52.4 / +7.6 ps
   * - Flat setup / hold, shift, SS / FF
     - +231.2 / +7.6 ps
     - +231.2 / +7.6 ps
   * - Clock insertion / skew, SS
     - 555.0 / 44.9 ps
     - 555.1 / 44.9 ps
   * - SLVT share, whole design
     - 5.1%
     - 5.1%
   * - Scan shift, slice / top chains
     - 8 / 16 pass
     - 8 / 16 pass
   * - Four-state, RTL and both netlists
     - pass
     - pass
   * - XOR of the layers below M1 against A0
     -
     - empty at both levels

The B1 column is that of the second version of the top's change (commit
e2a43ad, see below), for which the top's steps were run again. With the
first version the flat hold at FF was 6.4 ps, at the scan input of
``u_allocator/entry_id[0][3][22]``, the hop out of the top's spare flop that
now holds ``write_data_q[2]`` (runs/b1_eco).

Electrical check of the B1 top
------------------------------

To get what a partial run can show beside the CI run, ``signoff run -j 2
signoff/fdu_b1.toml --only
parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions,frozen,placement,routing``
ran at commit 2a582c7 (the main process again took 30 GB, with the 24 GB
swap file on). Slack, parasitics, corners, placement, frozen and routing
passed, and the electrical check failed::

   FAIL  electrical   9 of 13 items passed, 1176 s
           fail slew/func/SS: 10 pins over; worst spare_control_gate7/A2 0.6393 ns (at most 0.32), spare_control_gate4/A1 0.3504 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst spare_control_gate7/A2 0.4126 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1181 s

The ten pins lie on three nets that the top's change stretched to the
control unit's spare group, whose cells sit at x = 82 to 87 um, y = 159 um:

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 30

   * - Net
     - Driver and new wire
     - Slew at SS
     - Fix
   * - ``b1_credit_hold_clear_data``
     - NOR2xp33 of the allocator's spare group, about 60 um to the AO22
     - 639 ps
     - pass it through the allocator group's OR2x2 with both inputs on the
       NOR2's output, so that an x2 drive takes the long wire
   * - ``u_control/_0624_`` (``~credit_hold_event``)
     - the flop's QN at (101.5, 239.0) um, about 98 um to the AOI21
     - 350 ps
     - take the AOI21 input from ``net1763``, the output of the BUFx3
       ``rebuffer1763`` that already buffers this QN
   * - ``u_control/_1025_`` (``execute_q``)
     - INVxp33 ``u_control/_3044_`` at (115.9, 162.0) um, about 33 um to the
       AND2x2, beside two clock-gate enables and an AND3
     - 331 ps
     - no stronger copy of ``execute_q`` exists, so the AND2x2 is fed
       from the flop's QN (``u_control/_0622_``) through a spare that
       inverts it

The second version of the change (commit e2a43ad, runs/b1_eco) makes the
first two fixes and, for the third, inverts the flop's QN in the control
group's XOR2 against the tie-high net of the reset synchronizers, 19 um
away. It uses 14 spares. The same partial run on it (without the clock and
constraint audits) then passed every electrical item, and only the row that
had listed the miss in signoff/pending was left to fail, which was then
removed::

   PASS  frozen       6 of 6 items passed, 321 s
   FAIL  electrical   13 of 14 items passed, 1103 s
           fail pending/*: nothing fails under the pending row fdu-b1:electrical: remove the row
   PASS  slack        42 of 42 items passed, 1107 s
   PASS  routing      6 of 6 items passed, 1985 s

The slack check gives +121.2 ps of setup at SS and +3.8 ps of hold at FF,
against +121.2 and +8.4 ps for A0. The worst hold path is the scan hop from
``spare_control_flop0``, now ``write_data_q[2]`` on the AXI4-Lite clock
leaf, into ``u_allocator/entry_id[0][3][22]``, which the flow's extraction
puts at +8.2 ps (runs/b1_eco). It meets with the 8 ps hold uncertainty
inside, and it is the smallest margin of either revision.

A further ``--only crossings,structure`` run on the same layout passed both
(3 of 3 and 7 of 7 items), so the XOR2's load on the synchronizers' tie-high
net raises no crossing.
