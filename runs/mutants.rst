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
- Top 7, named bit 49 of the credit-hold counter's segments, stuck at 0.
  The argument first given here (that it shows only after 2^49 cycles) is
  wrong: the stuck bit is bit 9 of ``CREDIT_HOLDS``, and the B1 run
  ``axi,credit_hold`` catches it (464 read where 976 were counted). The A0
  runs counted past 512 holds but read the counter only at the end, where
  the bench has an upper bound alone. See "A0 top survivor 7" below for the
  test that now answers it.

A0 top survivor 7
-----------------

The contention test now starts by sending one credit burst six times, each
time from the same idle state with the tables just cleared, and reads both
words of ``CREDIT_HOLDS`` before the first burst and after each one. The
first burst gives the step, and every later read must equal the start plus
that step per burst exactly. In A0 and B1 the step is 365 holds, so the
counter goes from 0 to 2,190 and bits 9 to 11 change under the exact check.
The test takes about 0.15 s more at RTL.

On a scratch copy of the A0 RTL with bit 1 of segment 1 of counter 6 forced
to 0, which is sign-off's mutant 7, the run fails::

  BENCH ERROR edge 1328: counter 6 read 218, allowed 365 to 1307
  BENCH ERROR edge 1340: CREDIT_HOLDS 218 after burst 2, expected 730 (365 a burst from 0)
  BENCH ERROR edge 2492: CREDIT_HOLDS 436 after burst 4, expected 1460 (365 a burst from 0)
  BENCH FAIL: 9 errors

At burst 4 only the new exact check fires, because 436 is above the read
before it. The A0 bench and the B1 bench (``+revision=b1``) pass every test
unchanged, the contention test in nine seeds and start states. The top's
sign-off mutant check on this bench (``signoff run signoff/fdu.toml --only
lock,design,bench,coverage,mutants`` in a CI run of commit 2a582c7, same
draw) caught all 30 mutants and all 20 control mutants, mutant 7 in the
contention run::

  7,all,caught,test=contention,"rtl/fdu_control.sv:278: u_control.g_counter[6].segment_q[49] stuck at 0 ..."

The table above shows the whole sign-off run of commit 0b3a4f2, before the
test.

The check rests on an assumption that the interface does not state: the
same burst from the same idle state adds the same count. The reference
model does not count credit holds, because the count depends on timing. An
RTL change that made the count depend on internal pointer state would fail
the test falsely, and a hold rule that is wrong by the same amount in every
burst passes it as long as the step stays between 1 and the burst's span.
The exact check covers bit 9 only while the step stays under 512.

Slice survivor 27
-----------------

Mutant 27 of the slice holds the second port's "any offer ahead of the
pointer" at 1. When the second verdict's sub-table sits behind the
round-robin pointer, that verdict then leaves a cycle later. With the
mutant in slice 0 a beat without contention took 14 cycles instead of 13, and
the old check only asked for at most 16. The Sogamoso-FDU interface now
states the 13 cycles under Latency and rate, ``+test=latency`` requires them
on every beat without contention, and the slice's bench runs include that
test. The RTL is unchanged.

On a scratch copy of the return unit with the same pick stuck in slice 0
alone, the latency run in the simulator failed as intended::

  BENCH ERROR edge 200: beat 1 without contention took 14 cycles, expected 13
  BENCH ERROR edge 223: beat 2 without contention took 14 cycles, expected 13
  FIGURE beat_latency_cycles 14
  BENCH FAIL: 17 errors

The unchanged RTL gave 13 cycles on every such beat at twelve seeds. In the
function run of 2026-12-25 (lock, design, bench, coverage and mutants, four
jobs) both levels passed, and the latency run caught mutant 27.

==========  =========  ==========  ==========
Level       Draw       Before      After
==========  =========  ==========  ==========
Slice       all        27 of 30    28 of 30
Slice       control    20 of 20    20 of 20
Top         all        29 of 30    29 of 30
Top         control    20 of 20    20 of 20
==========  =========  ==========  ==========

Mutant 0 of the slice and three control mutants of the top were proved
equivalent in both runs and are not counted.

The mutant checks took 690 s at the slice and 1,064 s at the top. Line and
branch coverage stayed at 100% at both levels (371 lines and 109 branches of
the slice, 917 and 270 of the top), and the latency run takes 0.05 s. Slice
survivors 4 and 7 and top survivor 7 remain, for the reasons above.

B1
--

The B1 configurations run the same bench on the patched RTL with
``+revision=b1``. The bench's reference model then applies the pass rule,
and ``STATUS`` bit 2 is checked as ``CREDIT_HOLD`` instead of as a reserved
0. The bench tracks what the ports tell about the flag: it is known to be 0
from a core reset, or from a clearing write answered with the unit idle,
until a beat is in flight, and known to be 1 once two ``CREDIT_HOLDS`` reads
differ after the last clearing write was answered. Every ``STATUS`` read in
every B1 run is held to that.

A bench has at most twelve runs, so the three B1 tests follow A0 tests in one
run, given as a comma-separated list:

