#!/usr/bin/env python3
"""Judge the figures of the flat timing sessions: slack, or the clock tree."""
import argparse
import pathlib
import sys


class FiguresError(Exception):
    pass


def read_figures(path):
    """Figures of one session, a name and its value on each line."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise FiguresError(f"{path}: {error.strerror}")
    figures = {}
    for number, line in enumerate(lines, 1):
        name, _, value = line.partition(" ")
        if not name or not value:
            raise FiguresError(f"{path}:{number}: can't read '{line}'")
        figures.setdefault(name, value)
    if figures.get("complete") != "1":
        raise FiguresError(f"{path}: the session ended early, see its log")
    return figures


def number(figures, name, path):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        raise FiguresError(f"{path}: no figure {name}")


def session_name(figures):
    return f"{figures.get('mode', '?')} {figures.get('corner', '?')}"


def check_inputs(figures, path, slices):
    """Faults of the session's inputs, each a sentence."""
    faults = []
    if int(number(figures, "slice_instances", path)) != slices:
        faults.append(f"{figures['slice_instances']} slice instances, not {slices}")
    missing = int(number(figures, "unannotated_loaded_drivers", path))
    if missing:
        faults.append(f"{missing} loaded drivers without parasitics, such as {figures.get('unannotated_pin')}")
    partial = int(number(figures, "partially_annotated_drivers", path))
    if partial:
        faults.append(f"{partial} drivers with only part of their parasitics, such as "
                      f"{figures.get('partially_annotated_pin')}")
    unclocked = int(number(figures, "unclocked_registers", path))
    if unclocked:
        faults.append(f"{unclocked} registers get no clock and are not timed, such as {figures.get('unclocked_pin')}")
    if not number(figures, "derated_macro_views", path):
        faults.append("the macro's own view was not loaded, so its derate matched nothing")
    return faults


def check_timing(figures, path, arguments):
    lines = []
    for side in ("setup", "hold"):
        worst = number(figures, f"{side}_wns_ps", path)
        total = number(figures, f"{side}_tns_ps", path)
        word = "PASS" if worst >= 0 else "FAIL"
        lines.append((word, f"{side} {session_name(figures)}: WNS {worst:.1f} ps, TNS {total:.1f} ps"))
    return lines


def check_clock(figures, path, arguments):
    name = session_name(figures)
    registers = int(number(figures, "register_clock_pins", path))
    if not registers:
        return [("FAIL", f"clock {name}: no register clock pin has a clock arrival")]
    insertion = number(figures, "insertion_ps", path)
    skew = number(figures, "skew_ps", path)
    lines = [
        ("PASS" if insertion <= arguments.insertion else "FAIL",
         f"insertion {name}: {insertion:.1f} ps at {figures['insertion_pin']} "
         f"(limit {arguments.insertion:g} ps, {registers:,} register clock pins)"),
        ("PASS" if skew <= arguments.skew else "FAIL",
         f"skew {name}: {skew:.1f} ps, from {figures['earliest_ps']} ps at {figures['earliest_pin']} "
         f"(limit {arguments.skew:g} ps)"),
    ]
    if figures.get("clock_slew_limit_ps") == "none":
        lines.append(("note", f"clock slew {name}: the constraints set no clock-path limit "
                              "(set_max_transition -clock_path), so it is not judged"))
    else:
        limit = number(figures, "clock_slew_limit_ps", path)
        pins = int(number(figures, "clock_slew_pins", path))
        over = int(number(figures, "clock_slew_over", path))
        worst = number(figures, "clock_slew_ps", path) if pins else float("nan")
        word = "PASS" if pins and not over else "FAIL"
        lines.append((word, f"clock slew {name}: worst {worst:.1f} ps at {figures.get('clock_slew_pin')}, "
                            f"{over} of {pins:,} clock pins over the limit of {limit:g} ps"))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["timing", "clock"])
    parser.add_argument("figures", nargs="+", help="figures file of each session")
    parser.add_argument("--slices", type=int, default=8, help="slice instances expected")
    parser.add_argument("--insertion", type=float, default=None, help="largest insertion delay (ps)")
    parser.add_argument("--skew", type=float, default=None, help="largest skew (ps)")
    arguments = parser.parse_args()
    if arguments.kind == "clock" and (arguments.insertion is None or arguments.skew is None):
        parser.error("the clock check needs --insertion and --skew")

    label = "flat_timing" if arguments.kind == "timing" else "clock_check"
    judge = check_timing if arguments.kind == "timing" else check_clock
    failed = False
    for index, path in enumerate(arguments.figures):
        try:
            figures = read_figures(path)
            if not index:
                print(f"note {label}: {figures.get('top_netlist')} with {figures.get('slice_netlist')} in every slice")
            faults = check_inputs(figures, path, arguments.slices)
            lines = [("FAIL", f"{session_name(figures)}: {fault}") for fault in faults]
            lines += judge(figures, path, arguments)
        except FiguresError as error:
            lines = [("FAIL", str(error))]
        for word, text in lines:
            print(f"{word} {label} {text}")
            failed = failed or word == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
