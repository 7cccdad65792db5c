B1 ECO on the routed A0 databases
=================================

``make b1`` patches a copy of the frozen RTL (``eco/``), resynthesizes it,
and then changes the routed A0 slice and top in metal alone, only with the
spare cells and spare flops that A0 placed. The slice changes once, on the
partition master, and the top takes the B1 slice views. Each stage reroutes
only the nets it touched (incremental global route, then detailed route),
then fills, extracts, and writes the netlist, DEF and GDS. The figures below
are from the run on the A0 layout of commit 8f9c9ea with the scripts of
commit 222914d.

Changes
-------

In every sub-table the next ``insert_valid`` becomes
``insert_enable & ~window_all_current``. Only that register is regated, so
the macro write, the forward register and the merge of older inserts stop
for a pass, while ``evict`` and ``evict_current`` keep the ungated enable and
count it. At the top, ``STATUS`` bit 2 becomes the credit-hold flag. One
spare flop becomes ``write_data_q[2]`` of the AXI4-Lite slave, on the AXI
clock leaf that clocks bits 1:0, because A0 never captured
``axi_wdata[2]``. The other becomes the flag itself, on its core clock leaf,
with the core reset gated into its input since the spare flops have no reset
pin. The flag's term joins bit 2 of the read data register's input through a
spare OR2.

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
     - proved, 5 s
     - proved, 20 s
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
in ``build/b1/LEVEL/reports/eco_count.txt``.

The two spare flops keep their spare names in the layout, so the frozen
comparison sees no cell added or removed. A first version renamed them to
the patched RTL's registers (``u_axi_slave/write_data_q[2]`` and
``u_control/credit_hold_q``), and the frozen comparison then counted two
cells removed and two added. Without the names, the equivalence search at
the top found no relation between the registers within its 600 s budget
(2,540 registers without a partner, exit 2), and a renamed copy of the
netlist given only as a guide did not help either. The proof now takes the
ECO netlist with those two instance names mapped to the registers' names,
which changes no connection, and proves it in 20 s.

Timing before and after
-----------------------

Slack in ps from the flow's extraction, on the whole level and on the worst
path through any touched net, in functional mode. Shift mode has the same
hold figures.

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
     - 107.8
     - 105.2
     - 9.0
     - 8.2
   * - Top, touched
     - 116.0
     - 115.2
     - 11.3
     - 8.2

The slice's decide loop keeps 109 ps, so the 80 ps that A0 held back for this
change was enough. At the top the worst hold path is new. The spare flop that
became ``write_data_q[2]`` stays on its scan chain, and now launches from the
AXI clock leaf about 58 ps before the core leaf of the next flop on the chain
(``u_allocator/entry_id[0][3][22]``), which leaves 8.2 ps at FF (6.3 ps in
the first version of the change, before the rerouting described under "Slew
at the top"). The spare inverters that could have added delay there are
used to buffer ``axi_wdata[2]`` on its 160 um run from the pin. The slack
stays positive, but it is 0.8 ps below A0's, and we list it as a weakness of
the change.

Slew at the top
---------------

A partial sign-off run of the first top change failed the electrical check
with 10 pins over the 320 ps slew limit at SS (runs/signoff_b1). The three
nets had been stretched to the control unit's spare group: the allocator
group's NOR2xp33 drove about 60 um back to the AO22 (639 ps), the QN of
``credit_hold_event`` drove 98 um to the AOI21 (350 ps), and the INVxp33
that makes ``execute_q`` drove 33 um to the AND2x2 (331 ps). The second
version (``flow/eco/b1_fdu.tcl``) uses two more spares and changes no
function:

* the allocator group's OR2x2, with both inputs on the NOR2's output, drives
  the long wire;
* the AOI21 takes ``~credit_hold_event`` from ``net1763``, the output of the
  BUFx3 that already buffers the flop's QN;
* the control group's XOR2 makes ``execute_q`` from the flop's QN
  (``u_control/_0622_``) against the tie-high net of the reset synchronizers
  (``u_clock_reset/_035_``, 19 um away), since no stronger copy of
  ``execute_q`` exists.

The rerouted layout is proved equal to the patched RTL again, and the flow's
timing of the SS corner reports no slew violator. On the flow's extraction
the three pins now see 135, 137 and 58 ps, and the new wire from the QN of
``execute_q`` 157 ps. The XOR2 puts a functional load on the tie-high net
that holds the AXI4-Lite reset synchronizer's set pins inactive. That net
stays constant, the four-state and scan runs pass, and sign-off's crossings
and structure checks pass on this layout (runs/signoff_b1).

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

``signoff run --only frozen`` against the routed A0 layouts passes at both
levels (6 of 6 items each): no port, placement, base layer, pin,
pin order or outline changed, with 0 cells added, removed, resized or moved,
and 20 and 24 nets rerouted.

B1 slice whole run, not finished
--------------------------------

``signoff run signoff/fdu_slice_b1.toml`` on the layout of commit 222914d
(eight cores) had reported these when the session ended, and the rest of its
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

Not yet run
-----------

The top's whole B1 sign-off run has not been made, the slice's did not
finish, and the gate-level scan shift of the B1 netlists has not been run.
``axi_wdata[2]`` meets a spare inverter pair instead of a port buffer, since
no spare buffer exists, and the electrical check of the B1 top has not judged
that yet.
