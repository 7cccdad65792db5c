Throughput model on uniform hashing
===================================

The figures below come from the cycle-level model in ``model/throughput.py``,
run from the repository root:

.. code-block:: sh

   python3 -m model.throughput --latency-beats 20000

Each configuration runs three seeds of 20,000 cycles after 2,000 cycles of
warm-up, with ingress always valid, egress always ready and every identifier
of a beat sent to a uniformly random slice and sub-table. The run takes about
half a minute on one core.

The model's parameters stand at the top of the file. The slice's timing is
taken from the slice RTL: two reads of the input FIFO per cycle in order,
with a request that finds the FIFO empty read straight from its request
register, and up to two writes into one sub-table queue in a cycle. A queue
of four per sub-table, one macro read per sub-table per cycle, and a return
queue of four per sub-table reserved at the read. The verdict is loaded into
one of two return port registers at the decide edge, round-robin over the
sub-tables. The top's timing follows the plan, because the allocator and
collector RTL are not written yet: four beat slots per lane that free in age
order and are written again one cycle later, the two oldest pending requests
per slice, 12 credits with a loop of four cycles, a return buffer of four per
slice, two writes per lane bank, and 20 tags reusable one cycle after their
beat leaves.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Configuration
     - Identifiers per cycle
     - Seed range
     - Cycles with a credit hold
   * - Planned: 4 sub-tables, 4 pool slots, 20 tags, 2 writes per lane bank
     - 12.69
     - 12.69 to 12.70
     - 0.0%
   * - 2 sub-tables
     - 12.09
     - 12.05 to 12.14
     - 21%
   * - 16 tags
     - 12.68
     - 12.67 to 12.69
     - 0.0%
   * - 3 pool slots
     - 11.40
     - 11.39 to 11.43
     - 0.0%
   * - 1 write per lane bank
     - 10.45
     - 10.44 to 10.46
     - 8.3%
   * - Pool slots reused out of age order
     - 12.74
     - 12.73 to 12.74
     - 0.0%
   * - 1 write per sub-table queue per cycle
     - 12.07
     - 12.06 to 12.10
     - 23%
   * - Credit usable five cycles after the grant
     - 12.69
     - 12.69 to 12.70
     - 0.1%

At the planned size the model gives 12.7 identifiers per cycle, above the
11.5 that the model must show and the 11 that the unit must sustain. The lane
pool sets the rate. With three slots per lane it falls to 11.4, below the
model's goal, and freeing slots out of age order gains almost nothing. The
tags and the credit loop are not the limit at 20 tags and four cycles. A
second write per lane bank is worth more than two identifiers per cycle.

The first version of the model assumed one write into a sub-table queue per
cycle, a verdict three cycles after the read and one return queue of eight
per slice. The slice RTL takes two writes into one queue, loads its return
port at the decide edge and reserves a return queue of four per sub-table,
and the model was changed to match it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Model
     - Identifiers per cycle
     - Cycles with a credit hold
     - Latency without contention
   * - First version
     - 12.07
     - 23%
     - 13
   * - Slice timing of the RTL
     - 12.69
     - 0.0%
     - 12

The output of the final run:

.. code-block:: text

   planned: 4 sub-tables, 4 pool slots, 20 tags, 2 writes per lane bank        12.69   12.69   12.70    0.000
   2 sub-tables                                                                12.09   12.05   12.14    0.209
   3 pool slots                                                                11.40   11.39   11.43    0.000
   latency, two lanes per slice in different sub-tables: 12 to 12 edges
   latency, random single beats: 13: 7805, 14: 10479, 15: 1597, 16: 116, 17: 3

Latency was taken from the same model on single beats into an idle unit.
Beats with at most two lanes per slice, in different sub-tables, left 12
cycles after acceptance in every case, one less than the 13 of the plan,
because the slice loads its return register at the decide edge. Of 20,000
random beats, 7,805 took 13 cycles, 10,479 took 14, 1,597 took 15, 116 took 16
and 3 took 17.

Not checked: the allocator and collector timing is the plan's and must be
matched against ``fdu_allocator`` and ``fdu_collector`` once they exist, and
the collector's return buffer depth of four per slice is an assumption. The
model has no intra-beat duplicates, which would only lower the load. The
testbench's sustained workload (``ids_per_cycle``) is the figure that counts.
