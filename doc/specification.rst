Sogamoso-FDU specification
==========================

Sogamoso-FDU is the frontier deduplication unit of one graph cluster. In
every cycle, edge expansion can offer it a beat of 16 vertex identifiers. The unit
drops each identifier that it has seen recently and hands the rest to the
frontier writer, packed in lane order with a count. It is built in ASAP7 at
1.1 GHz as a top level ``fdu`` that holds eight copies of one hardened slice
partition ``fdu_slice``. Each slice owns four sub-tables, and each sub-table
is an open-addressing hash table of 1,024 slots kept in four 128x64 two-port
register file macros (``fakeregfile_128x64``). The chip carries sixteen of
these units.

What is seen at the ports and registers, with every ordering outcome, is
given in the Sogamoso-FDU interface. This document explains how the design
gets there and derives its sizes and margins. The customer's requirements
stand wherever the two would differ.

Data flow and units
-------------------

A beat moves from west to east. It is registered at the west edge, every
identifier is hashed, and the lanes go into a lane pool. The allocator grants
at most two pending lanes per slice per cycle and sends them over the request
crossbar. The slice queues each request into the sub-table that the hash
picks, reads an 8-slot window, decides, and returns the verdict together with
the identifier. The collector writes verdicts into a beat buffer by beat tag
and lane. When the oldest beat is complete, the compactor packs its survivors
and drives the east edge. Every ingress beat gives exactly one egress beat.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Unit
     - Level
     - Contents
   * - ``fdu_ingress``
     - top
     - Ingress register and skid, 16 hash units, duplicate marking within
       the beat, beat tag from the collector
   * - ``fdu_allocator``
     - top
     - Lane pool (four beat slots per lane, 64 entries), credits per slice,
       two grants per slice per cycle, request crossbar and registers
   * - ``fdu_collector``
     - top
     - Return buffers, lane arbitration (two writes per lane bank per
       cycle), beat buffer of 20 tags x 16 lanes, in-order retirement
   * - ``fdu_compactor``
     - top
     - Survivor compaction and count, egress register and skid
   * - ``fdu_control``
     - top
     - Epoch, clear sequencing, statistics counters, core side of the
       register file
   * - ``fdu_axi_slave``
     - top
     - AXI4-Lite slave on ``axi_clk``
   * - ``fdu_clock_reset``
     - top
     - Clock gate for ``axi_clk``, reset synchronizers, reset pipelines to
       the units and slices
   * - ``fdu_slice_input``
     - slice
     - Request registers, input FIFO (12 entries, two writes and two reads
       per cycle), credit return, sub-table hash, distribution
   * - ``fdu_subtable``
     - slice
     - Queue of four, window addressing, four macro wrappers, read register,
       decide and forward, write-back, clear sweep
   * - ``fdu_slice_return``
     - slice
     - Return queues, two verdict ports, event counts
   * - ``fdu_sram_128x64_2p``, ``fdu_clock_gate``, ``fdu_sync``
     - both
     - Wrappers for the macro, the integrated clock gate and the reset
       synchronizer

Only identifiers and tags cross the spine. The top computes the three slice
bits of the hash, and the slice computes its own sub-table and window bits
from the identifier with the same matrix.

Hash
----

Only bits 28:0 of a lane are the identifier. The hash is a fixed XOR matrix
over them: hash bit ``i`` is the parity of ``id & HASH_MASK[i]``. The masks
are kept in ``fdu_pkg`` and the reference model reads them from there.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 18 10 18

   * - Bit
     - Mask
     - Bit
     - Mask
     - Bit
     - Mask
   * - 0
     - 0x17903B25
     - 5
     - 0x17AA6960
     - 10
     - 0x02B05A7E
   * - 1
     - 0x126C79C4
     - 6
     - 0x1C553329
     - 11
     - 0x1883D0DD
   * - 2
     - 0x0D0FC2E1
     - 7
     - 0x02E992BC
     - 12
     - 0x0EABC509
   * - 3
     - 0x086586AF
     - 8
     - 0x01FC544B
     - 13
     - 0x0572358B
   * - 4
     - 0x0EC18B36
     - 9
     - 0x16697CC0
     -
     -

The 14 hash bits are used as follows:

