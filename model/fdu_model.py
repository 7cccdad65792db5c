"""Sequential reference model of the deduplication unit.

Every identifier is processed one at a time in (beat, lane) order against
the sub-table that its hash selects. Sub-tables share no state except the
epoch and the clear, which change only between beats here, so this order
gives the same verdicts as each slice taking its own requests in (beat, lane)
order. The hash masks and SUBTABLES are read from the RTL package at import.
"""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "fdu_pkg.sv"

LANES = 16
LANE_BITS = 32
ID_BITS = 29
ID_MASK = (1 << ID_BITS) - 1
SLICES = 8
SLOTS = 1024
WINDOW_SLOTS = 8
EPOCHS = 4
SLOT_VALID = 1 << 29
SLOT_EPOCH_LSB = 30
COUNTER_MASK = (1 << 64) - 1


def read_package(path=PACKAGE):
    text = path.read_text()
    masks_text = re.search(r"HASH_MASK\s*\[\s*HASH_BITS\s*\]\s*=\s*'\{([^}]*)\}", text)
    hash_bits = int(re.search(r"parameter\s+int\s+HASH_BITS\s*=\s*(\d+)\s*;", text).group(1))
    subtables = int(re.search(r"parameter\s+int\s+SUBTABLES\s*=\s*(\d+)\s*;", text).group(1))
    masks = [int(value, 16) for value in re.findall(r"\d+'h([0-9a-fA-F_]+)", masks_text.group(1).replace("_", ""))]
    if len(masks) != hash_bits:
        raise ValueError(f"{path}: {len(masks)} hash masks, expected {hash_bits}")
    return masks, subtables


HASH_MASKS, PACKAGE_SUBTABLES = read_package()


def parity(value):
    return bin(value).count("1") & 1


def hash_bits(identifier):
    identifier &= ID_MASK
    result = 0
    for bit, mask in enumerate(HASH_MASKS):
        result |= parity(identifier & mask) << bit
    return result


def hash_slice(identifier):
    return hash_bits(identifier) & 0x7


def hash_subtable(identifier, subtables=PACKAGE_SUBTABLES):
    return ((hash_bits(identifier) >> 3) & 0x3) % subtables


def hash_base(identifier):
    return (hash_bits(identifier) >> 5) & 0x1FF


def window_slots(base):
    return [(2 * base + offset) % SLOTS for offset in range(WINDOW_SLOTS)]


def slot_word(identifier, epoch):
    return (identifier & ID_MASK) | SLOT_VALID | (epoch << SLOT_EPOCH_LSB)


def slot_fields(word):
    return word & ID_MASK, bool(word & SLOT_VALID), (word >> SLOT_EPOCH_LSB) & 0x3


@dataclass
class Verdict:
    survivor: bool
    kind: str            # duplicate, hit, insert, evict or pass
    slice: int = -1
    subtable: int = -1
    slot: int = -1       # slot hit or written
    window_all_current: bool = False


class SubTable:
    def __init__(self):
        self.slots = [0] * SLOTS

    def clear(self):
        self.slots = [0] * SLOTS

    def lookup(self, identifier, base, epoch, revision):
        window = window_slots(base)

        # Hit
        for slot in window:
            stored, valid, _ = slot_fields(self.slots[slot])
            if valid and stored == identifier:
                return Verdict(False, "hit", slot=slot)

        # First free slot
        for slot in window:
            if not slot_fields(self.slots[slot])[1]:
                self.slots[slot] = slot_word(identifier, epoch)
                return Verdict(True, "insert", slot=slot)

        # Oldest epoch, first in probe order among equals
        ages = [(epoch - slot_fields(self.slots[slot])[2]) % EPOCHS for slot in window]
        oldest = max(ages)
        all_current = oldest == 0
        victim = window[ages.index(oldest)]
        if all_current and revision == "b1":
            return Verdict(True, "pass", slot=-1, window_all_current=True)
        self.slots[victim] = slot_word(identifier, epoch)
        return Verdict(True, "evict", slot=victim, window_all_current=all_current)


