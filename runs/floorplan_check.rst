Floorplan check seen to fail
============================

The floorplan and scan target check was run on a copy of the placed slice
DEF in which the first macro of sub-table 0 was turned from MY to R0, so its
pins face the die edge instead of its tile's channel. The check failed as
it should:

::

   FAIL  macro_orientation: 4 macro columns, 1 turned the wrong way
   1 failed

On the unchanged DEF every target passed (commit a26bc84).

A chain taken for broken
------------------------

On the top placed on the 108 um spine (commit 8f9c9ea) the check failed::

   FAIL  scan_chains: 15 chains traced of 16, 1 broken
   FAIL  scan_flops: 17502 of 18669 scan flops on the chains

Chain 1 was whole. Its last flop of the top's own share is an AXI4-Lite
read data register, whose output also drives the port ``axi_rdata[30]``,
and the tracer stopped at the first output port that it met on a net. The
scan shift simulation of the routed netlist had shifted all 16 chains.
The tracer now ends a chain only at a scan output, and a chain that reaches
none is still reported as broken. On the same DEF every target then
passed::

   PASS  scan_chains: 16 chains traced of 16, 0 broken
   PASS  scan_flops: 18669 of 18669 scan flops on the chains
