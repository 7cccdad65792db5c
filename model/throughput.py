"""Cycle-level throughput model of the deduplication unit on uniformly hashed input.

The unit is stepped one core clock edge at a time as a chain of pools, FIFOs
and queues with the capacities and stage delays below. A beat accepted at
edge a is written into the lane pool at a+2 and its lanes can be granted from
a+3, and with no contention it leaves 12 edges after it was accepted.
"""

import argparse
import random
from collections import deque
from dataclasses import dataclass, replace

# RTL parameters
# The slice values are those of its RTL. The top values follow the plan until
# the allocator and collector RTL exist.
LANES = 16
SLICES = 8
SUBTABLES = 4
POOL_SLOTS = 4               # beat slots per lane
POOL_IN_ORDER = True         # slots free in age order, as the pool head rotates
POOL_REUSE_EDGES = 1         # a freed slot is written again one edge later
INGRESS_DEPTH = 2            # beats between acceptance and the pool write
GRANTS_PER_SLICE = 2
CREDITS = 12
CREDIT_RETURN_EDGES = 2      # FIFO read to credit usable, so four edges from a grant
FIFO_READS = 2
QUEUE_DEPTH = 4
QUEUE_WRITES = 2             # requests into one sub-table queue per edge
VERDICT_EDGES = 2            # macro read to the slice return port register
RETURN_QUEUE_DEPTH = 4       # per sub-table, reserved at the macro read
RETURNS_PER_SLICE = 2        # return ports, filled round-robin over sub-tables
SKID_DEPTH = 4               # top return buffer per slice
LANE_WRITES = 2              # beat buffer writes per lane bank per edge
TAGS = 20
TAG_REUSE_EDGES = 1          # a tag is taken again one edge after its beat leaves


@dataclass(frozen=True)
class Config:
    subtables: int = SUBTABLES
    pool_slots: int = POOL_SLOTS
    pool_in_order: bool = POOL_IN_ORDER
    pool_reuse_edges: int = POOL_REUSE_EDGES
    ingress_depth: int = INGRESS_DEPTH
    grants_per_slice: int = GRANTS_PER_SLICE
    credits: int = CREDITS
    credit_return_edges: int = CREDIT_RETURN_EDGES
    fifo_reads: int = FIFO_READS
    queue_depth: int = QUEUE_DEPTH
    queue_writes: int = QUEUE_WRITES
    verdict_edges: int = VERDICT_EDGES
    return_queue_depth: int = RETURN_QUEUE_DEPTH
    returns_per_slice: int = RETURNS_PER_SLICE
    skid_depth: int = SKID_DEPTH
    lane_writes: int = LANE_WRITES
    tags: int = TAGS
    tag_reuse_edges: int = TAG_REUSE_EDGES


class Beat:
    __slots__ = ("sequence", "accepted", "slices", "subtables", "ungranted",
                 "unwritten", "last_write", "pool_written")

    def __init__(self, sequence, accepted, slices, subtables):
        self.sequence = sequence
        self.accepted = accepted
        self.slices = slices
        self.subtables = subtables
        self.ungranted = LANES
        self.unwritten = LANES
        self.last_write = -1
        self.pool_written = -1


class Request:
    __slots__ = ("beat", "lane", "subtable", "ready")

    def __init__(self, beat, lane, subtable, ready):
        self.beat = beat
        self.lane = lane
        self.subtable = subtable
        self.ready = ready