class Fdu:
    # CREDIT_HOLDS depends on timing and is not predicted here
    COUNTERS = ("BEATS_IN", "IDS_IN", "SURVIVORS", "DUPLICATES",
                "EVICTIONS", "CURRENT_EVICTIONS")

    def __init__(self, subtables=PACKAGE_SUBTABLES, revision="a0"):
        if not 2 <= subtables <= 4:
            raise ValueError("SUBTABLES must be 2 to 4")
        if revision not in ("a0", "b1"):
            raise ValueError("revision must be a0 or b1")
        self.subtables = subtables
        self.revision = revision
        self.tables = [[SubTable() for _ in range(subtables)] for _ in range(SLICES)]
        self.epoch = 0
        self.counters = dict.fromkeys(self.COUNTERS, 0)

    def reset(self):
        self.clear()
        self.epoch = 0
        self.counters = dict.fromkeys(self.COUNTERS, 0)

    def clear(self):
        for slice_tables in self.tables:
            for table in slice_tables:
                table.clear()

    def set_epoch(self, epoch):
        self.epoch = epoch & 0x3

    def table(self, identifier):
        return self.tables[hash_slice(identifier)][hash_subtable(identifier, self.subtables)]

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def lookup(self, identifier):
        identifier &= ID_MASK
        slice_index = hash_slice(identifier)
        subtable = hash_subtable(identifier, self.subtables)
        table = self.tables[slice_index][subtable]
        verdict = table.lookup(identifier, hash_base(identifier), self.epoch, self.revision)
        verdict.slice = slice_index
        verdict.subtable = subtable
        return verdict

    def process_beat(self, lanes):
        """Return (egress lanes, count, verdicts) for one ingress beat."""
        return self.process_beats([lanes])[0]

    def process_beats(self, beats):
        """Process beats that no epoch write or clear separates."""
        identifiers = []
        for lanes in beats:
            if len(lanes) != LANES:
                raise ValueError(f"a beat has {LANES} lanes")
            identifiers.append([lane & ID_MASK for lane in lanes])

        # Duplicates within each beat, the first copy in lane order goes on
        verdicts = [[None] * LANES for _ in beats]
        requests = [[] for _ in range(SLICES)]
        for beat, lanes in enumerate(identifiers):
            seen = set()
            for lane, identifier in enumerate(lanes):
                if identifier in seen:
                    verdicts[beat][lane] = Verdict(False, "duplicate")
                else:
                    seen.add(identifier)
                    requests[hash_slice(identifier)].append((beat, lane))

        # Each slice in (beat, lane) order
        for slice_requests in requests:
            for beat, lane in sorted(slice_requests):
                verdicts[beat][lane] = self.lookup(identifiers[beat][lane])

        return [self.retire(lanes, beat_verdicts) for lanes, beat_verdicts in zip(identifiers, verdicts)]

    def retire(self, identifiers, verdicts):
        survivors = [identifier for identifier, verdict in zip(identifiers, verdicts) if verdict.survivor]
        egress = survivors + [0] * (LANES - len(survivors))

        # Statistics, where B1 still counts a pass as a current eviction
        evictions = [verdict for verdict in verdicts if verdict.kind in ("evict", "pass")]
        self.count("BEATS_IN")
        self.count("IDS_IN", LANES)
        self.count("SURVIVORS", len(survivors))
        self.count("DUPLICATES", LANES - len(survivors))
        self.count("EVICTIONS", len(evictions))
        self.count("CURRENT_EVICTIONS", sum(verdict.window_all_current for verdict in evictions))
        return egress, len(survivors), verdicts


def parse_beat(line):
    fields = line.split()
    if len(fields) != LANES:
        raise ValueError(f"expected {LANES} hex identifiers, got {len(fields)}: {line!r}")
    return [int(field, 16) & ((1 << LANE_BITS) - 1) for field in fields]


def format_egress(egress, count):
    return " ".join(f"{lane:08x}" for lane in egress) + f" {count}"


def run_file(source, sink, model):
    pending = []

    def flush():
        for egress, count, _ in model.process_beats(pending):
            sink.write(format_egress(egress, count) + "\n")
        pending.clear()

    for number, raw in enumerate(source, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        try:
            if words[0] == "epoch" and len(words) == 2:
                flush()
                model.set_epoch(int(words[1], 0))
            elif words[0] == "clear" and len(words) == 1:
                flush()
                model.clear()
            else:
                pending.append(parse_beat(line))
        except ValueError as error:
            raise SystemExit(f"line {number}: {error}")
    flush()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected egress beats for a file of ingress beats.")
    parser.add_argument("beats", nargs="?", default="-", help="ingress beats, one per line (default: stdin)")
    parser.add_argument("-o", "--output", default="-", help="expected egress (default: stdout)")
    parser.add_argument("--subtables", type=int, default=PACKAGE_SUBTABLES)
    parser.add_argument("--revision", choices=("a0", "b1"), default="a0")
    parser.add_argument("--stats", action="store_true", help="print the statistics counters to stderr")
    arguments = parser.parse_args(argv)

    model = Fdu(arguments.subtables, arguments.revision)
    source = sys.stdin if arguments.beats == "-" else open(arguments.beats)
    sink = sys.stdout if arguments.output == "-" else open(arguments.output, "w")
    run_file(source, sink, model)
    for stream in (source, sink):
        if stream not in (sys.stdin, sys.stdout):
            stream.close()
    if arguments.stats:
        for name in Fdu.COUNTERS:
            print(f"{name} {model.counters[name]}", file=sys.stderr)


if __name__ == "__main__":
    main()
