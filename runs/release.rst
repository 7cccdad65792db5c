Release runs
============

``signoff run --release`` applies the release bars: an open item fails, the
faults marked ``release = true`` run too, and the run's figures are compared
with those that ``runs/signoff.csv`` records for the configuration (the
``record`` check). It can't write the record itself, so a configuration
needs one whole run with ``--record`` before its release run.

Each run below ran in the fresh clone of commit 92cfc72 in which ``make
signoff`` had rebuilt both levels of both revisions from an empty build
folder (runs/signoff_timetable, "Both revisions from a clean checkout"), on
that build, with its own ``--out`` folder. The clone sits outside the
project's usual place, so the lock check had nothing to compare with and is
N/A; ``signoff lock`` in the project's own checkout passed on the same two
locked limit files, which no later commit changes. The lines are copied as
the runs printed them; passed checks are summed up.

Every release run below was made on the layouts before the core-reset
change of commit 6d923ac (runs/core_reset). The A0 top and the B1 top have
been laid out again since, so these runs don't stand for the current
design, and all four configurations need release runs again.

Slices
------

``signoff run -j 6 --release signoff/fdu_slice.toml``, 2,876 s, beside the
B1 top's whole run::

   PASS  faults       3 of 3 items passed, 8 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdu_slice-a0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``signoff run -j 6 --release signoff/fdu_slice_b1.toml``, 2,783 s, after it::

   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdu_slice-b1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both give the recorded figures: setup +47.9 ps (A0) and +48.1 ps (B1), hold
+7.5 ps, 124.4 mW, 12.58 identifiers a cycle and 13 cycles of latency. The
mutant check draws the same mutants as the whole runs and catches 28 of 30
(93.3%) and 20 of 20 at both revisions, with the same two survivors that
runs/mutants answers.

Tops
----

The A0 top's release run (``signoff run -j 2 --release signoff/fdu.toml``)
started at 21:42 UTC beside the B1 top's whole run, which ended at 00:16.
It was stopped at 01:23, after 13,250 s, because it could not end before
the machine's time ran out: its mutant check and 157 of its 286 DRC windows
were still to come, and then the faults, two of them only at a release,
and the record. Until then every check it had made passed under the
release bars::

   PASS  equiv        6 of 6 items passed, 1118 s
   PASS  lvs          7 of 7 items passed, 4198 s
   PASS  coverage     3 of 3 items passed, 7231 s
   PASS  slack        42 of 42 items passed, 7769 s
   PASS  ir           2 of 2 items passed, 8139 s
   PASS  gatesim      24 of 24 items passed, 10358 s
   PASS  rtl          7 of 7 items passed, 10813 s
   PASS  sdc          20 of 20 items passed, 11118 s
   PASS  routing      6 of 6 items passed, 12674 s

Besides these, rebuilt, size, structure, design, crossings, placement,
grid, bench, macros, power, electrical, parasitics, corners, exceptions,
constrained and clocks passed: 24 checks, with lock, frozen and antenna
N/A. It ran at about half the pace of A0's whole run alone while the B1 run
shared the machine (lvs at 4,198 s against 1,790 s), and its mutant check
and DRC windows then shared its two jobs. It is no release verdict: the A0
top has no release run that ended.

The B1 top's release run has not run. The record check of a release run
compares the figures with those that ``runs/signoff.csv`` records, which
for the B1 top its whole run first wrote (runs/signoff_b1, "Whole run";
commit 6025b2c). Its release run therefore runs on a commit that holds
those rows, and takes about three hours.

Release bars inside make signoff, commit 40d7bd9
------------------------------------------------

``make signoff THREADS=4 TOP_SIDE_BY_SIDE=1 SIGNOFF_OPTIONS=--release``
ran in a fresh clone of commit 40d7bd9 with an empty build folder, so each
of the four whole runs ran under the release bars on a build that the same
call had made from the RTL (runs/signoff_timetable, "Both top runs side by
side, under the release bars"). As in the runs above, the lock check had
nothing to compare with in the clone; ``signoff lock`` in the project's
own checkout passes, and no commit since 92cfc72 changes a locked limit
file.

Slices
~~~~~~

Both slice runs, side by side at six jobs each with the own checks beside
them, passed with the recorded figures::

   PASS  mutants      2 of 2 items passed, 3409 s
   PASS  faults       3 of 3 items passed, 11 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdu_slice-a0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  mutants      2 of 2 items passed, 3316 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fdu_slice-b1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +47.9 ps (A0) and +48.1 ps (B1), hold +7.5 ps, 124.4 mW, static drop
0.358%, 12.58 identifiers a cycle, 13 cycles of latency, mutants 28 of 30
and 20 of 20 at both revisions: the figures of the release runs at commit
92cfc72.

B1 top
~~~~~~

The B1 top's release run started beside A0's at minute 56.7 and was
stopped after 13,314 s (at 07:41 UTC), with 11 of its checks not yet
made, because at the pace of the two runs side by side it could not end
in the time the machine had left. Until then it had passed 22 checks under
the release bars, with lock and antenna N/A::

   PASS  frozen       6 of 6 items passed, 536 s
   PASS  lvs          7 of 7 items passed, 1938 s
   PASS  equiv        6 of 6 items passed, 3899 s
   PASS  slack        42 of 42 items passed, 8950 s
   PASS  coverage     3 of 3 items passed, 9332 s
   PASS  ir           2 of 2 items passed, 10240 s
   PASS  routing      6 of 6 items passed, 11864 s
   PASS  gatesim      24 of 24 items passed, 11988 s

Besides these, rebuilt, size, structure, design, crossings, grid,
placement, bench, macros, power, electrical, parasitics and corners
passed. Mutants, rtl, drc (58 of 286 windows judged), clocks, sdc,
constrained, exceptions, levels, goals, faults and record were not made.
It is no release verdict: the B1 top still has no release run that ended.

A0 top
~~~~~~

The A0 top's release run started at minute 56.7 beside B1's, ran on alone
once that was stopped at minute 278.6, and ended after 18,512 s (308.5
minutes, 222 of them beside the B1 run)::

   PASS  rtl          7 of 7 items passed, 14191 s
   PASS  sdc          20 of 20 items passed, 14538 s
   PASS  mutants      2 of 2 items passed, 16561 s
   PASS  drc          3 of 3 items passed, 18156 s
           note: the deck ran on 286 of the die's 1428 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 258 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdu-a0: 31 passed; not applicable: lock, frozen, antenna

This is the A0 top's first release verdict. The faults check planted all
ten faults, the two that are planted only at a release (``top_scan_enable``
and ``flat_period``) among them, and each turned a passing item into a
failing one. The record check found the main figures within the bars of
runs/signoff.csv: setup +121.2 ps at SS, hold +8.4 ps at FF, 1,047.3 mW,
static drop 1.505%, 95,758 synthesized and 125,027 placed cells, 82,208
timed endpoints, mutants 30 of 30 and 20 of 20. The own IR split that
reads it passed (0.358%, 1.505%, 1.864%).

So three of the four configurations now have a release verdict, all SIGNOFF
PASS at commit 40d7bd9 from a clean checkout: both slices and the A0 top.
The B1 top's release run is the one left, and takes about three hours
alone.
