Sogamoso-FDU interface
======================

Sogamoso-FDU takes one beat of sixteen vertex identifiers at a time from edge
expansion, drops every identifier that it has seen recently, and hands the
survivors to the frontier writer as one compacted beat with a count. This
document gives what is seen at the ports and in the registers, with the
outcome wherever requests meet on one table slot, register or port. The
design behind it is in the Sogamoso-FDU specification.

Clocks
------

All ports are synchronous to ``core_clk`` (1.1 GHz, 909 ps). The AXI4-Lite
port runs on ``axi_clk``, the core clock divided by two, which the unit makes
itself with an integrated clock gate on ``core_clk``. The gate's enable is the
input ``clk_axi_phase``, so the gate passes exactly the core edge that ends a
core cycle in which ``clk_axi_phase`` is high. The cluster's divider drives
``clk_axi_phase`` high in the core cycle before each rising edge of its own
550 MHz clock, so the unit and the AXI4-Lite master see the same edges. For
divide-by-two the phase alternates every core cycle. ``core_clk`` and
``clk_axi_phase`` must run during and after every reset.

Ports
-----

Lane ``k`` of an identifier bus is bits ``32k+31:32k``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, enters at the southwest corner
   * - ``clk_axi_phase``
     - in
     - 1
     - High in the core cycle before each AXI4-Lite clock edge
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, asserted low asynchronously, released synchronously inside
   * - ``rst_axi_n``
     - in
     - 1
     - AXI4-Lite reset (ARESETn), asserted low asynchronously, released
       synchronously inside
   * - ``in_valid``
     - in
     - 1
     - An ingress beat is offered
   * - ``in_ready``
     - out
     - 1
     - The unit takes the beat at this edge if ``in_valid`` is high
   * - ``in_id``
     - in
     - 512
     - Sixteen identifiers; bits 31:29 of each lane are ignored
   * - ``out_valid``
     - out
     - 1
     - An egress beat is offered
   * - ``out_ready``
     - in
     - 1
     - The frontier writer takes the beat at this edge
   * - ``out_id``
     - out
     - 512
     - Survivors in lane order from lane 0; lanes at or above the count and
       bits 31:29 of every lane are zero
   * - ``out_count``
     - out
     - 5
     - Number of survivors, 0 to 16
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4-Lite slave on ``axi_clk``: 12-bit addresses, 32-bit data,
       ``axi_wstrb[3:0]``, ``axi_awprot``/``axi_arprot`` (ignored),
       ``axi_bresp``/``axi_rresp``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chains

Both streams use valid/ready. A transfer happens at a ``core_clk`` edge where
both are high. Once ``out_valid`` is high, ``out_id`` and ``out_count`` hold
until the transfer. Before the transfer the source may change ``in_id`` or
lower ``in_valid``. ``in_ready`` and ``out_valid`` come from registers and
never depend on ``in_valid`` or ``out_ready`` in the same cycle.

Identifiers and verdicts
------------------------

Only the low 29 bits of an identifier count. Two identifiers are equal when
those bits are equal.

Every accepted ingress beat gives exactly one egress beat, and egress beats
leave in ingress order. A beat whose identifiers are all dropped leaves with
``out_count`` 0.

Each identifier gets one verdict:

1. An identifier equal to one in a lower lane of the same beat is a duplicate.
   It is dropped and never reaches a table.
2. Every other identifier is looked up in one sub-table. The unit holds
   ``8 x SUBTABLES`` sub-tables (32 in the planned size), each of 1,024 slots.
   A fixed hash picks the sub-table and an 8-slot window in it. The hash and
   the slot selection are the ones of the Sogamoso-FDU specification
   (section "Hash") and of its reference model.
3. If a valid slot of the window holds the identifier, the identifier is
   dropped. Its slot is not changed, and its epoch is not refreshed.
4. Otherwise the identifier survives and is inserted with the current epoch
   into the first invalid slot of the window in probe order. If every slot is
   valid, it replaces the slot whose age, ``(current epoch - slot epoch) mod 4``,
   is largest, the first in probe order among equals. This is an eviction.

Survivors are placed on ``out_id`` in lane order.

Where requests meet
-------------------

The verdicts are those of a sequential table that takes each sub-table's
identifiers one at a time in (beat, lane) order: beats in ingress order, and
within a beat in increasing lane order. This holds for equal identifiers, for
distinct identifiers that share a window, and for an identifier that was
evicted by an earlier one and comes again. No ordering is left free between
identifiers of one sub-table.

