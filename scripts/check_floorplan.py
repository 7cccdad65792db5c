# Holds a placed level and the flow's settings to the floorplan and scan targets
# of the specification. Run inside the layout tool's Python:
#   openroad -python -no_splash -exit scripts/check_floorplan.py LEVEL PLACED.def [SETTINGS.mk]
# It prints one line per target and exits 1 if any target is missed or can't be read.
import os
import re
import sys

import odb

TARGETS = {
    "fdu_slice": {
        "start_utilization": (60.0, 64.0),
        "top_layer": "M6",
        "chains": 8,
        "pin_sides": {"*": "south"},
        "macro_master": "fakeregfile_128x64",
        "macros": 16,
    },
    "fdu": {
        "start_utilization": None,
        "top_layer": "M7",
        "chains": 16,
        "pin_sides": {
            "in_*": "west",
            "out_*": "east",
            "core_clk": "west",
            "clk_axi_phase": "west",
            "axi_*": "south",
            "scan_*": "south",
            "rst_*": "south",
        },
        "macro_master": "fdu_slice",
        "macros": 8,
        "channel_max_um": 12.0,
        "clock_corner_um": 30.0,
    },
}

failures = []


def report(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
    if not ok:
        failures.append(name)


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def main():
    if len(sys.argv) < 3:
        print("usage: check_floorplan.py LEVEL PLACED.def [SETTINGS.mk]")
        sys.exit(2)
    level, def_path = sys.argv[1], sys.argv[2]
    settings_path = sys.argv[3] if len(sys.argv) > 3 else None
    if level not in TARGETS:
        print(f"FAIL  level: no targets for {level}")
        sys.exit(1)
    target = TARGETS[level]

    # Views
    db = odb.dbDatabase.create()
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    for lef in lefs:
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), def_path) is None:
        print(f"FAIL  def: {def_path} could not be read")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Outline
    report("outline", die.dx() > 0 and die.dy() > 0,
           f"rectangle {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    named = [inst for inst in macros if inst.getMaster().getName() == target["macro_master"]]
    report("macro_count", len(named) == target["macros"],
           f"{len(named)} of {target['macro_master']}, {target['macros']} planned")
    grid = db.getTech().getManufacturingGrid() or 1
    off_grid = []
    outside = []
    unplaced = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            unplaced.append(inst.getName())
        if box.xMin() % grid or box.yMin() % grid:
            off_grid.append(inst.getName())
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            outside.append(inst.getName())
    report("macro_fixed", not unplaced, f"{len(unplaced)} macros not fixed")
    report("macro_grid", not off_grid, f"{len(off_grid)} macros off the manufacturing grid")
    report("macro_inside", not outside, f"{len(outside)} macros outside the die")
    overlaps = 0
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            first, second = a.getBBox(), b.getBBox()
            if first.xMin() < second.xMax() and second.xMin() < first.xMax() and \
                    first.yMin() < second.yMax() and second.yMin() < first.yMax():
                overlaps += 1
    report("macro_overlap", overlaps == 0, f"{overlaps} overlapping pairs")

    # Macro orientation
    if level == "fdu_slice":
        # The pins face the tile's channel: MY in the left column of a tile, R0 in the right.
        xs = sorted({inst.getBBox().xMin() for inst in named})
        wrong = []
        for inst in named:
            column = xs.index(inst.getBBox().xMin())
            expected = "MY" if column % 2 == 0 else "R0"
            if inst.getOrient() != expected:
                wrong.append(f"{inst.getName()} {inst.getOrient()}")
        report("macro_orientation", not wrong and len(xs) == 4,
               f"{len(xs)} macro columns, {len(wrong)} turned the wrong way")
    else:
        middle = (die.yMin() + die.yMax()) / 2
        wrong = []
        for inst in named:
            north = inst.getBBox().yMin() > middle
            expected = "R0" if north else "MX"
            if inst.getOrient() != expected:
                wrong.append(f"{inst.getName()} {inst.getOrient()}")
        report("macro_orientation", not wrong, f"{len(wrong)} slices turned the wrong way")

        # Channels between neighbours of a row
        rows = {}
        for inst in named:
            rows.setdefault(inst.getBBox().yMin(), []).append(inst.getBBox())
        widest = 0.0
        channels = []
        for boxes in rows.values():
            boxes.sort(key=lambda box: box.xMin())
            for left, right in zip(boxes, boxes[1:]):
                gap = (right.xMin() - left.xMax()) / dbu
                widest = max(widest, gap)
                channels.append((left.xMax(), min(left.yMin(), right.yMin()),
                                 right.xMin(), max(left.yMax(), right.yMax())))
        report("channel_width", widest <= target["channel_max_um"] and len(channels) == 6,
               f"{len(channels)} channels, widest {widest:.2f} um, at most {target['channel_max_um']}")
        in_channels = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
                continue
            x, y = inst.getLocation()
            for x_min, y_min, x_max, y_max in channels:
                if x_min <= x < x_max and y_min <= y < y_max:
                    in_channels += 1
                    break
        report("channel_empty", in_channels == 0, f"{in_channels} cells placed in channels")

    # Pins by side
    misplaced = []
    unplaced_pins = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = None
        for pattern, wanted in target["pin_sides"].items():
            if glob_match(pattern, name):
                side = wanted
                break
        if side is None:
            continue
        placed, x, y = bterm.getFirstPinLocation()
        if not placed:
            unplaced_pins.append(name)
            continue
        # The nearest edge, within a micron
        distances = {
            "west": x - die.xMin(),
            "east": die.xMax() - x,
            "south": y - die.yMin(),
            "north": die.yMax() - y,
        }
        actual = min(distances, key=distances.get)
        if distances[actual] > dbu:
            actual = "inside"
        if actual != side:
            misplaced.append(f"{name} {actual}")
        if level == "fdu" and name in ("core_clk", "clk_axi_phase") and y - die.yMin() > target["clock_corner_um"] * dbu:
            misplaced.append(f"{name} {(y - die.yMin()) / dbu:.1f} um above the southwest corner")
    report("pin_sides", not misplaced and not unplaced_pins,
           f"{len(misplaced)} pins off their side, {len(unplaced_pins)} unplaced"
           + (f" ({', '.join(misplaced[:4])})" if misplaced else ""))

    # Utilization
    # A DEF carries no core box, and the rows cover only part of the top, so the
    # core is taken as the die, as both floorplans make it.
    core_area = die.dx() * die.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area += master.getWidth() * master.getHeight()
    placed_pct = 100.0 * cell_area / core_area
    print(f"note  utilization: {placed_pct:.1f}% placed (cells, taps and macros over the core)")
    if target["start_utilization"] is not None:
        low, high = target["start_utilization"]
        start = None
        if settings_path and os.path.exists(settings_path):
            text = open(settings_path).read()
            found = re.search(r"CORE_UTILIZATION=(\d+(?:\.\d+)?)", text)
            start = float(found.group(1)) if found else None
        report("start_utilization", start is not None and low <= start <= high,
               f"flow starts at {start}%, target 62%")

    # Routing layers of the flow
    if settings_path:
        text = open(settings_path).read() if os.path.exists(settings_path) else ""
        found = re.search(r"ROUTING_LAYERS=(?:M\d-)?(M\d)\b", text)
        top = found.group(1) if found else None
        report("routing_layers", top == target["top_layer"],
               f"flow routes signals up to {top}, target {target['top_layer']}")

    # Scan chains, traced from each scan_in port through SI and the flop outputs
    chains = []
    broken = []
    scan_ins = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())),
                      key=lambda b: int(re.search(r"\d+", b.getName()).group()))
    def chain_step(net):
        # The next chain element on a net, seen through buffers and inverters:
        # (kind, instance, pin) with kind "port", "flop" or "block"
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop(0)
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            # A flop at the end of the top's own share can also drive a
            # functional output, so only a scan output ends the chain.
            ends = [b.getName() for b in current.getBTerms()
                    if b.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", b.getName())]
            if ends:
                return ("port", None, ends[0])
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                pin = iterm.getMTerm().getName()
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        return ("block", inst, pin)
                elif pin == "SI":
                    return ("flop", inst, pin)
                elif re.match(r"(BUF|INV|HB)", master.getName()):
                    for out in inst.getITerms():
                        if out.isOutputSignal():
                            frontier.append(out.getNet())
        return (None, None, None)

    for bterm in scan_ins:
        length = 0
        net = bterm.getNet()
        ended = None
        for _ in range(200000):
            kind, inst, pin = chain_step(net)
            if kind == "port":
                ended = pin
                break
            if kind == "flop":
                length += 1
                out = inst.findITerm("QN") or inst.findITerm("Q")
                net = out.getNet() if out else None
            elif kind == "block":
                index = re.search(r"\d+", pin).group()
                out = inst.findITerm(f"scan_out[{index}]")
                net = out.getNet() if out else None
            else:
                break
        if ended and re.fullmatch(r"scan_out\[\d+\]", ended):
            chains.append((bterm.getName(), ended, length))
        else:
            broken.append(bterm.getName())
    lengths = [length for _, _, length in chains]
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    spread = (max(lengths) - min(lengths)) if lengths else 0
    report("scan_chains", len(chains) == target["chains"] and not broken,
           f"{len(chains)} chains traced of {target['chains']}, {len(broken)} broken")
    report("scan_balance", bool(lengths) and spread <= max(2, 0.02 * max(lengths)),
           f"own flops per chain {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    report("scan_flops", bool(lengths) and sum(lengths) == flops,
           f"{sum(lengths)} of {flops} scan flops on the chains")

    print(f"{len(failures)} failed" if failures else "all floorplan and scan targets met")
    sys.exit(1 if failures else 0)


main()