* slice = bits 2:0,
* sub-table = bits 4:3 modulo ``SUBTABLES``,
* window base pair ``p`` = bits 13:5 (0 to 511).

For example, identifier 1 picks bit 0 of every mask, so its hash bits 0 to
13 read 1, 0, 1, 1, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1. It goes to slice 5,
sub-table 1 and base pair 458.

Duplicates and order
--------------------

The ingress compares the 16 lanes of a beat with one another (120
comparators on 29 bits). Every copy after the first in lane order is marked a
duplicate. It is never sent to a slice, and the collector enters it in the
beat buffer as dropped.

The remaining identifiers must be decided as a sequential table would decide
them, taking each sub-table's identifiers one at a time in (beat, lane)
order. We get that order from three rules:

* the allocator keeps the pool's beat slots in age order, and each cycle it
  grants a slice the two oldest pending requests in (beat, lane) order, with
  request port 0 carrying the older one,
* a slice keeps its requests in arrival order into each sub-table,
* a sub-table takes one request per cycle and forwards its in-flight inserts,
  so each decision sees every earlier one.

The rotating priority that the requirements ask for is over the pool's beat
slots, oldest first, and the head rotates as beats leave the pool. Rotating
among the lanes of one beat would leave the outcome for two identifiers of a
beat that share a window to the grant pointer, which the interface could not
state.

Take a beat whose lane 15 holds X, followed by a beat whose lane 0 holds X
again. Both copies reach the same sub-table. The older beat's copy is granted
first, misses and is inserted, and the younger beat's copy hits and is
dropped.

Sub-table
---------

Slot format
~~~~~~~~~~~

A slot is 32 bits: the identifier in bits 28:0, valid in bit 29 and the
insertion epoch in bits 31:30. Slot pair ``q`` (slots ``2q`` and ``2q+1``)
is one 64-bit word, held in macro ``q mod 4`` at word ``q div 4``, with the
even slot in the low half. An insert writes one half through the macro's
``wmask_in``, so its neighbour in the word is never touched.

Window and probe
~~~~~~~~~~~~~~~~

The window of base pair ``p`` is pairs ``p`` to ``p+3`` modulo 512, which is
slots ``2p`` to ``2p+7`` modulo 1,024 in probe order. Each macro then reads
exactly one word, ``p div 4`` or the next one, wrapping at 128. At
``p = 511`` the window is slots 1022, 1023 and 0 to 5.

A valid slot of the window that holds the identifier is a hit. The identifier
is dropped, and its slot and epoch stay as they are.

Insert and eviction
~~~~~~~~~~~~~~~~~~~

A miss survives and is written with the current epoch into the first invalid
slot in probe order. When all eight are valid it evicts the slot of the
largest age, where age is ``(current epoch - slot epoch) mod 4``, taking the
first in probe order among equals. At current epoch 1, for instance, a slot
of epoch 3 has age 2 and goes before a slot of epoch 0, which has age 1.
Because the epoch has two bits, software clears the tables before an epoch
value comes round again.

An eviction in which all eight slots hold the current epoch is counted as a
current eviction. In A0 it evicts the first slot of the window like any other
eviction.

Pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

A sub-table takes one request per cycle through five stages: queue, address
(read address sampled by the macros), read register, decide, and write (the
insert is registered and the macros sample it one edge later). A read and a
write of one word on the same edge return the old word. So up to three
inserts, those decided in the three cycles before, are missing from the read
data of a request.

Each of these inserts replaces its whole slot in the window view: identifier,
valid and epoch. The youngest writer of a slot wins, and the read data of a
replaced slot is ignored. Only replacing the whole slot is correct. Say X
evicts Z from slot 80 and Z comes back within three cycles. If the stale read
data of slot 80 were still compared, Z would hit and be dropped, although a
sequential table would insert it again.

A forwarded insert carries its own epoch and is aged against the current
epoch like read data. The two older inserts are merged into the window as it
is registered, one cycle ahead, so only the insert decided in the cycle
before sits in the decide loop. That loop compares the current identifier with
that insert (equal identifiers always share a window, so equality alone is a
hit), moves the insert into its slot position and kills that slot's read
match, picks the free or oldest slot, and registers the new insert for the
macro write and for the next decision. It is the first logic to write and to
time, and it lies beside the four macros' pins in the densest part of the
slice.