An epoch write (register ``EPOCH``) and traffic meet as follows. Every
identifier of a beat accepted at or after the edge on which the write's
``BVALID`` is first high is decided with the new epoch. Identifiers of beats
accepted earlier may be decided with either epoch, but within one sub-table
the change happens once: every identifier after the first one decided with
the new epoch also uses it.

A clear (register ``CONTROL``) and traffic meet as follows. Beats accepted
before ``in_ready`` falls for the clear are decided against the table as it
was and leave on egress normally. The tables are then emptied, and beats
accepted after ``in_ready`` rises again see empty tables.

Latency and rate
----------------

A beat accepted at edge ``n`` gives ``out_valid`` high at edge ``n + L``.
Without contention ``L`` must be at most 16, and the unit as built gives
``out_valid`` high at edge ``n + 13`` for every such beat. Integration may
rely on these 13 cycles. Without contention means that the unit is otherwise
idle (register accesses, an ``EPOCH`` write included, do not count),
``out_ready`` is high, and the beat has distinct identifiers with at
most two lanes per slice and those in different sub-tables. A random beat
into an idle unit can wait for its busiest slice and take longer.

On distinct, uniformly hashed identifiers with ``out_ready`` always high,
the unit accepts on average at least 11 identifiers per cycle (11/16 of a
beat per cycle) at the planned size.

