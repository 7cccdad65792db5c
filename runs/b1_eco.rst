B1 ECO on the routed A0 databases
=================================

``make b1`` patches a copy of the frozen RTL (``eco/``), resynthesizes it,
and then changes the routed A0 slice and top in metal alone, only with the
spare cells and spare flops that A0 placed. The slice changes once, on the
partition master, and the top takes the B1 slice views. Each stage reroutes
only the nets it touched (incremental global route, then detailed route),
then fills, extracts, and writes the netlist, DEF and GDS.

The top figures below are from ``make b1_top_synth b1_top_eco b1_top_record
b1_top_equiv b1_xor THREADS=4`` in ``build/b1/fdu``, on the A0 top that was
laid out again once the register file took its own reset (``reg_rst_n``),
with the frozen outline (commit a322e0b), and the script of commit 6384852.
The slice figures are from the B1 slice in ``build/b1/fdu_slice``, made by
the same targets for the slice. Its A0 layout did not change.

Changes
-------

In every sub-table the next ``insert_valid`` becomes
``insert_enable & ~window_all_current``. Only that register is regated, so
the macro write, the forward register and the merge of older inserts stop
for a pass, while ``evict`` and ``evict_current`` keep the ungated enable and
count it. At the top, ``STATUS`` bit 2 becomes the credit-hold flag. One
spare flop becomes ``write_data_q[2]`` of the AXI4-Lite slave, on the AXI
clock leaf that clocks bits 1:0, because A0 never captured
``axi_wdata[2]``. The other becomes the flag itself, on its core clock leaf.
The spare flops have no reset pin, so the reset of the register file is
gated into the flag's input. That reset is ``reg_rst_n`` from the AXI4-Lite
slave, which ``u_control`` now takes on its ``core_rst_n`` port. The flag's
term joins bit 2 of the read data register's input through a spare OR2.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Slice
     - Top
   * - Spare cells used (at most 30)
     - 8 (INV and AND2 in each sub-table)
     - 14 (12 gates and 2 flops)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets touched / other nets rerouted
     - 20 / 0
     - 27 / 0
   * - Router violations after fill
     - 0
     - 0
   * - Equivalence with the resynthesized patched RTL
     - proved, 4 s
     - proved, 18 s
   * - XOR of every layer below M1 against A0
     - empty
     - empty

The spare inverter reads the next ``evict_current`` (the enable ANDed with
``window_all_current`` by an AND2x2 of A0) and the spare AND2 gates the enable
with its inverse, which is the same function. A first version inverted
``window_all_current`` itself. Its driver is a NOR5xp2, 20 to 30 um from the
spare groups, and the B1 slice's sign-off run failed electrical on it::

   fail slew/func/SS: 4 pins over; worst spare_subtable1_gate6/A 0.4599 ns (at most 0.32), g_subtable[1].u_subtable/_3790_/B 0.4597 ns (at most 0.32)

Sub-tables 0 and 1 were over (460 and 440 ps). Reading the AND2's output
leaves ``window_all_current`` with its A0 load.

The counts come from ``scripts/eco_count.py``, which compares the A0 and B1
DEFs cell by cell and net by net and fails over 30 spare cells or on any
added, removed, moved or resized cell. The touched nets and spares are listed
in ``build/b1/LEVEL/reports/eco_count.txt``. At the top, three cells outside
the spare groups are rewired: the D pin of ``read_data_q[2]`` and the scan
inputs of two flops (see "Scan order at the top").

The two spare flops keep their spare names in the layout, so the frozen
comparison sees no cell added or removed. A first version renamed them to
the patched RTL's registers (``u_axi_slave/write_data_q[2]`` and
``u_control/credit_hold_q``), and the frozen comparison then counted two
cells removed and two added. Without the names, the equivalence search at
the top found no relation between the registers within its 600 s budget
(2,540 registers without a partner, exit 2), and a renamed copy of the
netlist given only as a guide did not help either. The proof now takes the
ECO netlist with those two instance names mapped to the registers' names,
which changes no connection.

The top change on the new A0 layout
-----------------------------------

The top script was first written for the earlier A0 top layout, the one
that commit a9f5b8c builds, and it named that layout's nets by their
synthesis and repair numbers. After the new reset the top was placed and
routed again, so those numbers now belong to other nets, and the spare
groups and the drivers moved. ``flow/eco/superseded/b1_fdu.tcl`` holds the
script for the A0 layout of commit a9f5b8c and is kept outside the build.

