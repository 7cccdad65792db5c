"""Holds a level's routed flow results to the landing rules.

Usage: check_flow_results.py LEVEL BUILD_DIR PENDING_FILE

Reads reports/final.txt, drt.txt and route_check.txt of the level and fails on
negative setup or hold slack at either corner, any router violation, an
illegal placement, a supply grid that is not joined, an unconnected supply
pin or an unrouted net, unless signoff/pending lists the item under the key
LEVEL.flow.ITEM (a key of the project's own, without a colon).
"""
import sys
from pathlib import Path

RULES = {
    "setup_wns_ss_ps": lambda value: value >= 0,
    "setup_wns_ff_ps": lambda value: value >= 0,
    "hold_wns_ss_ps": lambda value: value >= 0,
    "hold_wns_ff_ps": lambda value: value >= 0,
    "router_violations": lambda value: value == 0,
    "placement_legal": lambda value: value == 1,
    "grid_vdd": lambda value: value == 1,
    "grid_vss": lambda value: value == 1,
    "unconnected_supply_pins": lambda value: value == 0,
    "unrouted_nets": lambda value: value == 0,
}


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                pass
    return figures


def main():
    level, build, pending_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    listed = set()
    if pending_path.exists():
        for line in pending_path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])
    figures = {}
    for name in ("final.txt", "drt.txt", "route_check.txt"):
        path = build / "reports" / name
        if not path.exists():
            print(f"FAIL  {level}: {path} is missing")
            return 1
        figures.update(read_figures(path))
    failed = 0
    for item, rule in RULES.items():
        key = f"{level}.flow.{item}"
        if item not in figures:
            print(f"FAIL  {key}: not in the reports")
            failed += 1
            continue
        value = figures[item]
        if rule(value):
            print(f"PASS  {key}: {value:g}")
        elif key in listed:
            print(f"OPEN  {key}: {value:g} (listed in {pending_path})")
        else:
            print(f"FAIL  {key}: {value:g}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
