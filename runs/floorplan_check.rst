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