class Unit:
    def __init__(self, config, seed=1):
        self.config = config
        self.random = random.Random(seed)
        self.edge = 0
        self.sequence = 0
        self.tag_free = deque([0] * config.tags)        # edge from which each free tag can be taken
        self.ingress = deque()
        self.pool = deque()                              # beats holding a pool slot, oldest first
        self.pool_free = deque([0] * config.pool_slots)
        self.pending = [deque() for _ in range(SLICES)]
        self.credit_free = [deque([0] * config.credits) for _ in range(SLICES)]
        self.fifo = [deque() for _ in range(SLICES)]
        self.queues = [[deque() for _ in range(config.subtables)] for _ in range(SLICES)]
        self.returns = [[deque() for _ in range(config.subtables)] for _ in range(SLICES)]
        self.return_reserved = [[0] * config.subtables for _ in range(SLICES)]
        self.ports = [[None] * config.returns_per_slice for _ in range(SLICES)]
        self.return_pointer = [0] * SLICES
        self.skid = [deque() for _ in range(SLICES)]
        self.buffer = deque()                            # accepted beats in order, until they leave
        self.egress = None
        self.accepted = 0
        self.credit_holds = 0
        self.latencies = []

    def new_beat(self):
        slices = [self.random.randrange(SLICES) for _ in range(LANES)]
        subtables = [self.random.randrange(4) % self.config.subtables for _ in range(LANES)]
        beat = Beat(self.sequence, self.edge, slices, subtables)
        self.sequence += 1
        return beat

    def step(self, offer):
        """Advance one edge. offer() returns a beat to offer, or None."""
        config = self.config
        edge = self.edge

        # Egress transfer, then load the oldest complete beat
        if self.egress is not None:
            self.latencies.append(edge - self.egress.accepted)
            self.tag_free.append(edge + config.tag_reuse_edges)
            self.buffer.popleft()
            self.egress = None
        if self.buffer and self.buffer[0].unwritten == 0 and self.buffer[0].last_write < edge:
            self.egress = self.buffer[0]

        # Lane arbitration into the beat buffer, oldest first
        skid_before = [len(skid) for skid in self.skid]
        candidates = []
        for slice_index in range(SLICES):
            skid = self.skid[slice_index]
            for position in range(min(config.returns_per_slice, len(skid))):
                if skid[position].ready < edge:
                    candidates.append((skid[position].beat.sequence, skid[position].lane, slice_index, position))
        candidates.sort()
        writes = [0] * LANES
        taken = [[] for _ in range(SLICES)]
        for _, lane, slice_index, position in candidates:
            if writes[lane] < config.lane_writes:
                writes[lane] += 1
                taken[slice_index].append(position)
        for slice_index, positions in enumerate(taken):
            for position in sorted(positions, reverse=True):
                request = self.skid[slice_index][position]
                del self.skid[slice_index][position]
                request.beat.unwritten -= 1
                request.beat.last_write = edge

        # Return ports into the top, against the buffer space of the previous edge
        for slice_index in range(SLICES):
            space = config.skid_depth - skid_before[slice_index]
            ports = self.ports[slice_index]
            for port, request in enumerate(ports):
                if request is not None and space > 0:
                    request.ready = edge
                    self.skid[slice_index].append(request)
                    ports[port] = None
                    space -= 1

        # Return port registers, round-robin over the sub-tables
        reserved_before = [list(reserved) for reserved in self.return_reserved]
        for slice_index in range(SLICES):
            ports = self.ports[slice_index]
            returns = self.returns[slice_index]
            pointer = self.return_pointer[slice_index]
            for port in range(config.returns_per_slice):
                if ports[port] is not None:
                    continue
                for offset in range(config.subtables):
                    subtable = (pointer + offset) % config.subtables
                    if returns[subtable] and returns[subtable][0].ready <= edge:
                        ports[port] = returns[subtable].popleft()
                        self.return_reserved[slice_index][subtable] -= 1
                        pointer = (subtable + 1) % config.subtables
                        break
            self.return_pointer[slice_index] = pointer

        # Macro reads, one per sub-table, with return space reserved
        queue_before = [[len(queue) for queue in slice_queues] for slice_queues in self.queues]
        for slice_index in range(SLICES):
            for subtable, queue in enumerate(self.queues[slice_index]):
                if (queue and queue[0].ready < edge
                        and reserved_before[slice_index][subtable] < config.return_queue_depth):
                    request = queue.popleft()
                    request.ready = edge + config.verdict_edges
                    self.return_reserved[slice_index][subtable] += 1
                    self.returns[slice_index][subtable].append(request)

        # Input FIFO reads, in order
        for slice_index in range(SLICES):
            fifo = self.fifo[slice_index]
            written = [0] * config.subtables
            reads = 0
            while fifo and reads < config.fifo_reads and fifo[0].ready < edge:
                subtable = fifo[0].subtable
                occupancy = queue_before[slice_index][subtable] + written[subtable]
                if written[subtable] >= config.queue_writes or occupancy >= config.queue_depth:
                    break
                request = fifo.popleft()
                request.ready = edge
                self.queues[slice_index][subtable].append(request)
                written[subtable] += 1
                reads += 1
                self.credit_free[slice_index].append(edge + config.credit_return_edges)

        # Grants, the two oldest pending requests of each slice
        held = False
        for slice_index in range(SLICES):
            pending = self.pending[slice_index]
            credits = self.credit_free[slice_index]
            grants = 0
            while pending and grants < config.grants_per_slice and pending[0].beat.pool_written < edge:
                if not credits or credits[0] > edge:
                    held = True
                    break
                credits.popleft()
                request = pending.popleft()
                request.ready = edge + 1
                self.fifo[slice_index].append(request)
                request.beat.ungranted -= 1
                grants += 1
        self.credit_holds += held

        # Pool slots freed
        if config.pool_in_order:
            while self.pool and self.pool[0].ungranted == 0:
                self.pool.popleft()
                self.pool_free.append(edge + config.pool_reuse_edges)
        else:
            for beat in [beat for beat in self.pool if beat.ungranted == 0]:
                self.pool.remove(beat)
                self.pool_free.append(edge + config.pool_reuse_edges)

        # Pool write
        if self.ingress and self.ingress[0].accepted + 2 <= edge and self.pool_free and self.pool_free[0] <= edge:
            self.pool_free.popleft()
            beat = self.ingress.popleft()
            beat.pool_written = edge
            self.pool.append(beat)
            for lane in range(LANES):
                self.pending[beat.slices[lane]].append(Request(beat, lane, beat.subtables[lane], edge))

        # Acceptance
        if len(self.ingress) < config.ingress_depth and self.tag_free and self.tag_free[0] <= edge:
            beat = offer()
            if beat is not None:
                self.tag_free.popleft()
                self.ingress.append(beat)
                self.buffer.append(beat)
                self.accepted += 1

        self.edge += 1


