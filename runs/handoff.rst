Hand-off views
==============

``make handoff THREADS=4`` was run at commit 0c09b0d with no
``build/handoff`` folder, on the routed A0 levels of commit 8f9c9ea (which
every later commit rebuilds unchanged) and the B1 levels of ``make b1``. It
took 72 s and wrote twelve views and a manifest into each of
``a0/fdu_slice``, ``a0/fdu``, ``b1/fdu_slice`` and ``b1/fdu``, 2.4 GB in all.
A second call found nothing to do, and no file under ``build/fdu``,
``build/fdu_slice`` or ``build/b1`` changed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``a0/fdu`` (bytes)
     - ``a0/fdu_slice`` (bytes)
   * - GDS
     - 295,690,414
     - 33,140,866
   * - LEF
     - 454,225
     - 93,934
   * - Liberty SS / TT / FF
     - 2,839,903 / 2,862,055 / 2,809,845
     - 496,226 / 493,755 / 489,088
   * - Netlist / with supplies
     - 51,371,134 / 72,726,106
     - 7,988,985 / 11,253,135
   * - SPEF, each corner
     - 230,967,809
     - 22,381,975
   * - SDC func / shift
     - 505,593 / 516,232
     - 88,726 / 89,055

Each top session (LEF, one Liberty corner, one SDC mode) took 1 to 9 s and
at most 1.6 GB.

What was checked
----------------

* Every Liberty model loads in the timing tool, a wrapper netlist links
  against it, and a known arc times. Clock to ``in_ready`` of the A0 top is
  302.9, 210.3 and 156.4 ps at SS, TT and FF, so the fast model does not carry
  the slow delays.
* The top's LEF has the DEF's outline (331.884 x 410.400 um) and all 1,184
  pins, supply shapes on M9 included, at the DEF's places, in both
  revisions. The slice's LEF is the same file in A0 and B1.
* Each hand-off SDC loads on its own with the netlist, SPEF and Liberty of
  its folder. The A0 top in functional mode at FF then gives a worst hold of
  +9.0 ps, the figure of the flow's final stage, and B1 in shift mode at SS
  meets. The only warning is the missing input delay of the two resets, as
  in ``constraints/``.

A0 against B1
-------------

The top's LEF differs only in obstructions near ``axi_wdata[2]``, which B1
connects: one M5 shape within 1 um of the south edge at x = 85.1 um, and M6
and M7 blockages up to 1.1 um wider beside it. Compared over every table of
the models, delays and checks move by at most 12 ps at the top (setup of
``axi_wvalid`` at SS) and 9 ps at the slice (clock to ``ret_id`` at SS), and
``axi_wdata[2]`` gains a setup and a hold arc.

After the second version of the B1 top change (commit e2a43ad), ``make
handoff`` rewrote only the B1 top's views, in 74 s. Its LEF still differs
from A0's only near ``axi_wdata[2]`` (ten lines of obstructions). The
comparison of the timing models above was made on the first version and
was not repeated.

In the fresh clone of commit 40d7bd9 whose ``make signoff`` had rebuilt both
levels of both revisions from an empty build folder (runs/release), ``make
handoff THREADS=4`` took 94 s, and its four manifests are equal, line for
line, to those of the project's own build: every view, GDS included, has
the same SHA-256.

After the core-reset change the A0 top was laid out again with its frozen
outline (commit a322e0b), and the B1 top change was made anew on it. On that
build ``make handoff THREADS=4`` rewrote all four folders in 65 s, 2.4 GB in
all. The A0 top's GDS is now 295,400,984 bytes, its netlist 51,416,459 and
its LEF 458,787; the slice's views are unchanged. The shift SDC of both top
revisions holds no case analysis any more, and ``scan_en`` carries only its
input delay (4 ns and 0 against ``core_clk``). The Liberty, LEF and SDC
checks listed above were not repeated on these views.

Those B1 top views were written from the change before its chain order was
mended (commit 6384852, runs/b1_eco). In the project's build of that commit
``make handoff THREADS=4`` then rewrote only ``b1/fdu``; the other three
manifests kept their files and times. It waited about 24 minutes for
10 GB of free memory, as two sign-off runs shared the machine, and its own
sessions took under two minutes. The B1 top's GDS is 295,464,504 bytes, its
netlist 51,417,176 and its LEF 458,667, and the LEF still differs from A0's
only in obstructions near ``axi_wdata[2]`` (15 lines of a line diff). The
B1 top's GDS in the hand-off folder is the same file, byte for byte, as the
one that a clean checkout of commit 24faa66 builds with ``make b1``.

Not checked
-----------

The three SPEF files of a level are copies of one extraction, because the
kit's extraction rules hold one process corner. The views were not read by
a chip-level flow, and the top's timing models cover the functional mode
only.
