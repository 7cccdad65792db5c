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