``in_ready`` is low during a core reset, during the table sweep that follows
it, during a clear, and while two accepted beats wait at the input for a free
beat tag or lane pool slot. Otherwise it is high. When every beat tag is held
by a beat that waits only for egress, ``in_ready`` rises at most 3 cycles
after the next egress transfer.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 16 ``core_clk`` cycles
     - ``in_ready`` and ``out_valid`` fall at once. All core state is
       cleared: beats in flight are lost, ``EPOCH`` returns to 0, counters
       and snapshots return to 0. After release the unit sweeps every table
       (``STATUS.CLEARING`` is 1) and raises ``in_ready`` within 200 cycles.
       The AXI4-Lite port keeps running, see below.
   * - ``rst_axi_n``
     - 8 ``axi_clk`` cycles (16 ``core_clk`` cycles)
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` fall at once, and the port forgets any access that it
       holds. Traffic, tables, the epoch and the counters are untouched. An
       epoch write or a clear already passed to the core side still takes
       effect. So may a write whose address and data were both taken before
       the fall, and it gets no response; the outcome is free. A write with
       only one half taken has no effect.

The minimum lengths hold while ``core_clk`` and ``clk_axi_phase`` run. They
cover the reset synchronizers and the reset pipeline to the slices.

A core reset alone. The AXI4-Lite port is not reset. Let ``E`` be the first
``core_clk`` edge at which the core synchronizer sees ``rst_core_n`` low. The
wire to it may take up to 450 ps, so ``E`` is the first or second edge after
the fall at the pin. The port lowers ``axi_awready``, ``axi_wready`` and
``axi_arready`` from a register at the first ``axi_clk`` edge after ``E``, so
that edge is the last at which a transfer can be taken. With the phase
alternating, it is the first or the second ``axi_clk`` edge after the fall,
and no transfer is taken from the third ``axi_clk`` edge after the fall on. The readies stay low until the core side is
out of reset again (within 16 ``core_clk`` cycles after ``rst_core_n`` rises).

The register file (``STATUS``, ``EPOCH``, the counters and their snapshots)
and the clear sequence enter the core reset at the ``core_clk`` edge after that
last ``axi_clk`` edge, the second or third ``core_clk`` edge after ``E``, so
no transfer is taken while the logic behind the port is in reset. Where an
AXI4-Lite reset, or the hold after one, has already closed the port, they
enter it at the edge after ``E``. They leave it with the rest of the core.

Every access that the port accepted gets exactly one response. An access
whose ``axi_bvalid`` or ``axi_rvalid`` rises at or before ``E`` is answered
normally. Every other access that the port holds at ``E`` or takes after
it, up to the last edge above, is answered with ``SLVERR`` (read data 0). A write of which only the
address or only the data had been taken by then is answered with ``SLVERR``
once its other half has been taken, also when that is after the release.
Accesses during the sweep after a core reset are served.

An AXI4-Lite reset alone. After ``rst_axi_n`` rises, the port keeps its ready
outputs low until the core side holds no access from before the reset, and
drops the response of such an access, so it can never answer a new access.
The ready outputs rise within 16 ``axi_clk`` cycles after ``rst_axi_n`` rises
unless an epoch write from before the reset is still waiting for the
sub-tables.

Both resets together have both effects.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave. Its ready outputs come from registers. In
idle ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high. The write
address, write data and read address channels are each taken once, so the
port holds at most one write and one read. Each ready falls from the edge of
its own transfer. ``axi_awready`` and ``axi_wready`` are high again from the
edge of the write response transfer, and ``axi_arready`` from the edge of the
read data transfer, unless a reset holds the port closed. A read whose
address transfer is at or after the later of a write's address and data
transfers returns what that write left. For a read taken earlier the order
is free. Responses stay valid until taken.

Address bits 1:0 are ignored. A write changes only the bytes whose strobe is
set. Writes to read-only registers have no effect and answer ``OKAY``.
Addresses outside the map answer ``DECERR`` (read data 0) and have no effect.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x46445541
   * - 0x004
     - ``CONTROL``
     - W
     - Bit 0 ``CLEAR``: writing 1 starts a clear unless ``CLEARING`` is 1,
       in which case it is ignored. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``CLEARING``, bit 1 ``IDLE``, bit 2 reserved (0), other bits 0
   * - 0x00C
     - ``EPOCH``
     - RW
     - Bits 1:0, the current insertion epoch, 0 after a core reset. Bits
       31:2 read 0.
   * - 0x010 + 8i
     - counter ``i``, low word
     - RO
     - Bits 31:0 of counter ``i``. The read also copies bits 63:32 of that
       counter into its snapshot.
   * - 0x014 + 8i
     - counter ``i``, high word
     - RO
     - The snapshot of counter ``i`` (0 until its low word is read)

``CLEARING`` is 1 from the start of a clear, or from the release of a core
reset, until every sub-table has finished its sweep. ``IDLE`` is 1 when no
beat is in flight or waiting on egress and ``CLEARING`` is 0. A ``STATUS``
read returns both bits as they were at one ``core_clk`` edge between its read
address transfer and its read data transfer.

A ``CONTROL`` write that starts a clear lowers ``in_ready`` and is then
answered without waiting for the drain, so a ``STATUS`` read issued after its
``BVALID`` returns ``CLEARING`` as 1 until the clear ends. ``BVALID`` rises at
most 9 ``axi_clk`` cycles after the later of the write's address and data
transfers. The clear waits until every accepted beat has left on egress, sweeps
the tables (128 cycles), and raises ``in_ready`` again at most 136 cycles
after the later of that ``BVALID`` rising and the last egress transfer. A
clear changes neither ``EPOCH`` nor the counters. Accesses are served during
a clear.

An ``EPOCH`` write is answered only when every sub-table decides with the new
epoch. Epochs are two bits wide and wrap, so software clears the tables
before an epoch value comes round again.

The counters are 64 bits wide, count from a core reset, and wrap.

.. list-table::
   :header-rows: 1
   :widths: 6 26 68

   * - i
     - Counter
     - Counts
   * - 0
     - ``BEATS_IN``
     - Ingress beats accepted
   * - 1
     - ``IDS_IN``
     - Identifiers accepted, sixteen a beat
   * - 2
     - ``SURVIVORS``
     - ``out_count`` of each egress transfer
   * - 3
     - ``DUPLICATES``
     - ``16 - out_count`` of each egress transfer
   * - 4
     - ``EVICTIONS``
     - Inserts that replaced a valid slot
   * - 5
     - ``CURRENT_EVICTIONS``
     - Evictions in which every slot of the window held the current epoch
   * - 6
     - ``CREDIT_HOLDS``
     - Cycles in which the allocator held back a request for lack of slice
       credit

A read of a low word returns the count of events up to and including one
``core_clk`` edge, which is no earlier than its read address transfer and
before its read data transfer. Its snapshot is taken at the same edge.

Scan
----

With ``scan_en`` high every register but the synchronizer stages shifts, and
every clock gate is held open. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The scan flops have an inverting output, so a chain may
invert its data. Each chain's length and polarity are traced from the final
netlist by the scan-shift simulation, which shifts a pattern through every
chain. At the planned size a slice chain holds 406 or 407 flops and a top
chain 2,793 or 2,794 (four slice chains and the top's share). In the RTL ``scan_out`` is 0.

Slice partition
---------------

Each of the eight slices is a hardened partition ``fdu_slice`` with these
ports, all on the edge that faces the spine. Requests and verdicts carry a
9-bit tag (beat tag 8:4, lane 3:0) that the slice returns unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - Clock, and synchronous reset from the top's reset pipeline
   * - ``req_valid``
     - in
     - 2
     - A request on port 0 or 1; port 0 is the older of two
   * - ``req_id``, ``req_tag``
     - in
     - 58, 18
     - Identifier (29 bits) and tag of each request port
   * - ``req_credit``
     - out
     - 2
     - Each bit returns one request credit; the top starts with 12
   * - ``ret_valid``, ``ret_ready``
     - out, in
     - 2, 2
     - Verdicts, valid/ready per port
   * - ``ret_survivor``, ``ret_id``, ``ret_tag``
     - out
     - 2, 58, 18
     - Verdict, identifier and tag of each return port
   * - ``ctl_epoch``
     - in
     - 2
     - Current epoch
   * - ``ctl_clear``, ``ctl_busy``
     - in, out
     - 1, 1
     - One-cycle clear pulse, sent only when the slice holds no request;
       busy from the cycle after it, and during and after reset, until the
       sweep ends
   * - ``evt_evict``, ``evt_evict_current``
     - out
     - 3, 3
     - Evictions decided in the cycle, and those that found every window
       slot current
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan, eight chains

Revision B1
-----------

The B1 stepping changes two things that are seen at the ports. Everything
else, the timing of every handshake and response included, is as in A0.

A miss whose window holds eight valid slots of the current epoch survives
without insertion, so no current slot is ever evicted. We call this a pass. In
B1 rule 4 of the verdicts reads as follows. A miss is inserted into the first
invalid slot of its window. If every slot is valid, it replaces the oldest
slot as in A0, unless all eight hold the current epoch, in which case it
passes and the table is not changed. The verdicts are still those of the
sequential table of "Where requests meet" with this rule. For example, an
identifier that passed is not in the table, so when it comes again in a later
beat it is a miss once more, while the eight identifiers that filled its
window stay and are dropped when they come again.

A pass is a survivor for ``SURVIVORS`` and for ``out_count``. It counts once
in ``EVICTIONS`` and once in ``CURRENT_EVICTIONS``, in the cycle in which an
A0 eviction of that window would have counted, and the slice reports it on
``evt_evict`` and ``evt_evict_current``. In B1 ``EVICTIONS`` therefore counts
the misses that found no free slot, and ``CURRENT_EVICTIONS`` counts exactly
the passes, because no current slot is replaced.

``STATUS`` bit 2 becomes ``CREDIT_HOLD``, a sticky flag that is cleared by
writing 1.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Bit
     - Name
     - Access
     - Contents
   * - 0
     - ``CLEARING``
     - RO
     - As in A0
   * - 1
     - ``IDLE``
     - RO
     - As in A0
   * - 2
     - ``CREDIT_HOLD``
     - W1C
     - 1 after a cycle in which the allocator held back a request for lack of
       slice credit
   * - 31:3
     - 
     - RO
     - 0

The flag is set at the ``core_clk`` edge at which the cycle of the hold is
added to ``CREDIT_HOLDS``. A write to ``STATUS`` with ``axi_wstrb[0]`` set and
bit 2 at 1 clears it at one ``core_clk`` edge after the write data transfer
and before ``BVALID`` rises. When a hold is counted at that same edge, the set
wins and the flag stays 1, so no hold is lost. A hold counted before the write
data transfer is therefore cleared, a hold counted after ``BVALID`` always
leaves the flag at 1, and for a hold between the two the outcome is free.
Writing 0 to bit 2, or a write with ``axi_wstrb[0]`` low, leaves the flag as
it is. Every write to ``STATUS`` answers ``OKAY``, as in A0, and changes no
other bit. A ``STATUS`` read returns the flag as it was at one ``core_clk``
edge between its read address transfer and its read data transfer.

Only a core reset clears the flag. It is 0 from the edge at which the
register file enters the core reset (see "Resets"), at the latest the third
``core_clk`` edge after ``E``, and stays 0 after the release until the first hold, which can only come once
``in_ready`` has risen after the sweep. A read answered during a core reset
gives ``SLVERR``, or the value that its core-side part read before the reset,
as described under "Resets". An AXI4-Lite reset alone and a clear
(``CONTROL``) leave the flag as it is, and holds during an AXI4-Lite reset
still set it. A clearing write that the port had already passed to the core
side when ``rst_axi_n`` fell still takes effect. The flag has no value of its
own at power-up, so it is unknown until the first core reset.
