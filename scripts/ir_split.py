#!/usr/bin/env python3
"""Static IR drop of each level from its sign-off report, against its share and the sum."""
import argparse
import json
import sys
import tomllib


class ReportError(Exception):
    pass


def level_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path}: no [limits] ir_drop_pct ({error})")


def level_drop(path, level):
    """The drop in percent and the run's name and verdict."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")
    if report.get("top") != level:
        raise ReportError(f"{path}: the run is of {report.get('top')}, not {level}")
    drop = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        raise ReportError(f"{path}: no figure ir_drop_pct, so the ir check did not run")
    return float(drop), report.get("name", "?"), report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS"),
                        help="level, its report.json and its limits file")
    parser.add_argument("--total", type=float, required=True, help="budget of the levels together (%%)")
    arguments = parser.parse_args()

    failed = False
    missing = False
    total = 0.0
    for name, report, limits in arguments.level:
        try:
            limit = level_limit(limits)
            drop, run, verdict = level_drop(report, name)
        except ReportError as error:
            print(f"FAIL ir_split {name}: {error}")
            failed = missing = True
            continue
        total += drop
        word = "PASS" if drop <= limit else "FAIL"
        failed = failed or word == "FAIL"
        print(f"{word} ir_split {name}: {drop:.3f}% (limit {limit:g}%, run {run} {verdict}, {report})")

    if missing:
        print("FAIL ir_split sum: not judged, since a level has no figure")
        return 1
    word = "PASS" if total <= arguments.total else "FAIL"
    print(f"{word} ir_split sum: {total:.3f}% (limit {arguments.total:g}%)")
    return 1 if failed or word == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