The all-current condition of the window after forwarding is kept as the
named net ``window_all_current``, and one net ``insert_enable`` drives both
the macro write and the forward register. B1 needs both.

Clear
~~~~~

The macros power up with random contents, so after every core reset each
sub-table writes zeros to all 128 words of its macros (128 cycles, all mask
bits set). A clear written by software first lowers ``in_ready`` and waits
until every accepted beat has left on egress, so no insert can race the
sweep. It then sends the sweep to every slice. ``in_ready`` rises again when
every sub-table has finished. Register accesses are served throughout, and a
clear written while one runs is ignored.

Latency
-------

We budget 13 register stages from the ingress register to the egress
register. A beat taken at edge ``n`` is in the ingress register after that
edge, so its egress beat can be taken at edge ``n + 13`` at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22

   * - Edge
     - Register loaded
     - Unit
   * - n
     - Ingress register
     - ``fdu_ingress``
   * - n+1
     - Hash and duplicate marks
     - ``fdu_ingress``
   * - n+2
     - Lane pool
     - ``fdu_allocator``
   * - n+3
     - Grant, request register
     - ``fdu_allocator``
   * - n+4
     - Slice input register (across the spine)
     - ``fdu_slice_input``
   * - n+5
     - Sub-table queue
     - ``fdu_slice_input``
   * - n+6
     - Read address in the macros
     - ``fdu_subtable``
   * - n+7
     - Read register
     - ``fdu_subtable``
   * - n+8
     - Decision, insert register
     - ``fdu_subtable``
   * - n+9
     - Slice return register
     - ``fdu_slice_return``
   * - n+10
     - Top return register (across the spine)
     - ``fdu_collector``
   * - n+11
     - Beat buffer, after lane arbitration
     - ``fdu_collector``
   * - n+12
     - Egress register, after compaction
     - ``fdu_compactor``

That leaves 3 of the 16 cycles that the requirements allow. The transport
stages carry a signal up to 350 um along the spine in one cycle. The slice
takes each verdict into its return port register at the decide edge, so the
slice return register costs no edge of its own and a beat can leave at
``n + 12``. We keep that edge in hand for the top. The testbench
(``beat_latency_cycles``) requires 13 cycles on every beat without
contention, that is, distinct identifiers with at most two lanes per slice
and those in different sub-tables. A random beat into an idle unit waits for
its busiest slice, so its latency is reported apart.

Throughput
----------

Each slice takes two requests per cycle, and a beat brings it two on
average. At one beat per cycle the grant ports would be fully busy, so the
sustained rate is set by how well the lane pool and the beat tags absorb the
spread of a beat over the slices. A beat sends a slice anywhere from 0 to 16
identifiers (two on average, with a variance of 1.75). A slice that gets five
lanes of one beat holds that beat in the pool for three cycles, and the beat
then holds its tag until it has left on egress in order.

We estimate the rate with a cycle-level model on uniformly hashed input. It
models the pool, credits, FIFO, queues, return ports, lane arbitration and
tags cycle by cycle, with the slice's timing taken from its RTL and the top's
from this plan until the allocator and collector are written. The run record
"Throughput model on uniform hashing" gives the figures. At the planned size
the model gives 12.7 identifiers per cycle, against 11.5 asked of the model
and 11 asked of the unit. The margin rests
mostly on the fourth pool slot, because with three slots the rate falls to
11.4. Two writes per lane bank are needed as well, since with one the rate is
10.5. The tags are not the limit (16 tags give the same rate as 20). At two
sub-tables the model gives 12.1. The testbench measures the sustained rate
(``ids_per_cycle``).

Clocks and resets
-----------------

One clock, ``core_clk``, enters the block at the southwest corner, together
with ``clk_axi_phase`` from the cluster's clock divider. The AXI4-Lite clock
``axi_clk`` is made in ``fdu_clock_reset`` by an integrated clock gate on
``core_clk`` whose enable is ``clk_axi_phase`` itself. The divider drives the
phase high in the core cycle before each rising edge of its own 550 MHz
clock, so the gate passes exactly the core edge that ends that cycle, and the
AXI4-Lite master and our slave see the same edges. An enable registered once
more on ``core_clk`` would pass the edge one core cycle late. Both domains
hang on one tree and every transfer between them is synchronous. In the
constraints the gate output carries
``create_generated_clock -name axi_clk -edges {1 2 5}``, and the AXI4-Lite
port delays are set against ``axi_clk``. No reset stops the gate.

