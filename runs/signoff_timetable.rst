Timetable of make signoff
=========================

``make signoff THREADS=4 SIGNOFF_OPTIONS=--record`` ran once from a fresh
clone of commit 0b3a4f2 with an empty build folder, from 22:59 to 02:19 UTC
(12,006 s, exit 0). Each step starts as soon as the steps it waits for have
ended, passed or not, with at most four steps at a time. The slice's sign-off
run starts beside the top's flow, and the top's run waits for it, because it
reads each slice's power from it. The own checks of each level run one after
another beside the long runs.

The table below is the output of ``scripts/signoff_timetable.py`` for that
run, copied as it was printed. The script reads the step marks and the
memory samples that ``scripts/memory_log.py`` took every 10 s, so a step of
a few seconds can show no memory, and the machine's figure includes work
outside the run.

.. code-block:: text

   make signoff: 200.0 min, machine memory in use at most 46.4 GB

   step               result start min length min step peak GB machine peak GB
   slice_flow         PASS         0.0        0.7          0.7            15.1
   top_flow           PASS         0.7        3.4          2.7            25.9
   slice_signoff      PASS         0.7       16.8          7.8            33.0
   top_signoff        PASS        17.5      182.5         42.7            46.4
   slice_scan_shift   PASS         0.7        0.2          0.1            18.7
   slice_four_state   PASS         0.9        0.2          0.0            21.1
   four_state_rtl     PASS         1.1        0.0          0.0             0.0
   floorplan_check    PASS         4.1        0.1          0.0            23.7
   vt_check           PASS         4.2        0.0          0.0             0.0
   eco_taps           PASS         4.3        0.1          0.5            24.6
   flat_timing        PASS         4.3       10.4          5.4            33.0
   clock_check        PASS        14.7        0.0          0.0             0.0
   top_scan_shift     PASS        14.8        0.6          1.0             9.4
   top_four_state     PASS        15.3        0.2          0.0             8.0
   ir_split           PASS       200.0        0.0          0.0             0.0

   peak memory of the checks inside the sign-off runs, in GB
     top_signoff:mutants                    13.9
     top_signoff:routing                     9.0
     top_signoff:activity                    5.5
     top_signoff:timing                      4.8
     top_signoff:gatesim                     3.9
     top_signoff:ir                          3.8
     slice_signoff:activity                  3.6
     top_signoff:power                       3.3
     slice_signoff:routing                   3.2
     top_signoff:grid                        3.1
     slice_signoff:timing                    3.0
     slice_signoff:gatesim                   2.2
     slice_signoff:drc                       2.1
     top_signoff:placement                   1.9
     top_signoff:coverage                    1.7
     slice_signoff:coverage                  1.4
     slice_signoff:bench                     1.4
     slice_signoff:mutants                   1.4
     top_signoff:layout                      1.4
     top_signoff:bench                       1.4
     top_signoff:netlist                     1.0
     top_signoff:parasitics                  0.9
     top_signoff:crossings                   0.9
     top_signoff:drc                         0.9
     slice_signoff:power                     0.7
     slice_signoff:ir                        0.5
     slice_signoff:grid                      0.4
     slice_signoff:placement                 0.4
     slice_signoff:crossings                 0.3
     slice_signoff:parasitics                0.2
     top_signoff:rtl                         0.1
     slice_signoff:rtl                       0.0

What it shows
-------------