- ``+test=latency,pass``: in all 32 sub-tables, a window filled at one epoch
  where two misses pass and pass again right behind themselves while its
  eight identifiers stay; a window with one free slot in the middle that the
  next miss takes before the one after passes; and a window whose one older
  slot, at each of the eight positions, is evicted at the next epoch before
  the window passes. Each beat's survivors are checked against the test's own
  list as well as the model, and ``EVICTIONS`` and ``CURRENT_EVICTIONS`` must
  grow by exactly 13 + k and 10 in sub-table k.
- ``+test=axi,credit_hold``: the flag set by a credit burst (two sixteen-lane
  beats into one sub-table) and read back, kept by writes of 0, of every
  other bit, with ``axi_wstrb[0]`` low and with no strobe, and by a clear of
  the tables, and cleared by a write of 1 with strobe 0 alone, also when a
  ``STATUS`` read is offered together with the write. A sweep then starts the
  burst from 24 cycles after to 47 cycles before a clearing write.
- ``+test=resets,flag_resets``: each reset alone with the flag set, with a
  ``STATUS`` read that it cuts and one in the first cycle after it (0 after a
  core reset, 1 after an AXI4-Lite reset); each reset in the middle of a
  credit burst, the AXI4-Lite one held until the burst has left; and a core
  or AXI4-Lite reset in each of the first 20 cycles of a clearing write.

The slice runs ``workload``, ``latency,pass``, ``eviction`` and
``contention``, since the flag lives in the top. All runs of the top take
about 3.0 s together (``axi,credit_hold`` 0.36 s, ``resets,flag_resets``
0.54 s).

``signoff run -j 2 signoff/fdu_slice_b1.toml --only design,bench,coverage,mutants``
and the same at ``-j 1`` for ``signoff/fdu_b1.toml`` gave:

==========  =========  ==========  ===============================
Level       Draw       Caught      Not counted
==========  =========  ==========  ===============================
Slice       all        28 of 30    mutant 0 proved equivalent
Slice       control    20 of 20
Top         all        30 of 30
Top         control    20 of 20    102, 104, 111 proved equivalent
==========  =========  ==========  ===============================

Line and branch coverage is 100% at both levels (371 lines and 109 branches
of the slice, 919 and 270 of the top). The mutant checks took 2,263 s and
4,160 s. At the slice, the gate of B1 itself (``window_all_current``
inverted into ``insert_valid``, mutant 93) is caught by ``latency,pass``.

Slice survivors 4 and 7 are the same mutants as in A0, and the reasons above
hold for B1 unchanged, since the pass rule touches neither the macro read
enable nor the return port pick.

Top mutant 7 carries the same text as the A0 survivor, ``segment_q[49]``
stuck at 0, and ``axi,credit_hold`` catches it::

  BENCH ERROR edge 7630: counter 6 read 0, allowed 508 to 7609
  counter 6 = 464

Without the mutant the run ends at 976 credit holds, so the stuck bit is bit
9 of ``CREDIT_HOLDS`` (segment 1, bit 1), not bit 49. The A0 runs that count
past 512 holds read ``CREDIT_HOLDS`` only at the end, where the bench has no
lower bound for it. The B1 run reads it before and after every burst, and a
read below an earlier one fails.

The flag checks have two limits that follow from the interface. The clear
takes effect at some edge between the write data transfer and ``BVALID``,
so a clear that lost to a hold at that edge would look exactly like a clear
one edge later that won. The sweep therefore checks only that holds all
counted before the write are cleared and that a hold counted after ``BVALID``
keeps the flag, and accepts either outcome for a hold in between. It gave 27
shifts of the first kind, 21 of the second and 24 in between. A clear made
up to a few cycles after ``BVALID`` is not seen either, because a read issued
after ``BVALID`` may sample the flag that late.

Each new check was run once on a bad input, scratch copies of the B1 RTL
with one change each, and failed:

==================================================  =======================  ==============================================
Bad input                                           Run                      First error
==================================================  =======================  ==============================================
A0 RTL                                              ``pass``                 survivor lanes 0c06, the test expects 0c03
A0 RTL                                              ``credit_hold``          CREDIT_HOLD read 0 after a counted credit hold
A0 RTL                                              ``flag_resets``          first access after AXI4-Lite reset: expected 1
B1 RTL in A0 mode (no ``+revision``)                ``contention``           STATUS read 0x00000006 with reserved bits set
Passes not counted as evictions                     ``pass``                 EVICTIONS grew by 208, expected 528
Flag never cleared                                  ``credit_hold``          CREDIT_HOLD read 1 with no hold since cleared
Flag kept through a core reset                      ``flag_resets``          first access after core reset: expected 0
Clear without write data bit 2                      ``credit_hold``          after a write of 0: expected 1
Clear without ``axi_wstrb[0]``                      ``credit_hold``          after a write of 0: expected 1
Clear 16 cycles late                                ``credit_hold``          after a write of 1: expected 0
Flag also on bit 3                                  ``credit_hold``          STATUS read 0x0000000e with reserved bits set
==================================================  =======================  ==============================================

The B1 tests fail at once without ``+revision=b1`` (``test pass checks B1
and needs +revision=b1``), and an early version of the two sweeps, which
never reached both of their cases, failed its own check for them. Copies in
which the clear wins over a hold, or acts 4 or 8 cycles late, passed, for
the reasons above.
