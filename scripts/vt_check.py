#!/usr/bin/env python3
"""SLVT share of the cells in each level's netlist and over the whole design."""
import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
FLAVORS = {"_SL": "slvt", "_L": "lvt", "_R": "rvt"}


class NetlistError(Exception):
    pass


def read_cells(path):
    """Count of each cell name instantiated in the one module of a netlist."""
    counts = {}
    modules = []
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    statements = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S).split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules.append(words[1].split("(")[0])
            continue
        if words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError(f"{path}: can't read the statement '{' '.join(words)[:80]}'")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one module, found {len(modules)}")
    return modules[0], counts


def flavor(cell):
    for suffix, name in FLAVORS.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def tally(path, physical, blocks):
    """Logic cells and SLVT cells of a netlist, and the count of each block."""
    module, counts = read_cells(path)
    cells = 0
    slvt = 0
    found = {}
    for cell, count in counts.items():
        if cell in blocks:
            found[cell] = count
            continue
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in physical):
            continue
        kind = flavor(cell)
        if kind is None:
            raise NetlistError(f"{path}: {cell} is neither a standard cell of the kit nor a listed macro")
        cells += count
        if kind == "slvt":
            slvt += count
    return module, cells, slvt, found


def verdict(name, slvt, cells, limit):
    share = 100.0 * slvt / cells if cells else float("inf")
    word = "PASS" if cells and share <= limit else "FAIL"
    print(f"{word} vt_check {name}: SLVT {share:.1f}% ({slvt:,} of {cells:,} cells, limit {limit:g}%)")
    return word == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--slice-master", default="fdu_slice")
    parser.add_argument("--macro", action="append", default=[], help="macro cell, not counted")
    parser.add_argument("--physical", action="append", default=[], help="pattern of cells without logic, not counted")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        slice_module, slice_cells, slice_slvt, _ = tally(arguments.slice, arguments.physical, set(arguments.macro))
        top_module, top_cells, top_slvt, blocks = tally(
            arguments.top, arguments.physical, set(arguments.macro) | {arguments.slice_master})
    except NetlistError as error:
        print(f"FAIL vt_check: {error}")
        return 1
    if slice_module != arguments.slice_master:
        print(f"FAIL vt_check: {arguments.slice} holds {slice_module}, not {arguments.slice_master}")
        return 1
    copies = blocks.get(arguments.slice_master, 0)
    if not copies:
        print(f"FAIL vt_check: {arguments.top} has no instance of {arguments.slice_master}")
        return 1

    results = [
        verdict(f"{slice_module} ({arguments.slice})", slice_slvt, slice_cells, arguments.limit),
        verdict(f"{top_module} own cells ({arguments.top})", top_slvt, top_cells, arguments.limit),
        verdict(f"whole design ({top_module} and {copies} slices)",
                top_slvt + copies * slice_slvt, top_cells + copies * slice_cells, arguments.limit),
    ]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
