Scan shift and four-state reset runs
====================================

Scan shift
----------

We traced the chains of the routed slice netlist (``9_final``) and of the
placed top netlist (``5_3_dpl``) from the netlists themselves and shifted 64
bits more than the longest chain through every chain. Both levels passed.

=====  ==========  =========================  ==================  =========
Level  Netlist     Chains                     Polarity            Run time
=====  ==========  =========================  ==================  =========
slice  placed      2 x 406, 6 x 407           406 true, 407       1 s
                                              inverted
slice  routed      2 x 406, 6 x 407 (27 to    same                1 s
                   115 buffers and
                   inverters a chain)
top    placed      3 x 2,793, 13 x 2,794      2,793 inverted,     30 s
                   (four slice chains and     2,794 true
                   1,166 or 1,167 own flops)
=====  ==========  =========================  ==================  =========

Every one of the slice's 3,254 and the top's 18,669 scan flops is on a
chain. The trace of a level takes about 6 s, most of it reading Liberty, and
``make scan_shift`` takes under a minute in all.

Each case below was seen to fail on a copy of the routed slice netlist:

==========================================  ==================================
Change                                      Result
==========================================  ==================================
One flop's ``SI`` tied to 0                 trace: chain 7 ends on no flop or
                                            port after 224 flops
One flop's ``SE`` tied to 0                 simulation: chain 6, 471 of 471
                                            bits unknown
One clock gate's test enable tied to 0      simulation: chain 2, 109 of 471
                                            bits wrong
``scan_out[0]`` and ``scan_out[1]``         trace: chain 0 ends on
drivers swapped                             ``scan_out[1]``, chain 1 on
                                            ``scan_out[0]``
Two flops of chains 0 and 7 swapped         trace: the chains cross and end
                                            on each other's port
The same netlist against the chain table    simulation: chains 0 and 7, 298
of the unchanged one                        and 237 of 471 bits wrong
==========================================  ==================================

The clock-gate case first passed, because the bench held the resets
asserted and the gates' enables open every gate in reset. The bench now
keeps every reset released in shift, and the case fails. Two flops swapped
within one chain leave a valid chain of the same length, which the trace
follows, so that is not a fault.

Four-state reset run
--------------------

The run fails at every level. ``out_count`` is unknown from the release of
the resets (cycle 16) until the first egress beat (cycle 330), 315 cycles in
all::

   cycle 16: out_count is 000xxxxx
   four-state: out_count unknown in 315 cycles, from 16 to 330
   four-state FAIL: 315 cycles with an unknown control output, 0 with a gated handshake output not low in its reset

The cause is in the compactor. ``out_count`` is driven by ``main_count``,
which is loaded only with an egress beat and has no reset. With
``main_count`` cleared in core reset, the same run on a copy of the RTL
passed, as did the RTL top with the slice netlist and the top netlist with
the slice netlist (``out_count`` left out of the check there, since that
netlist still has the fault). Every other control output of the top and of
the eight slices was known in every cycle. The placed top netlist with the
routed slice netlist gave the same single fault in 10 s.

============================  ===========  ========  ===========================
Run                           Result       Time      Unknown outputs
============================  ===========  ========  ===========================
RTL                           fail         1 s       ``out_count``, 315 cycles
RTL top, slice netlist        fail         2 s       ``out_count``, 315 cycles
Top and slice netlists        fail         8 s       ``out_count``, 315 cycles
============================  ===========  ========  ===========================

Two more cases were seen to fail. A copy of the slice netlist with
``ctl_busy`` left undriven gave ``slice N ctl_busy is 0000000z`` in every
slice from cycle 16, and the top then stalled. A copy of the RTL with
``out_valid`` not gated by the core reset gave
``in_ready, out_valid = 0 x in core reset`` in the first two cycles.

Not checked
-----------

The top has not been routed, so its chains were run on the placed netlist.
The runs use zero-delay models written from the slow Liberty files, so they
check connectivity and logic, not timing. The four-state run covers one
seed.

Read data and B1
----------------

In B1, ``STATUS`` bit 2 is held in a spare flop without a reset pin, and
gates clear it from the synchronized core reset. The four-state run now
checks ``axi_rdata``, ``axi_rresp`` and ``axi_bresp`` for unknown bits at
every response, reads ``STATUS`` after power-up, after the core reset alone
and after the AXI4-Lite reset alone, and needs at least four ``STATUS`` reads
answered OKAY to pass. The A0 RTL passed (1,006 cycles, 13 responses, 5
``STATUS`` reads), as did the B1 RTL and the final top netlists of both
revisions with their slice netlists (6 s, 1.4 GB).

A scratch copy of the B1 RTL without the reset term of the credit-hold
flag failed at the first read after power-up::

  cycle 341: axi_rdata is 0000000X
  four-state: axi_rdata unknown in 5 cycles, from 341 to 905

The run's random traffic does not set the flag, so it shows the flag known
after each reset, not that a set flag is cleared. A flag that stayed 1
through a core reset would be a wrong value, not an unknown one, and the
bench's ``flag_resets`` run covers it. make signoff runs the four-state
check on the B1 RTL and netlists as on A0's.