Both resets are asserted asynchronously into their synchronizers and
released synchronously. Datapath registers take their reset synchronously,
so ``in_ready`` and ``out_valid`` are also forced low directly by the asserted
core synchronizer output, and the AXI4-Lite ready and valid outputs by the
asserted AXI4-Lite one. No port takes or offers a transfer from the first
instant of the reset of its own domain.

A core reset alone leaves the AXI4-Lite port running under its master, so
its outputs are never forced asynchronously then. The core reset reaches the
port as a register on ``axi_clk``, which lowers the ready outputs at the first
``axi_clk`` edge after the core side has seen the reset. The register file
behind the port is reset from ``reg_rst_n``, which follows the core reset only
from the ``core_clk`` edge after that one, so the port takes no transfer while
the logic behind it is in reset. The release is not delayed. An access that
the port took and whose core-side part has not completed is answered with
``SLVERR``. After an AXI4-Lite reset alone, the port holds its ready outputs
low until the core side has no access pending and drops that completion. The
minimum lengths and the full behaviour of each reset are given in the
interface.

Modes and scan
--------------

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1,
every clock gate is held open through its test enable, and ``core_clk`` runs
at 10 ns with no divided clock defined.

Every register is on a scan chain except the synchronizer stages. Datapath
registers use synchronous resets because no ASAP7 scan flop has an
asynchronous reset. The slice has 8 chains and the top has 16. Each top chain
threads four chains of one slice and a share of the top's own flops, so every
slice feeds two top chains. Clock gates are ``ICGx*`` cells behind
``fdu_clock_gate`` with the test enable tied to ``scan_en``.

Floorplan
---------

Die
~~~

The die is 331.884 x 410.400 um. The eight slices stand in two rows of four
with plain 12 um channels between neighbours. The north row is placed R0 and
the south row MX, so every slice's pin edge faces the spine, a horizontal
band through the middle of the die that holds all of the top's logic. A
strip 12 um wide along the west edge carries the clock trunk from the
southwest corner to the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - Width 331.884 um
     - West strip 12.096 + four slices of 70.956 + three channels of 11.988
   * - Height 410.400 um
     - Two slices of 151.200 + spine of 108.000
   * - Spine 108.000 um
     - The top's cell area (13,748 um2 after synthesis) at a 40% start

The plan had a 50 um spine, set by its wires. At a 60% start (58 um) and
then 72 um, global routing overflowed by tens of thousands of tracks at the
allocator and the collector, where the crossbars fan in and out, so the
spine is now set by its cells, with routability-driven placement. At a 45%
start (96 um) about 13,800 tracks were still over the share that global
routing holds back, one or two on each edge. At 40% (108 um), with a smaller
share held back on M4 to M7, where no pins need access, 223 are left, and
every edge is within its real tracks. The slices and the channels keep
their sizes.

The allocator and ingress sit at the west end of the spine and the
collector, compactor and egress at the east end. Control and the AXI4-Lite
slave sit near the west end, close to the clock entry.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - West
     - ``core_clk`` and ``clk_axi_phase`` at the southwest corner, the
       ingress pins along the spine
   * - East
     - The egress pins along the spine
   * - South
     - AXI4-Lite, resets and scan, at the feet of the channels, with their
       wires running north through the channels

Spine
~~~~~

The spine's height is set by its wires rather than its cells. Every slice
has a request bundle of 80 signals (two ports of valid, 29 identifier and 9
tag bits, and two credit bits) and a return bundle of 82 (two ports of valid,
ready, survivor, identifier and tag). Requests flow east from the allocator
and returns flow east to the collector, so a vertical cut through the spine
carries the request bundle of every slice east of it and the return bundle
of every slice west of it. That is one bundle per slice, about 650 signals,
and with epoch, clear, busy and event wires about 700 in all.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layer (horizontal)
     - Pitch
     - Tracks in 50 um
     - Share for 700 signals
   * - M4
     - 48 nm
     - 1,041
     -
   * - M6
     - 64 nm
     - 781
     -
   * - M4 and M6
     -
     - 1,822
     - 38%

