First whole sign-off run on the top
===================================

``signoff run signoff/fdu.toml -j 2`` was started on the routed top of a
fresh clone at commit f123a51 (the flow's databases from commit bad48fc,
whose layout stages are the same). A first try at four jobs was ended by the
machine's memory: the run's own process held 30.7 GB when the kernel
stopped it. At two jobs it reported, in the first 38 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  crossings    3 of 3 items passed, 171 s
   FAIL  lvs          6 of 7 items passed, 531 s
           fail wells: 3 n-wells reach no tap (fill every row): 6.534,55.9575 um, 6.534,107.6625 um, 6.534,4.5225 um
   PASS  placement    4 of 4 items passed, 788 s
   PASS  grid         7 of 7 items passed, 880 s
   PASS  electrical   13 of 13 items passed, 2280 s
   PASS  parasitics   3 of 3 items passed, 2282 s
   PASS  slack        42 of 42 items passed, 2285 s
   PASS  corners      11 of 11 items passed, 2285 s

Setup, hold, recovery, removal and pulse width are met in both modes at
every corner. The first try had failed structure on the egress bits that
the interface drives as zero and the input bits it ignores; they are now
listed with their reason.

The three untapped n-wells sit at x = 6.5 um, in the west clock strip, where
the rows are blocked for placement between their end caps and the trunk's
buffers stand. The strip's rows need taps or fill that joins their wells.

The run had not finished when the session ended, so clocks, sdc,
constrained, exceptions, gatesim, coverage, bench, mutants, macros, routing,
power, ir, drc, levels and record did not report. The static drop was
measured in an earlier layout-only run (runs/top_ir_mesh).