``flow/eco/b1_fdu.tcl`` now finds its nets by query, as the pin of a named
register (the QN of ``select_q[2]``, ``execute_q``, ``write_low_byte_q`` and
``credit_hold_event``, the D of ``read_data_q[2]``, the clock of
``write_data_q[1]``) or through its driver (the load enable on B2 of the
AO32 in front of ``write_data_q[1]``). The flag's reset term is now the
register file's reset, high in reset. A first version named the branch of
its buffer tree nearest the control group by number (``net28018``); once the
top was laid out again with the frozen outline, that number meant another
net, and the proof found no relation within its budget::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 500 s

The script now walks from the QN of ``port_closed_q`` through the OR2 that
makes ``reg_rst_n`` and the inverter after it, collects the buffer tree
below, and takes the branch whose driver sits nearest the AOI21 (on commit
a322e0b ``net13290``, 9.6 um away). The proof then passes in 20 s.

The distances were measured again, and three choices changed:

- ``credit_hold_event`` now sits 33 um from the control group, so the AOI21
  reads its QN directly instead of the BUFx3 that the earlier layout had.
- ``execute_q`` comes from its QN through the control group's INV. The
  INVxp33 that makes it in A0 is again about 35 um away.
- That leaves the control group without an inverter for ``axi_wdata[2]``.
  The first version of the new script took the port straight into the
  group's XOR2 against its tie-low net, as a buffer with some hold delay. A
  partial sign-off run (``--only frozen,slack,electrical,structure,crossings``)
  failed its electrical check on it, since a port must meet a buffer first::

     fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_wdata[2]

  The port now meets the allocator group's INVx1, and the control group's
  XOR2 takes the inverted bit against the load enable, so its output is the
  true bit whenever the NAND2 after it passes it. The two bring the hold
  delay that the other bits get from their port buffers, and the tie-high
  net of the reset synchronizers is no longer loaded. This adds one spare,
  14 in all.

The allocator group's NOR2 still gives ``write_low_byte_q & write_data_q[2]``,
and its OR2x2, with both inputs joined, drives the 57 um back.

Scan order at the top
---------------------

The spare flop that became ``write_data_q[2]`` launches from the AXI clock
leaf about 58 ps ahead of the core leaf of the next flop on its chain
(``u_allocator/pending[1][10]``) at FF. On the earlier layout that hop kept
8.2 ps. On the new one the first version of the script left the chain as A0
stitched it, and the touched paths failed::

   net spare_control_flop0_scan setup 676.5 hold -12.3
   FAIL negative slack on a touched path

The script now moves the write data flop on along the same chain (the one to
``scan_out[1]``) into its run of AXI4-Lite read data registers on the AXI
clock leaves, right after ``r_data_q[28]``. The flag's flop takes over the hop
to ``u_allocator/pending[1][10]``, which is on the flag's core leaf. Every
chain keeps its length and polarity.

A version that named the pair ``r_data_q[28]`` and ``r_data_q[29]`` passed on
the layout of commit 6d923ac, but on that of commit a322e0b the chain runs
from ``r_data_q[28]`` to ``r_data_q[25]``, and the B1 top's scan shift step
of a clean checkout failed, while the proof, which holds ``scan_en`` at 0,
passed::

   FAIL chain 1: forks into spare_control_flop0, \u_axi_slave/r_data_q[25]$_DFFE_PP_ after 2773 flops (net \u_axi_slave/_035_)

The script now takes the flop whose SI sits on the QN of ``r_data_q[28]`` as
the next one (commit 6384852), and ``make signoff_b1_top_scan_shift`` passes
on all 16 chains with all 18,670 scan flops and no wrong bit.

Timing before and after
-----------------------

Slack in ps from the flow's extraction, on the whole level and on the worst
path through any touched net, in functional mode, on the layout of commit
a322e0b. In shift mode the touched paths have the same hold figures, and the
top's whole-level hold is 7.7 ps in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Paths
     - Setup SS A0
     - Setup SS B1
     - Hold FF A0
     - Hold FF B1
   * - Slice, whole level
     - 52.7
     - 52.4
     - 6.9
     - 6.9
   * - Slice, touched
     - 162.9
     - 109.3
     - 18.2
     - 42.9
   * - Top, whole level
     - 10.3
     - 10.3
     - 4.7
     - 4.7
   * - Top, touched
     - 121.0
     - 121.8
     - 13.8
     - 11.2

The slice's decide loop keeps 109 ps, so the 80 ps that A0 held back for this
change was enough. At the top the worst touched setup path is on the flag's
core leaf in both revisions. The worst touched hold path is on the AXI4-Lite
leaf that now also clocks ``write_data_q[2]``; the extra clock pin makes that
leaf a little later, and its worst hold falls from 13.8 to 11.2 ps. The top's
whole level is the same in both revisions: its worst setup path at SS runs
from ``in_valid`` to an ingress clock gate's enable (runs/core_reset).