The clock trunk, the power straps and the local wiring of the top's logic
take their tracks from the rest. The spine's height is checked again on the
global-route congestion map of the first trial placement.

Slice
~~~~~

The slice is 70.956 x 151.200 um. Its macros form four sub-table tiles. A
tile has two macro rows of a mirrored pair, MY on the left and R0 on the
right, whose pins face a shared logic channel that holds the sub-table's
logic. The tiles stand two by two, flush with the north, west and east core
edges, and a band along the spine edge holds the input FIFO, the return
queues and the ports. Macros sit on the manufacturing grid, and their halos
keep tap rows at least 14 um tall.

The height is the macro stack (four macros of 33.6 um) and the band, rounded
up to a multiple of 2.16 um, where the rows and the M4 tracks line up, so
that every macro pin lies on an M4 track. The width then follows from
synthesis: it is the one at which macros, taps and cells, with every flop
counted at the size of its scan twin, fill 62% of the core.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Item
     - Size
     - Note
   * - Macro (8.36 x 33.6 um)
     - 281 um2
     -
   * - Sixteen macros
     - 4,494 um2
     - 42% of the core
   * - Cells after synthesis, flops as scan flops
     - 2,130 um2
     - 13,637 cells, 3,242 flops
   * - Core at 62%
     - 10,730 um2
     - 70.956 x 151.200 um
   * - Logic channel of a tile
     - 19.0 um
     - 70.956 less four macros of 8.36, halved
   * - Band along the spine edge
     - 16.8 um
     - 151.200 less 134.4
   * - Placed, routed
     - 64.2%
     - with about 1,000 hold buffers and the tree

The hold buffers sit mostly on the 2,304 macro input pins (144 on each
macro). Write data, masks and write addresses are shared nets across the four
macros of a sub-table, so one buffer can serve four pins.

Timing budgets
--------------

The core clock period is 909 ps at the slow corner (SS, 0.63 V, 100 C) with
27 ps of setup uncertainty and 5% OCV. SLVT cells may make up at most 32% of
the cells, and LVT is free.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Decide loop, register to register
     - ps
   * - Period
     - 909
   * - Setup uncertainty
     - -27
   * - Slack kept for B1 on ``insert_enable`` and the forward register
     - -80
   * - Left for clock to output, logic, wire and setup
     - 802
   * - The same after the 5% late derate
     - 764

The macro gives read data 218 ps after its clock at every corner. Its view is
typical only, so we take 10% on it (240 ps), and the read data goes straight
into the read register. Every macro input needs 50 ps of hold (55 ps with the
derate) at every corner, and the tile keeps room for the hold buffers.

Power grid and IR drop
----------------------

The slice has M1 and M2 rails and M5 and M6 straps. M5 straps over the
macros reach their M4 supply pins, and the slice's supply pins are on M6. The
top adds M7 straps over the whole die, which drop onto the slices' M6
straps, and an M8 and M9 mesh with its supply pins on M9. The top is fed at
points on M9 that stand for the chip's bumps, not over its whole pin shapes.

Static IR drop may be at most 3% per rail. The drops of the two levels add,
so the budget is shared out. The top's mesh carries the current of all eight
slices from its M9 feed points, so it takes the larger share, and the M8 and
M9 pitch is sized for it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Slice
     - Top
     - Total
   * - Share of the rail
     - 0.5%
     - 2.5%
     - 3%
   * - At 0.63 V
     - 3.2 mV
     - 15.8 mV
     - 18.9 mV
   * - Macro power (1.2 mW each)
     - 19.2 mW
     - 153.6 mW
     -
   * - Macro power density
     - 1.52 W/mm2
     - 1.13 W/mm2
     -

The density of the top is taken over the whole die (0.136 mm2). The power of
the logic comes from the workload's activity and is to be measured.

Clock tree
----------

The clock tree is built to a plan. A trunk runs from the southwest corner
up the west strip (about 205 um) and along the spine (about 180 um) to an
H-tree root at the middle of the die. The H-tree feeds the eight slice clock
pins, each at the middle of its slice's pin edge, at equal length on M6 and
M7 with non-default rules. The farthest pins sit about 138 um along and 25 um
across from the root, and the nearer branches are padded to the same length.
The top's own registers hang on spine branches padded to the slices'
latency.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Insertion delay
     - ps
   * - Port to slice clock pin
     - 350
   * - Slice clock pin to register
     - 250
   * - Limit
     - 650
   * - Skew across both levels, limit
     - 120

