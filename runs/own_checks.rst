Flat timing and the checks of our own
=====================================

The first routed top was timed flat with the routed slice in all eight
instances (``make flat_timing clock_check vt_check``). Each mode and corner
runs in its own OpenSTA session of about three minutes at four threads. The
slice is ``build/fdu_slice/9_final`` with its own SPEF read once for each
instance. Figures are in ps.

Nets named after their cells
----------------------------

On the first top database the flat sessions failed before any slack was
judged::

   FAIL flat_timing func SS: 711 drivers with only part of their parasitics, such as clk_h0_171/Y

The trunk, H-tree, tap and scan-enable buffers drove nets that carried the
buffer's own name. OpenSTA reads a SPEF node ``NAME:N`` as pin ``N`` of
instance ``NAME`` whenever such an instance exists, so it dropped the inner
nodes of exactly those nets (warning 1652) and timed the clock trunk with
little of its wire. We renamed the 711 cells in a scratch copy of the
netlist and SPEF to see what that hid:

.. list-table:: func mode at SS, first top database
   :header-rows: 1

   * - Parasitics
     - Setup WNS
     - Hold WNS
     - Insertion
     - Skew
   * - as read, 711 nets partial
     - 52.7
     - -8.9
     - 449.7
     - 98.3
   * - cells renamed in a copy
     - 52.7
     - +17.6
     - 598.8
     - 79.9

The insertion delay was 149 ps short as read. The top's clock and scan
scripts now name every new net apart from its cell, and the next top
database had none of these nets.

Gated registers in shift mode
-----------------------------

The shift constraints of the top first held ``scan_en`` at 1, which reaches
the SE pin of every clock gate. OpenSTA then passes no clock edge through the
gate, and 32,167 of the 44,705 register clock pins got no arrival. The flat
session moved the case value from the port to the SE pins of the scan flops
to get round it, but sign-off and the hand-off SDC still read the constraints
as they were. The top's shift constraints now leave ``scan_en`` free, as the
slice's do, and the flat session reads them unchanged. On the layout of
commit 6d923ac every one of the 44,706 register clock pins gets an arrival in
shift, and the flat shift figures are the same with and without the old
workaround (+265.3 ps setup at SS, +5.7 ps hold at FF).

``make clock_arrival_check`` (``scripts/clock_arrival.tcl``) now holds this
at each level in each mode: it loads the level's final netlist and the
mode's constraints, and fails when any register clock pin, macro clock pin
or slice ``core_clk`` pin has no arrival. On that layout it passes at both
levels in both modes for A0 and B1 (slice 3,270 pins, top 18,682). With a
case value of 1 on ``scan_en`` added to the top's shift constraints
(``tests/faults/scan_en_held.patch``, a planted fault of the top's
sign-off), it fails::

   FAIL clock_arrival_check fdu shift: 14896 of 18682 register clock pins have no clock arrival

At the slice the same case leaves 2,130 of 3,270 pins without one, and
14,896 + 8 x 2,130 = 31,936 is the flat count on this layout. The check uses
the slow libraries without parasitics, takes the slice as its timing view at
the top, accepts an arrival from any clock, and leaves latches out.

Results
-------

Second routed top database, with its nets named apart, and the slice's
``9_final``. Insertion is the latest late arrival at a register clock pin,
counted from the ``core_clk`` port with the 5% derate. Skew is the spread of
those arrivals over both levels. Macros are left out of both.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Insertion
     - Skew
   * - func, SS
     - +52.7
     - 0
     - +17.8
     - 0
     - 599.2
     - 81.1
   * - func, FF
     - +281.2
     - 0
     - +0.1
     - 0
     - 380.0
     - 65.0
   * - shift, SS
     - +156.4
     - 0
     - +20.5
     - 0
     - 599.2
     - 81.1
   * - shift, FF
     - +290.4
     - 0
     - +0.1
     - 0
     - 380.0
     - 65.0

All pass. Note the hold margin of 0.1 ps at FF (inside the allocator) and
the 51 ps left under the insertion limit of 650. The constraints set no
clock-path slew limit, so clock slew is not judged.