Slew at the top
---------------

On the earlier A0 top layout, a partial sign-off run of the first top change
failed the electrical check with 10 pins over the 320 ps slew limit at SS
(runs/signoff_b1). The three nets had been stretched to the control unit's
spare group: the allocator group's NOR2xp33 drove about 60 um back to the
AO22 (639 ps), the QN of ``credit_hold_event`` drove 98 um to the AOI21
(350 ps), and the INVxp33 that makes ``execute_q`` drove 33 um to the AND2x2
(331 ps). The second version used two more spares and changed no function.
The allocator group's OR2x2 drove the long wire, the AOI21 read the BUFx3
after the flag event's QN, and the control group's XOR2 made ``execute_q``
from its flop's QN against the tie-high net of the reset synchronizers. That
layout then passed the electrical, crossings and structure checks of partial
sign-off runs (runs/signoff_b1).

On the new layout, the flow's timing at SS (``report_check_types
-max_slew`` on ``build/b1/fdu/9_final.odb`` with the SS libraries, functional
and shift mode) reported no slew violator for the first version of the new
script, whose longest touched wires gave the slews below. The final version
only adds the inverter at ``axi_wdata[2]``, and sign-off's electrical check
passes on it.

.. list-table::
   :header-rows: 1
   :widths: 36 30 14 20

   * - Net
     - Driver
     - Routed (um)
     - Worst slew (ps)
   * - ``~write_low_byte_q``
     - its flop's QN
     - 85
     - 219.8
   * - ``~write_data_q[2]``
     - spare flop QN
     - 63
     - 190.8
   * - ``axi_wdata[2]``
     - port
     - 165
     - 183.7
   * - ``~credit_hold_event``
     - its flop's QN
     - 54
     - 176.9
   * - ``~select_q[2]``
     - its flop's QN
     - 56
     - 167.7
   * - ``~execute_q``
     - its flop's QN
     - 40
     - 145.7
   * - Old bit 2 of the read data
     - OR5x1
     - 56
     - 140.0

The first row is now the worst slew pin of the whole top, with 100 ps to the
limit. A0's worst is 204.9 ps, at the input of a port buffer.

Checks that failed on purpose
-----------------------------

- The A0 netlists against the patched RTL: the slice is not equivalent (exit
  1 in 16 s), the top has no answer (exit 2 at the budget).
- The XOR on a copy of the B1 slice GDS with one INVx1 moved by one site:
  45 shapes differ on 15 layers, and 4 labels, exit 1.

The XOR takes its layers from the kit's layer properties file, which the
``.lyt`` names, at run time. That file lists the layers from the substrate
up: the run from the first M1 entry to the last V9 entry is the
interconnect, and every other layer (108 entries, 36 of them below M1 or
outside the stack) is compared, as is any layer in the GDS that the file
doesn't name.

Frozen comparison
-----------------

``signoff run --only frozen`` against the routed A0 layouts passed at both
levels (6 of 6 items each) on the earlier A0 top layout: no port, placement,
base layer, pin, pin order or outline changed, with 0 cells added, removed,
resized or moved, and 20 and 24 nets rerouted. On the new top layout, the
partial run of the final script (``signoff run -j 4 signoff/fdu_b1.toml
--only crossings,electrical,slack,frozen,structure``) passed all five
checks: frozen 6 of 6, electrical 13 of 13, slack 42 of 42 (setup +99.8 ps
at SS, hold +4.5 ps at FF), structure 7 of 7 and crossings 5 of 5.

B1 slice whole run, not finished
--------------------------------

``signoff run signoff/fdu_slice_b1.toml`` on the layout of commit 222914d
(eight cores) had reported these when it was stopped, and the rest of its
checks (bench, power, IR, DRC, gatesim, coverage, mutants, rtl) had not::

   PASS  parasitics   3 of 3 items passed, 49 s
   PASS  electrical   13 of 13 items passed, 50 s
   PASS  slack        36 of 36 items passed, 54 s
   PASS  frozen       6 of 6 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 89 s
   PASS  routing      6 of 6 items passed, 120 s

Twenty checks passed in all. In a function run on the same patched RTL,
with the bench as it stood an hour earlier, the B1 slice's bench, coverage
and mutants passed.

Whole run on the layout of commit a322e0b
-----------------------------------------

The whole sign-off run of the B1 top, in a clean checkout of commit 24faa66
(which builds this B1 top unchanged), ended with SIGNOFF PASS: 30 checks
passed, the five above among them, and lock, antenna, faults and record
were N/A (runs/signoff_timetable).
