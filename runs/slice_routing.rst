Slice from placement to GDS
===========================

The slice was taken through the clock tree, global and detailed routing,
fill, extraction and GDS, and its views were written again from the routed
database (commit 2a1a3da). Figures in ps at SS unless
noted; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cell area um2 / utilization
   * - placed, ideal clock
     - +26.7
     - 0
     - 
     - 
     - 
     - 2,306 / 63.4%
   * - clock tree
     - +45.8
     - 0
     - +5.6
     - 
     - 
     - 2,364 / 63.9%
   * - global route
     - +38.7
     - 0
     - +7.2
     - 0 (tightest gcell 95%)
     - 
     - 2,396 / 64.2%
   * - final, extracted
     - +48.4
     - 0
     - +7.6
     - 
     - 0
     - 2,396 / 64.2%
   * - sign-off timing
     - +47.9
     - 0
     - +7.5
     - 
     - 0
     - 

What decided it:

- The first detailed route left 2,310 violations (DRT-0073): the slice's
  height put every macro pin half a track off the M4 grid, so no pin could
  be reached, and vias dropped onto pins beside the macro's supply bars. The
  core height is now a multiple of 2.16 um and a V4 keep-out runs along each
  macro's pin edge. The outline moved from 71.496 x 150.120 to 70.956 x
  151.200 um, and the router then finished with none.
- Sign-off's DRC found 9 markers at the spine edge, where M3 pins sat on the
  via stacks under the M5 straps. Pins now keep off the strap spans: 0.
- Static IR drop was 1.13% against the slice's 0.5% share: row ends beside
  the macro halos were 5 um from a connected strap. M5 straps at 2.7 um gave
  0.509%, and at 2.16 um 0.358%.
- Setup repair had removed the port buffer on ``ret_ready[1]``, and four hold
  delay cells broke the 320 ps slew limit (331 ps). Port buffers are now
  kept and slew repair runs with a 10% margin.
- The sixteen macros' clock buffers hang one level above the register
  leaves, so the macros are clocked early. That halved the hold buffers from
  about 930 to about 480 and gave 25 ps of setup. About 1,000 hold buffers
  went in all, 444 at the tree and 551 at global route.

Clock inside the slice at SS: register insertion delay 158 to 193 ps (mean
172, against the 250 ps budget), skew 34.5 ps (26.8 at FF); macros 115 to
186 ps.

The later metal-only change needs 80 ps on the insert-enable and
forward-register endpoints: paths through ``insert_enable`` have +295 to
+352 ps and the forward registers +117.5 to +120.3 ps after routing.

A trial of that change was run on a scratch copy: in each sub-table
``insert_enable`` was gated with the inverse of ``window_all_current``
through the sub-table's spare inverter and AND2, with only metal changed (a
check confirmed every cell's master and place unchanged) and the touched
nets rerouted without violations. The loop then had +115 to +144 ps on the
current database. The gate costs 150 to 190 ps, not the planned 60 to 80,
because ``window_all_current`` comes from a weak NOR5.

On the routed slice, sign-off's timing, layout, decks and logic groups
passed, with antenna and frozen not applicable (ASAP7 has no antenna rules;
no frozen start in A0). Its DRC reads 36 of the die's 128 windows, as its
own note says.