.. list-table:: SLVT share
   :header-rows: 1

   * - Netlist
     - SLVT cells
     - Cells
     - Share
   * - slice
     - 403
     - 16,214
     - 2.5%
   * - top's own cells
     - 14,121
     - 129,321
     - 10.9%
   * - whole design
     - 17,345
     - 259,033
     - 6.7%

Fill, tap and decap cells and the macros are not counted.

On that database the IR split was not judged, because the top had no whole
sign-off run then. On the current layout it passes at 0.358% + 1.506% =
1.864%, on the A0 top's whole run of commit 0fb1015 (runs/signoff_timetable).
The slice's last whole run read 0.358% against its share of 0.5%.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flat_timing``
     - a top stage without a netlist (``TOP_FLAT_STAGE=8_drt``)
     - ``FAIL flat_timing func_SS: build/fdu/8_drt.v is missing``
   * - ``flat_timing``
     - a session's figures cut off after five lines
     - ``FAIL ... the session ended early``
   * - ``flat_timing``
     - first top database
     - partial parasitics, and hold at -8.9 (SS) and -8.2 (FF)
   * - ``clock_check``
     - an added ``set_max_transition -clock_path 20``
     - ``43879 of 59,565 clock pins over the limit of 20 ps``, worst 157.9
       at ``clkbuf_gate17589/A``; at 200 ps it passed
   * - ``clock_check``
     - shift mode before the scan-enable change
     - 32,167 registers without a clock
   * - ``vt_check``
     - slice netlist with every second LVT cell swapped to SLVT
     - ``FAIL vt_check fdu_slice ...: SLVT 51.2%``, while the whole design
       read 31.2% and passed
   * - ``vt_check``
     - a netlist with a statement it can't read
     - ``FAIL vt_check: ... can't read the statement 'garbage'``
   * - ``ir_split``
     - no top report
     - ``FAIL ir_split fdu: ... No such file or directory``, and the sum
       not judged
   * - ``ir_split``
     - a hand-written top report of 2.6%, then one of 2.4% with the sum
       limit at 2.5%
     - ``FAIL ir_split fdu: 2.600% (limit 2.5%...)``, then
       ``FAIL ir_split sum: 2.758% (limit 2.5%)``

``make signoff SIGNOFF_STEPS="vt_check ir_split"`` ran both steps, printed
``PASS vt_check`` and ``FAIL ir_split`` in its summary and exited non-zero.
The whole ``make signoff`` has not been run yet.

On the 108 um spine and the new mesh
------------------------------------

The checks ran again on the routed levels of commit 8f9c9ea (``make
signoff_scan_shift signoff_four_state flat_timing clock_check vt_check``,
four threads). Every one passed::

   scan shift PASS: 8 chains
   scan shift PASS: 16 chains
   PASS flat_timing setup func SS: WNS 52.7 ps, TNS 0.0 ps
   PASS flat_timing hold func FF: WNS 7.6 ps, TNS 0.0 ps
   PASS flat_timing setup shift SS: WNS 231.2 ps, TNS 0.0 ps
   PASS flat_timing hold shift FF: WNS 7.6 ps, TNS 0.0 ps
   PASS clock_check insertion func SS: 555.0 ps at u_allocator/entry_id[1][5][7]$_DFFE_PP_/CLK (limit 650 ps, 44,705 register clock pins)
   PASS clock_check skew func SS: 44.9 ps, from 510.1 ps at g_slice[1].u_slice/spare_band1_flop0/CLK (limit 120 ps)
   PASS vt_check whole design (fdu and 8 slices): SLVT 5.1% (12,993 of 254,739 cells, limit 32%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (96 um spine)
     - After
   * - Flat hold, func FF
     - +0.1
     - +7.6 (inside a slice)
   * - Flat setup, func SS
     - +52.7
     - +52.7 (inside a slice)
   * - Insertion, SS
     - 599.2
     - 555.0
   * - Skew, SS
     - 81.1
     - 44.9
   * - SLVT share, whole design
     - 6.7%
     - 5.1%

The worst flat paths of both kinds now lie inside a slice, where they equal
the slice's own sign-off figures. The constraints set no clock-path slew
limit, so clock slew is not judged by these scripts.