def sustained(config, edges=20000, warmup=2000, seed=1):
    """Identifiers accepted per edge and the share of edges with a credit hold."""
    unit = Unit(config, seed)
    for _ in range(warmup):
        unit.step(unit.new_beat)
    start = unit.accepted
    holds = unit.credit_holds
    for _ in range(edges):
        unit.step(unit.new_beat)
    return LANES * (unit.accepted - start) / edges, (unit.credit_holds - holds) / edges


def single_beat_latency(config, beats=2000, seed=2, spread=False):
    """Latency of single beats into an idle unit, random or spread two lanes per slice."""
    latencies = []
    generator = random.Random(seed)
    for _ in range(beats):
        unit = Unit(config, generator.randrange(1 << 30))
        if spread:
            lanes = list(range(LANES))
            generator.shuffle(lanes)
            slices = [0] * LANES
            subtables = [0] * LANES
            for index, lane in enumerate(lanes):
                slices[lane] = index // 2
                subtables[lane] = index % 2
            first = Beat(0, 0, slices, subtables)
        else:
            first = unit.new_beat()
        offered = [first]
        while not unit.latencies:
            unit.step(lambda: offered.pop() if offered else None)
        latencies.append(unit.latencies[0])
    return latencies


ROWS = [
    ("planned: 4 sub-tables, 4 pool slots, 20 tags, 2 writes per lane bank", {}),
    ("2 sub-tables", {"subtables": 2}),
    ("16 tags", {"tags": 16}),
    ("3 pool slots", {"pool_slots": 3}),
    ("1 write per lane bank", {"lane_writes": 1}),
    ("pool slots reused out of order", {"pool_in_order": False}),
    ("1 write per sub-table queue per edge", {"queue_writes": 1}),
    ("credit usable five edges after the grant", {"credit_return_edges": 3}),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sustained rate on uniformly hashed input.")
    parser.add_argument("--edges", type=int, default=20000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--latency-beats", type=int, default=2000)
    arguments = parser.parse_args(argv)

    base = Config()
    print(f"{'configuration':72s} ids/cycle   min     max   credit holds")
    for name, changes in ROWS:
        config = replace(base, **changes)
        rates = []
        holds = []
        for seed in range(1, arguments.seeds + 1):
            rate, hold = sustained(config, arguments.edges, seed=seed)
            rates.append(rate)
            holds.append(hold)
        print(f"{name:72s} {sum(rates) / len(rates):8.2f} {min(rates):7.2f} {max(rates):7.2f}"
              f" {sum(holds) / len(holds):8.3f}")

    spread = single_beat_latency(base, arguments.latency_beats, spread=True)
    single = single_beat_latency(base, arguments.latency_beats)
    print(f"latency, two lanes per slice in different sub-tables: {min(spread)} to {max(spread)} edges")
    histogram = {}
    for latency in single:
        histogram[latency] = histogram.get(latency, 0) + 1
    print("latency, random single beats: "
          + ", ".join(f"{latency}: {count}" for latency, count in sorted(histogram.items())))


if __name__ == "__main__":
    main()