The skew is measured by flat timing of the top with the slices' parasitics.

Revisions
---------

A0 is the base. Its RTL is frozen at commit 6b01e1d. A later change to the
RTL needs a reason from a report, a review or a failing test, given in its
commit message, and CI runs coverage beside the bench and the mutants from
the freeze on.

B1 carries two metal-only changes, each within 30 gates,
built only from spare cells and spare flops that A0 placed on existing clock
leaves and scan chains. No cell is added, removed, moved or resized in B1,
and no layer below M1 changes.

First, a slot of the current epoch is never evicted in B1. A miss whose
window is all current passes as a survivor without insertion. A0 already
has ``window_all_current`` as a kept net and drives both the macro write and
the forward register from ``insert_enable``, so B1 only gates that enable in
each sub-table. The spare gate adds 60 to 80 ps on the loop, which is why A0
keeps 80 ps of setup slack on those endpoints at the slow corner. A trial of
the change on the first routed A0 database confirms it before the design is
frozen. The change lands once, on the slice partition's master. The gated
enable drives only the macro write and the forward register, and the event
registers stay on the ungated net. A pass therefore still counts in
``EVICTIONS`` and ``CURRENT_EVICTIONS`` in B1, and the second counter gives
software the rate of passes.

Second, B1 makes reserved status bit 2 a sticky write-1-to-clear bit, set in
every cycle in which the allocator holds a request back for lack of slice
credit. A0 already has that event for its ``CREDIT_HOLDS`` counter.

A0 places spare groups (NAND2, NOR2, AND2, OR2, AOI21, OAI21, INV, AO22, XOR2
and two scan flops on the local clock leaf) beside each sub-table's decide
logic, in each slice's band, and beside the top's register file and
allocator. Their inputs are tied, and they go in before the clock tree and
the scan stitching.

B1 is a script on the routed A0 databases, with the RTL change as a patch in
``eco/``. It is proved equivalent to the changed RTL and signed off as a
variant (``rev`` = ``a0`` or ``b1``) of the same configurations with a
``[frozen]`` table. A KLayout XOR of the base layers of A0 and B1 must be
empty at both levels.

Sizing parameter
----------------

``SUBTABLES`` in ``fdu_pkg`` sets the sub-tables per slice. It is planned at
4 and accepted from 2 to 4 once trial synthesis is in. Every unit and macro
is at full size from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``SUBTABLES``
     - Slots per slice
     - Macros
     - Model rate (identifiers per cycle)
   * - 4
     - 4,096
     - 128
     - 12.7
   * - 2
     - 2,048
     - 64
     - 12.1

At 3 the modulo leaves sub-table 0 with half of a slice's identifiers, so
only 2 and 4 are planned. The requirements expect about 9 identifiers per
cycle at 2, and the model finds more. Two sub-tables can still take the two
grants of a slice per cycle, and the queues and the input FIFO absorb most of
their conflicts.

Reference model
---------------

The reference model in ``model/fdu_model.py`` is sequential. It takes every
identifier one at a time in (beat, lane) order and keeps the tables, the
epoch and the counters of the interface, except ``CREDIT_HOLDS``, which
depends on timing. It reads the hash masks and ``SUBTABLES`` from
``fdu_pkg``. A file of beats gives the expected egress beats:

.. code-block:: sh

   python3 -m model.fdu_model beats.txt -o expected.txt --stats
   python3 -m model.selftest

A beat is one line of 16 hex identifiers, lane 0 first. The lines
``epoch N`` and ``clear`` stand for an epoch write or a clear between beats,
and ``#`` starts a comment. Each output line holds the 16 egress lanes in hex
and the count in decimal. The option ``--revision b1`` gives the B1 rule,
and ``--subtables`` overrides the package. An epoch write in mid-traffic
leaves a window in which either epoch may be used (see the interface). A
testbench that checks against the model therefore waits for ``STATUS.IDLE``
before an epoch write, offers no beat until its ``BVALID``, and puts the
``epoch`` line there.
