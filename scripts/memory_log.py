#!/usr/bin/env python3
"""Sample the memory that each step of make signoff holds.

A process counts towards the step whose make call it runs under (the target
signoff_STEP), and within a sign-off run towards the check whose folder is its
working folder. Every sample also records the machine's memory in use.
"""

import argparse
import os
import re
import time
from pathlib import Path

STEP_TARGET = re.compile(r"\bsignoff_([a-z0-9_]+)\b")


def read_processes():
    processes = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            command = (entry / "cmdline").read_bytes().replace(b"\0", b" ").decode(errors="replace")
            cwd = os.readlink(entry / "cwd")
            parent = int((entry / "stat").read_text().rsplit(")", 1)[1].split()[1])
            rss_kb = 0
            for line in (entry / "status").read_text().splitlines():
                if line.startswith("VmRSS:"):
                    rss_kb = int(line.split()[1])
        except (OSError, ValueError, IndexError):
            continue
        processes[int(entry.name)] = (parent, command, cwd, rss_kb)
    return processes


def step_of(pid, processes):
    seen = 0
    while pid in processes and seen < 64:
        parent, command, _, _ = processes[pid]
        if command.startswith("make") or "/make " in command:
            match = STEP_TARGET.search(command)
            if match:
                return match.group(1)
        pid = parent
        seen += 1
    return None


def used_mb():
    fields = {}
    for line in Path("/proc/meminfo").read_text().splitlines():
        name, value = line.split(":", 1)
        fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) // 1024


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--folder", action="append", default=[],
                        help="STEP=PATH: a sign-off run's out folder, whose sub-folders name its checks")
    parser.add_argument("--interval", type=float, default=10.0)
    parser.add_argument("--until", help="stop once this file exists")
    args = parser.parse_args()
    folders = {}
    for item in args.folder:
        step, path = item.split("=", 1)
        folders[step] = os.path.realpath(path)

    with open(args.out, "a") as log:
        while not (args.until and os.path.exists(args.until)):
            processes = read_processes()
            totals = {}
            for pid, (_, _, cwd, rss_kb) in processes.items():
                step = step_of(pid, processes)
                if not step:
                    continue
                group = step
                folder = folders.get(step)
                if folder and cwd.startswith(folder + "/"):
                    group = f"{step}:{cwd[len(folder) + 1:].split('/', 1)[0]}"
                totals[group] = totals.get(group, 0) + rss_kb // 1024
            stamp = int(time.time())
            log.write(f"{stamp} machine {used_mb()}\n")
            for group, megabytes in sorted(totals.items()):
                log.write(f"{stamp} {group} {megabytes}\n")
            log.flush()
            time.sleep(args.interval)


if __name__ == "__main__":
    main()
