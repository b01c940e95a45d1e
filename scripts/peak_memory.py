#!/usr/bin/env python3
"""Run a command and record its wall time and the peak memory of its whole process tree."""
import argparse
import json
import os
import subprocess
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents[int(entry)] = int(fields[1])
        except (OSError, IndexError, ValueError):
            continue
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    return children


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def command_name(pid):
    try:
        with open(f"/proc/{pid}/comm") as handle:
            return handle.read().strip()
    except OSError:
        return "?"


def tree(root, children):
    pids = [root]
    for pid in pids:
        pids.extend(children.get(pid, []))
    return pids


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="JSON file for the figures")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(command)
    peak_total = 0
    peak_time = 0.0
    peak_by_name = {}
    samples = 0
    while process.poll() is None:
        sizes = {pid: resident_kib(pid) for pid in tree(process.pid, children_map())}
        total = sum(sizes.values())
        samples += 1
        if total > peak_total:
            peak_total = total
            peak_time = time.time() - start
        for pid, size in sizes.items():
            name = command_name(pid)
            peak_by_name[name] = max(peak_by_name.get(name, 0), size)
        time.sleep(args.interval)
    elapsed = time.time() - start

    figures = {
        "command": command,
        "exit": process.returncode,
        "seconds": round(elapsed, 1),
        "samples": samples,
        "interval_s": args.interval,
        "peak_total_gib": round(peak_total / 1048576, 2),
        "peak_at_s": round(peak_time, 1),
        "peak_process_gib": {name: round(size / 1048576, 2)
                             for name, size in sorted(peak_by_name.items(), key=lambda item: -item[1])[:12]},
    }
    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    print(f"peak memory: {figures['peak_total_gib']} GiB of resident memory in the process tree, "
          f"{elapsed / 60:.1f} min, exit {process.returncode}")
    if samples == 0:
        print("peak memory: no sample was taken", file=sys.stderr)
        return 1
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
