Review cases S1 and S2 against faulty designs
=============================================

The bench runs that cover review cases S1 and S2 pass on the design. To see
that they would catch the faults those cases describe, each fault was put
into a scratch copy of the RTL at commit 4ca3eae and the bench was built and
run on it with the simulator, as sign-off builds it.

S1, the AXI4-Lite clock gate's enable registered once on ``core_clk``, so
the gate passes the core edge one cycle after the divider's:

::

   phase:    BENCH FAIL ... edge 29: AXI4-Lite output changed on a core edge that is not an axi_clk edge
   axi:      BENCH FAIL (same)
   resets:   BENCH FAIL (same)
   workload: BENCH FAIL (same)

S2, ``axi_awready`` and ``axi_arready`` gated by the core reset instead of
only by the AXI4-Lite reset:

::

   resets (random start, seed 7): BENCH FAIL ... edge 288: AXI4-Lite output changed on a core edge that is not an axi_clk edge
   phase:                         BENCH PASS

The phase run has no core reset, so only the resets run sees the second
fault. Both faults were removed again; the design was not changed.

S3 (a stale completion after an AXI4-Lite reset) was not put in as a fault.
With the minimum reset lengths the core side always finishes an access
within about 10 core cycles, inside the 16-cycle minimum of ``rst_axi_n``,
so the hold that the port applies after that reset is never seen to act in
simulation. The resets run offers an access in the first cycle after each
reset and checks that every accepted access gets exactly one response.