The top's sign-off run is the whole critical path: 182.5 of the 200 minutes,
on two cores. Its own peak was 42.7 GB, most of it the run's main process,
which held 28 GB from its first hour on, beside one mutant proof (13.9 GB). With the machine's 47 GB nothing else of size can run beside
it, and four cores, which start two mutant proofs at once, would run out of
memory. Everything else takes 17.5 minutes before it starts (the flows of
both levels and the slice's run) and fits in its shadow. The order shows a
failure early: the flows, the slice's run and every own check end in the
first 17.5 minutes, and only the top's run and the IR split after it are
left.

A run of A0 and B1 together needs a second top run of the same length after
this one, which would take the total to about six and a half hours. Before
B1 joins ``make signoff``, the top's run has to get shorter or leaner.

Both revisions
--------------

make signoff now also runs B1 (commit 08d8b06): the patched RTL's
synthesis, the ECO stages, the B1 slice views, the records, the proofs, the
XOR of the base layers, both B1 whole sign-off runs, and each own check on
the B1 netlists. The two slice runs go side by side once their levels are
built, then the two top runs follow one after the other, each at two jobs.
The own checks of both revisions run in the shadow of the slice runs. The
B1 steps were run on their own (runs/signoff_b1), and no make signoff of
both revisions has run from a clean checkout yet.

From the A0 timetable above and the B1 runs, the whole run should take about
20 minutes to the end of the slice runs, then 182 and about 185 minutes for
the two top runs, so about six and a half hours. That misses the six hours
that make signoff is allowed, and it stands in signoff/pending.

Memory limits both ways out. Two top runs can't overlap, because each main
process holds 28 to 30 GB. Three jobs in one top run were tried on B1 and
ran out of the machine's 47 GB after 34.5 minutes, when the mutant proofs
(12.6 GB and rising), the activity run (5.0 GB) and the main process (30.8
GB) met. At two jobs the B1 top run also ran out, after 38 minutes, with
the main process at 30.1 GB and two proof processes at 14.4 and 4.5 GB, so
the B1 top run needs a swap file of about 16 GB on this machine, or a larger
machine, at any job count that ends within the time.

Both revisions from a clean checkout
------------------------------------

``make signoff THREADS=4 TOP_SIGNOFF_JOBS=4 SIGNOFF_OPTIONS=--record`` ran
in a fresh clone of commit 92cfc72 with an empty build folder, from 13:01
UTC on 2026-12-26, with 40 GB of swap files on the machine (56 GB from
15:07). It rebuilt both levels of both revisions from the RTL, made the B1
ECO stages, records, proofs and XOR, ran both slice runs and the A0 top run,
and ran every own check of both revisions. Every step that ended passed.
The B1 top run did not end: it was started beside the A0 top run to try the
two side by side, and stopped (below). ``ir_split`` ran by its own mark once
the A0 top run had ended, at minute 233, and ``b1_ir_split`` did not run.
The table is the output of ``scripts/signoff_timetable.py`` for the step
marks, copied as it was printed; its memory is the machine's memory in use,
swap not counted.

.. code-block:: text

   make signoff: 233.3 min, machine memory in use at most 47.2 GB

   step               result start min length min step peak GB machine peak GB
   slice_flow         PASS         0.0        0.8          0.7             1.8
   top_flow           PASS         0.8        4.3          2.6            16.5
   slice_signoff      PASS         0.8       47.8          9.1            19.1
   top_signoff        PASS        48.6      173.7         46.0            47.2
   slice_scan_shift   PASS         0.8        0.2          0.0             3.1
   slice_four_state   PASS         1.1        0.1          0.4             5.7
   four_state_rtl     PASS         1.2        0.0          0.0             0.0
   floorplan_check    PASS         5.2        0.1          0.1            10.2
   vt_check           PASS         5.3        0.0          0.0             0.0
   eco_taps           PASS         5.3        0.1          0.1            11.1
   flat_timing        PASS         5.4       11.2          5.4            17.2
   clock_check        PASS        16.6        0.0          0.0             0.0
   top_scan_shift     PASS        16.6        0.7          1.0            12.9
   top_four_state     PASS        17.2        0.2          1.2            12.9
   ir_split           PASS       233.3        0.0          0.0             0.0
   b1_slice_flow      PASS         0.8        0.3          0.4             5.7
   b1_top_flow        PASS         5.2        1.2          2.3            13.5
   b1_slice_signoff   PASS         1.2       46.5          8.2            19.1
   b1_record          PASS        17.4        0.8          1.2            15.9
   b1_equiv           PASS        18.3        0.5          2.0            16.5
   b1_xor             PASS        18.8        4.1          2.3            14.1
   b1_slice_scan_shift PASS        22.8        0.2          0.0            10.2
   b1_slice_four_state PASS        23.0        0.1          0.2            10.3
   b1_four_state_rtl  PASS        23.1        0.0          0.0             0.0
   b1_vt_check        PASS        23.1        0.1          0.0             0.0
   b1_flat_timing     PASS        23.2       11.9          5.4            19.1
   b1_clock_check     PASS        35.1        0.0          0.0            10.2
   b1_top_scan_shift  PASS        35.1        0.5          1.8            11.4
   b1_top_four_state  PASS        35.6        0.1          0.0             0.0

   peak memory of the checks inside the sign-off runs, in GB (first rows)
     top_signoff:mutants                    27.2
     top_signoff:routing                     9.1
     top_signoff:timing                      8.6
     top_signoff:activity                    5.8
     top_signoff:gatesim                     4.8
     b1_slice_signoff:timing                 4.7

The two slice runs, side by side with each other and with the own checks of
both revisions, took 47 minutes each, against 17 for the A0 slice alone:
two runs of six jobs and the checks' simulator builds shared 15 cores. All
own checks ended within the first 36 minutes.

Four jobs in a top run
~~~~~~~~~~~~~~~~~~~~~~

The A0 top run at four jobs took 173.7 minutes, against 182.5 at two jobs
(commit 0b3a4f2). For its first 79 minutes it was alone on the machine, and
the processors were 13% busy on average (vmstat every 30 s), about two of
the 15 cores: most of the time the run waits on one process at a time, its
main process or one simulator build, so more jobs hardly shorten it. Its
mutant check took 27.2 GB at four jobs, against 13.9 GB at two, and the
main process held 27 GB, so four jobs only fit with swap.

Both top runs side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~

At minute 127 the make was stopped with the A0 top run left going, and the
B1 top step was started beside it by a second make call in the same clone
(``make -o build/checks/done/top_signoff build/checks/done/b1_top_signoff
TOP_SIGNOFF_JOBS=4``), with 56 GB of swap. The two main processes, 27 and
30 GB, don't fit the 47 GB machine together: swap held up to 34.6 GB, and
over the 82 minutes of overlap pages moved in and out at 25 MB/s on average
and up to 257 MB/s. In those 82 minutes the B1 run passed 6 checks (lock
N/A, rebuilt, size, structure, design, frozen 6 of 6 items, equiv) and
judged 10 of its 286 DRC windows; A0's run, alone, had passed 7 checks and
judged 10 windows at the same age. Its first checks took 1.2 to 2 times as
long as A0's alone (design 172 against 109 s, equiv 1,850 against 945 s).
The B1 run was stopped at 16:30 on an estimate that it could not end
before 19:00, the time the machine had left; that estimate, made from the checks passed rather than
from the windows judged, was too pessimistic: at the pace of its windows it
might have ended at about 18:30. The A0 run, which shared the machine for 82 of its 174
minutes, still ended sooner than its run alone at two jobs.

So side by side the two top runs slow each other, but not by half, and
this is the one way left to bring make signoff within six hours: about 48
minutes to the end of the slice runs, then both top runs together. The
figures above don't settle whether that fits: with each top run 1.2 to 2
times slower side by side than alone, the whole would take 4.3 to 6.8
hours. It has not been measured to the end.

Where make signoff stands
~~~~~~~~~~~~~~~~~~~~~~~~~

One after the other, both revisions would take about 48 minutes to the end
of the slice runs, 174 for the A0 top run and about 180 for the B1 top run:
about 6.7 hours against the six allowed. Three jobs in a top run ran out of
memory, and four jobs with swap took 173.7 against 182.5 minutes, because
the run keeps about two cores busy. The side-by-side run above was stopped
before it showed its length. The item stays in signoff/pending. What limits
it is the length of one top run, about three hours whatever its job count,
and its main process of 27 to 30 GB.

The B1 top step, run to its end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, on the build of that make signoff, a second make call
ran the two steps that had not ended, ``b1_top_signoff`` and
``b1_ir_split``, and left the other steps' marks as they were. Both passed
(runs/signoff_b1, "Whole run"), so every step of the make signoff of commit
92cfc72 has now passed, though in two make calls and not in one within six
hours. The table is the output of ``scripts/signoff_timetable.py`` for the
two new marks and their memory samples, copied as it was printed; its first
line names the two steps' span, not a whole make signoff.

.. code-block:: text

   make signoff: 258.1 min, machine memory in use at most 47.1 GB

   step               result start min length min step peak GB machine peak GB
   b1_top_signoff     PASS         0.0      258.1         42.7            47.1
   b1_ir_split        PASS       258.1        0.0          0.0            26.8

   peak memory of the checks inside the sign-off runs, in GB
     b1_top_signoff:mutants                 13.9
     b1_top_signoff:routing                  9.0
     b1_top_signoff:activity                 5.4
     b1_top_signoff:timing                   4.8
     b1_top_signoff:gatesim                  4.0

The B1 top run shared the machine for most of its 258 minutes: with the
release runs of both slices (six jobs each, one after the other) for its
first 95 minutes, and with the A0 top's release run at two jobs from minute
105 to its end (runs/release). Swap held up to 35 GB of the 40 GB then on
the machine, so 16 GB more were added at minute 164. From minute 105 on
(vmstat every 30 s) the processors were 74% idle on average, and pages
moved at about 7 MB/s each way on average and up to 235 MB/s.
Against about 180 minutes alone, that is 1.4 times as long, inside the 1.2
to 2 times measured before. The A0 release run beside it passed its ir
check at 8,139 s, against 7,406 s in A0's whole run alone, and its lvs
check at 4,198 against 1,790 s; it was stopped unfinished (runs/release).

This is the best figure yet for the two top runs side by side. If both top
runs took about 260 minutes together, as the B1 run did here, make signoff
would take about 48 minutes to the end of the slice runs and about 5.1 hours
in all, within the six allowed, with about 56 GB of swap. It is an estimate
from two runs that overlapped only in part, not a measured make signoff, so
``make_signoff_time`` stays in signoff/pending until a make signoff with
``TOP_SIDE_BY_SIDE=1`` is measured to its end.

Both top runs side by side, under the release bars
--------------------------------------------------

``make signoff THREADS=4 TOP_SIDE_BY_SIDE=1 SIGNOFF_OPTIONS=--release`` ran
in a fresh clone of commit 40d7bd9 with an empty build folder, from 03:03
UTC on 2026-12-27, with 56 GB of swap files on the machine. This was the
measurement that the estimate above called for, and the release runs of
all four configurations in one call.

Everything up to the top runs went as before. Both levels of both
revisions were rebuilt from the RTL to GDS, the B1 ECO stages, records,
proof and XOR were made again, and every own check of both revisions
passed within the first 42 minutes. The two slice runs passed under the
release bars side by side and ended at minutes 55.4 (B1) and 57.1 (A0)
(runs/release). Both top runs then started together at minute 56.7, each
at two jobs.

Side by side, the two top runs were much slower than either alone.
vmstat every 30 s, from the start of the top runs to minute 278: the
processors were 74% idle on average, swap held up to 45.7 GB, and pages
moved at about 7 MB/s each way on average and up to 195 MB/s. At minute
278 (07:41 UTC, 221.9 minutes into the top runs), each run had passed 22
checks besides lock and antenna (N/A), and had 11 left: mutants, rtl,
drc, clocks, sdc, constrained, exceptions, levels, goals, faults and
record. DRC had judged 68 (A0) and 58 (B1) of its 286 windows, and in the
last 30 minutes before that about 25 windows a run. A0's whole run alone
had ended after 173.7 to 182.5 minutes with all 286 windows judged. At
that pace both runs had more than four hours left, past the time the
machine had, so the B1 top run was stopped there (its step and
``b1_ir_split`` are marked FAIL for that reason) and the A0 top run was
left to run alone.

The A0 top run, alone from minute 278.6, passed under the release bars
at minute 366.6 (runs/release), and make signoff ended there after 22,002 s
(366.7 minutes) with exit status 2, for the two B1 steps that the stop had
failed. The table is the output of ``scripts/signoff_timetable.py`` for
that run, copied as it was printed (first rows; its memory is the
machine's, swap not counted):

.. code-block:: text

   make signoff: 366.6 min, machine memory in use at most 47.2 GB

   step               result start min length min step peak GB machine peak GB
   slice_flow         PASS         0.0        1.0          0.7             1.3
   top_flow           PASS         1.0        4.8          2.6            15.3
   slice_signoff      PASS         1.0       57.1          7.5            18.6
   top_signoff        PASS        58.1      308.5         31.1            47.2
   flat_timing        PASS         6.1       13.4          5.4            18.6
   ir_split           PASS       366.6        0.0          0.0             0.0
   b1_slice_flow      PASS         1.0        0.4          0.5             4.6
   b1_top_flow        PASS         5.8        1.3          2.3            13.8
   b1_slice_signoff   PASS         1.4       55.4          8.0            18.6
   b1_top_signoff     FAIL        56.7      221.9         29.8            47.2
   b1_xor             PASS        22.5        4.5          2.3            13.0
   b1_flat_timing     PASS        27.5       13.4          5.4            17.6
   b1_ir_split        FAIL       278.6        0.0          0.0             0.0

Every other step passed, each own check of both revisions within the first
42 minutes. The A0 top run took 308.5 minutes, against 173.7 to 182.5
alone: sharing the machine for 222 minutes cost it more than two hours.

Where make signoff stands now
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three ways to bring both revisions within six hours have now been tried,
and each misses:

* One after the other (the default): about 48 minutes to the end of the
  slice runs, then 173.7 minutes for the A0 top run and about 180 for B1's,
  about 6.7 hours in all. This is the best figure, an estimate from the
  measured parts.
* More jobs in a top run: four jobs took 173.7 minutes against 182.5 at
  two, and three jobs ran out of memory. The run keeps about two cores
  busy, so jobs hardly shorten it.
* Both top runs side by side (measured above): slower than one after the
  other, because the two main processes of 27 to 30 GB each, with their
  mutant proofs of about 14 GB, do not fit the 47 GB machine, and swap
  slows every check.

``make_signoff_time`` stays in signoff/pending with that figure. What
limits it is the length of one top run, about three hours on about two
busy cores, and the size of its main process. By the peaks above, the two
top runs would need about 90 GB of memory to overlap without swap.
``TOP_SIDE_BY_SIDE`` stays 0 by default.

After the core-reset change
---------------------------

``make signoff THREADS=4 SIGNOFF_OPTIONS=--record`` with ``SIGNOFF_STEPS``
left without the B1 top run and its IR split ran from a clean checkout of
commit 40c28ea with an empty build folder, from 18:13 UTC. The B1 top run
needs about three hours with the machine to itself, and the A0 top run held
it. Each step passed, times in minutes from the start:

.. code-block:: text

   step                   result  start  length
   slice_flow             PASS      0.0     0.8
   slice_signoff          PASS      0.8    50.4
   top_flow               PASS      0.8     4.5
   b1_slice_signoff       PASS      1.1    54.6
   core_reset_rtl         PASS      1.1     0.0
   flat_timing            PASS      5.5    11.4
   clock_arrival_check    PASS     17.0     2.3
   top_scan_shift         PASS     19.3     1.0
   b1_record              PASS     20.6     1.1
   b1_equiv               PASS     21.6     0.5
   b1_xor                 PASS     22.1     3.8
   b1_flat_timing         PASS     26.1    10.9
   b1_clock_arrival_check PASS     37.1     2.2

The slice runs took 50 and 55 minutes, against 17 alone, because every
other step and a partial B1 top run in the project's build shared the
machine with them. The eleven steps not listed passed in under a minute
each. The A0 top run started at minute 50.8 and was stopped after 28
minutes, once its rebuilt check had failed on the feed points of a die
0.54 um taller than the frozen one (runs/core_reset).

In a clean checkout of commit a322e0b, which builds the same slice layout
(the GDS files are equal byte for byte), the slice runs' folders were
taken over, and the A0 top run (``make signoff_top_signoff
SIGNOFF_OPTIONS=--record``) started at 19:57 UTC with every own step
beside it as its ``make signoff_STEP`` target. It was stopped at minute 149, with 18 checks passed and none failed
(rebuilt, size, structure, design, equiv, placement, lvs, crossings, bench,
grid, coverage, power, macros, electrical, parasitics, slack with setup
+19.6 ps at SS and hold +7.2 ps at FF, corners and gatesim) and 53 of its
286 DRC windows judged; DRC, IR drop, RTL, mutants, levels, goals, faults
and record were still to come. The run shared the machine with the own
steps and a partial B1 top run for its first 45 minutes. Every own step
of A0 and of the B1 slice passed. The B1 top's scan shift step failed on a
chain that its change had forked (runs/b1_eco); after the mend of commit
6384852 the B1 top's steps passed in the project's build.

Both top runs of commit 24faa66
-------------------------------

The clean checkout of commit a322e0b was brought to commit 24faa66, which
changes documents, records and the B1 top change script only. Its A0
levels stood as built, and ``make b1`` made the B1 levels again; the B1
top's GDS is equal byte for byte to the one in the project's build. The
slice runs' folders of that checkout were kept. All times are UTC on
2026-12-28.

* The A0 top run (``make signoff_top_signoff THREADS=4 TOP_SIGNOFF_JOBS=2
  SIGNOFF_OPTIONS=--record``) started at 00:01, and the B1 top run
  (``make signoff_b1_top_signoff``, the same options) beside it at 00:39,
  with 16 GB of swap. At 02:13, with both main processes at about 21 GB
  and a ``make handoff`` in the project's build that had waited for free
  memory, memory and swap were full and the kernel killed the A0 run's
  main process at its minute 132. Until then its log had shown rebuilt,
  size, structure, design, placement, LVS, equiv, crossings, grid, bench
  and power passed and nothing failed; the restart emptied the folder.
* Swap was raised to 44 GB and the A0 run started again at 02:15. At 03:36
  it had passed only rebuilt, size, structure and design, as the two runs
  slowed each other, so it was stopped to let the B1 run end.
* The B1 run went on alone from 03:36 and ended at 05:37, its minute 298,
  with SIGNOFF PASS: 30 checks passed, and lock, antenna, faults and record
  were N/A (the B1 configuration lists no planted fault; the record check
  wrote 15 figures to ``runs/signoff.csv``). Setup +19.6 ps at SS and hold
  +7.2 ps at FF in the functional mode, +229.1 ps setup in shift; IR drop
  1.506%; DRC 0 violations in 286 windows; mutants 30 of 30 caught in the
  draw over all and 20 of 20 in the control draw, with 3 more judged
  equivalent. ``make signoff_b1_ir_split`` then gave 0.358% + 1.506% =
  1.864%, at most 3%.
  The last lines of its log, as printed::

     PASS  mutants      2 of 2 items passed, 15765 s
     PASS  drc          3 of 3 items passed, 17778 s
     PASS  levels       1 of 1 items passed, 0 s
     PASS  goals        7 of 7 items passed, 0 s
     N/A   faults       no [[fault]] is listed for this run
     N/A   record       15 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS fdu-b1: 30 passed; not applicable: lock, antenna, faults, record

* Beside the B1 run, two partial runs of the A0 top in the same checkout
  judged the checks that no A0 run on this layout has reached. ``signoff
  run -j 4 signoff/fdu.toml --only drc`` passed in 61.5 minutes: 0
  violations in the 286 windows drawn from the die's 1,428, the GDS
  matching the database in wires and cells. ``--only rtl,ir,levels,goals``
  passed the RTL check (7 of 7 items), IR drop (1.506% at the top, at
  most 2.5%, at slice 2 and slice 7) and levels. Its goals check ended in
  error, because the figures it compares (identifiers a cycle, beat
  latency, die area) come from the bench and size checks, which that run
  left out; goals is not judged by it. ``make ir_split`` on that report and
  the slice's gives 0.358% + 1.506% = 1.864%, at most 3%.

The A0 top has no run with a verdict on this layout: its mutants, faults,
goals, record, routing, exceptions, constrained, clocks and sdc checks are
still to be judged on it. A partial run of routing and the four
constraint checks was started at 04:57 and stopped unfinished when the
records were written. Two top runs side by side on this machine don't
both end within six hours: each main process grows to 20 to 28 GB, and the DRC
windows and the mutants wait for the two job slots of their own run. Each
top run needs about three hours with the machine to itself, so the two
revisions don't both end within six hours on this machine, one after the
other or side by side, and a larger machine would be needed for that.

The A0 top run of commit 5b1fc6d
--------------------------------

The same checkout, brought to commit 5b1fc6d (documents and records only
since 24faa66, so the same layouts), ran the A0 top alone with ``make
signoff_top_signoff THREADS=4 TOP_SIGNOFF_JOBS=2 SIGNOFF_OPTIONS=--record``
from 08:26 UTC on 2026-12-28 to 13:24, about 298 minutes, with nothing else
on the machine. Memory peaked at 08:54, in the proof models of the RTL
check and the equivalence check, at 48.3 GB used and 5.7 GB of swap (7.9 GB
at 08:56); nothing was killed. The checks ended at these seconds into the
run:

============  ======  ====================================================
check         ended   result
============  ======  ====================================================
size              40  2 of 2
structure         67  7 of 7
design           107  14 of 14
equiv            313  6 of 6
crossings       1530  5 of 5
placement       7389  4 of 4
coverage        7482  3 of 3
bench           7484  15 of 15; 12.58 identifiers a cycle, 13 cycles
lvs             7501  7 of 7
power           9164  3 of 3; 1,047.6 mW
gatesim         9397  24 of 24
rtl            10025  7 of 7
grid           10508  7 of 7
electrical     10851  13 of 13
slack          10860  42 of 42; setup +19.6 ps at SS, hold +7.2 ps at FF
ir             11043  2 of 2; 1.506%
macros         11404  7 of 7
exceptions     14875  3 of 3
sdc            14877  20 of 20, with clocks and constrained
routing        15887  6 of 6
mutants        16168  30 of 30 and 20 of 20 caught, 3 more equivalent
drc            17851  0 violations in 286 windows
goals          17851  3 of 3
faults         +28    error: 9 of 10
============  ======  ====================================================

The run ended with SIGNOFF FAIL: 29 checks passed, lock, frozen, antenna
and record were N/A, and the faults check ended in error on one fault::

   ERROR faults       9 of 10 items passed, 28 s
           error clock_arrival_held: a fault needs a patch or a build (or both), and one of fails and command
   SIGNOFF FAIL fdu-a0 (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, record

The fault that plants a held ``scan_en`` in the top's shift constraints had
been declared with a command alone, reading the held case as an extra
constraints file, so the sign-off could not plant it. No run before had
reached the A0 top's faults check since that fault was added (the B1
configuration lists no fault). Commit 0fb1015 plants it as a patch to the
top's shift constraints instead; on this layout the clock arrival check
then fails as it should (``14896 of 18682 register clock pins have no clock
arrival``) and passes without the patch, and ``signoff run signoff/fdu.toml
--only faults`` passed 10 of 10 faults in 116 s, with the two release-only
faults not planted. The record check of this run wrote its 15 figures to
``runs/signoff.csv`` (setup +19.586 ps, hold +7.19 ps, 103,211 timed
endpoints, 96,712 synthesized cells, 1,047.55 mW), in place of the A0 top's
figures of the layout before the core-reset change.

The A0 top run of commit 0fb1015
--------------------------------

The same checkout, brought to commit 0fb1015, ran the same target (``make
signoff_top_signoff THREADS=4 TOP_SIGNOFF_JOBS=2 SIGNOFF_OPTIONS=--record``)
alone on the machine from 14:59 UTC on 2026-12-28 to 19:54, 295 minutes.
Memory peaked at 16:10 at 46.5 GB used, with the bench's compile beside
the proof models, and no swap was used. The checks ended at these seconds
into the run:

============  ======  ====================================================
check         ended   result
============  ======  ====================================================
size              44  2 of 2
structure         72  7 of 7
design           104  14 of 14
equiv            202  6 of 6
placement       5681  4 of 4
bench           5863  15 of 15; 12.58 identifiers a cycle, 13 cycles
coverage        6880  3 of 3
grid            6973  7 of 7
lvs             7106  7 of 7
macros          8026  7 of 7
crossings       8316  5 of 5
power           8903  3 of 3; 1,047.6 mW
rtl            10076  7 of 7
gatesim        10110  24 of 24
electrical     10655  13 of 13
slack          10669  42 of 42; setup +19.6 ps at SS, hold +7.2 ps at FF
ir             11025  2 of 2; 1.506%
sdc            14995  20 of 20, with exceptions, clocks and constrained
routing        15638  6 of 6
mutants        16308  30 of 30 and 20 of 20 caught, 3 more equivalent
drc            17535  0 violations in 286 windows
goals          17535  3 of 3
faults          +108  10 of 10
============  ======  ====================================================

The last lines of its log, as printed::

   PASS  mutants      2 of 2 items passed, 16308 s
   PASS  drc          3 of 3 items passed, 17535 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 108 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdu-a0: 30 passed; not applicable: lock, frozen, antenna, record

Lock is N/A because the clone has no lock folder beside it, frozen because
the A0 configuration, the base revision, freezes nothing, and antenna because the kit has no antenna rules.
The figures that the record check wrote to ``runs/signoff.csv`` equal those
of the run of commit 5b1fc6d. ``make ir_split`` on this report and the
slice's gave::

   PASS ir_split fdu_slice: 0.358% (limit 0.5%, run fdu_slice-a0 PASS, build/signoff_fdu_slice/report.json)
   PASS ir_split fdu: 1.506% (limit 2.5%, run fdu-a0 PASS, build/signoff_fdu/report.json)
   PASS ir_split sum: 1.864% (limit 3%)

With this run, each of the four configurations has a whole run with
SIGNOFF PASS on the current layouts: both slices in the make signoff of
commit 40c28ea, the B1 top in the run of commit 24faa66 and the A0 top
here. make signoff of both revisions in one go still takes longer than six
hours on this machine (``make_signoff_time``).
