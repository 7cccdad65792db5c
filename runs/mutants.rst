Mutants and the tests that answer them
======================================

Sign-off's first mutant draw at the slice level caught 19 of 30 mutants
over all modules (at least 26 needed) and 20 of 20 in control logic. The
survivors sat in the sub-table's age comparison and forwarding of in-flight
inserts, the return port pick, the sweep's write mask and one macro's read
enable. At the top, 29 of 30 and 19 of 20 were caught. Two runs were added to
the bench from the specification, without touching the RTL:

- ``+test=eviction``: in all 32 sub-tables, windows whose oldest slot sits
  at each of the eight positions and is one, two or three epochs old, filled
  with epoch writes made while the unit is idle so that the reference model
  is exact, then back-to-back misses that must evict that slot; a miss
  followed at once by a hit at every pair distance from -3 to +3 and every
  slot; and random windows across two clears, after which every identifier
  held before a clear must survive.
- ``+test=contention``: traffic confined to slices 0 to s for each s, so
  that slice s is last in the collector's lane-bank priority and its returns
  are held back; and pairs of sixteen-lane beats into one sub-table of every
  slice, which fill the input FIFOs and test the credit return.

After them the slice catches 27 of 30 and 20 of 20, and the top 29 of 30 and
20 of 20 (``signoff run ... --only mutants``, 315 s and 751 s at four jobs).
All twelve runs take about 2.9 s together.

Survivors that stay, with the reason no port can show them:

- Slice 4, a read enable of one macro stuck at 1. The macro then reads every
  cycle, but the decision uses the read register only in the cycles after
  an issue, when the read was enabled anyway.
- Slice 7, one offer of the first port pick stuck at 0. A verdict then
  leaves on port 1 instead of port 0 in the same cycle, and the interface
  leaves the return port free.
- Slice 27, the pick's "any offer ahead of the pointer" stuck at 1. A
  verdict can leave one cycle later: with the mutant in slice 0 the
  uncontended latency is 14 cycles instead of 13 and the rate 12.20 instead
  of 12.56, both inside the specification's limits of 16 and 11. It would be
  caught only if the interface stated the 13 cycles that the specification
  derives.
- Top 7, bit 49 of the credit-hold counter stuck at 0. It shows only after
  2^49 counted cycles, about six days at 1.1 GHz, and no register presets
  the counter.
