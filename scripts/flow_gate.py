#!/usr/bin/env python3
"""Holds the layout flow's stage reports to the landing rules.

Fails on global-route overflow, router or antenna violations, wiring faults,
negative slack at the slow (setup) or fast (hold) corner, or pins over the
slew or capacitance limits, that signoff/pending does not list. A missing or unparsed report fails.
"""
import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, wanted):
    # A row NAME:CHECK covers every item of the check; NAME:* covers all.
    for key in keys:
        pattern = "^" + re.escape(key).replace(r"\*", ".*") + "$"
        for name in wanted:
            if re.match(pattern, name):
                return key
    return None


def number(text, pattern, what, faults):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        faults.append(f"no line for {what}")
        return None
    return found[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/pnr/reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--top", default="dme_pim")
    args = parser.parse_args()

    reports = Path(args.reports)
    pending = read_pending(Path(args.pending))
    faults = []
    notes = []

    # ROUTING
    route = reports / "4_route.txt"
    final = reports / "5_final.txt"
    for report in (route, final):
        if not report.exists() or not report.read_text().strip():
            faults.append(f"{report} is missing or empty")
    if faults:
        print("\n".join("flow gate: FAIL " + fault for fault in faults))
        return 1
    route_text = route.read_text()
    final_text = final.read_text()

    overflow = number(route_text, r"global routing overflow: (\d+)", "global-route overflow", faults)
    if overflow is not None and int(overflow) != 0:
        faults.append(f"global-route overflow {overflow}")
    for label, text, pattern in (
        ("router violations", final_text, r"^router violations: (\d+)"),
        ("antenna violations", final_text, r"^antenna violations: (\d+)"),
        ("wiring faults", final_text, r"^wiring faults: (\d+)"),
    ):
        value = number(text, pattern, label, faults)
        if value is not None and int(value) != 0:
            faults.append(f"{label} {value}")

    # SLACK
    line = r"^\s+{corner}\s+setup wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)"
    for corner, check, column, item in (
        ("slow", "setup", 0, "setup/func/ss_100C_1v60"),
        ("fast", "hold", 2, "hold/func/ff_n40C_1v95"),
    ):
        found = re.findall(line.format(corner=corner), final_text, re.MULTILINE)
        if not found:
            faults.append(f"no {corner}-corner slack line")
            continue
        slack = float(found[-1][column])
        if slack < 0:
            key = listed(pending, [f"{args.top}:slack:{item}", f"{args.top}:slack"])
            if key:
                notes.append(f"{check} slack {slack:.3f} ns at the {corner} corner, listed as {key}")
            else:
                faults.append(f"{check} slack {slack:.3f} ns at the {corner} corner, not listed in {args.pending}")
        else:
            notes.append(f"{check} slack {slack:.3f} ns at the {corner} corner")

    # LIMITS
    found = re.findall(r"^final, extracted as sign-off extracts: pins over the slew limit (\d+), "
                       r"over the capacitance limit (\d+)",
                       final_text, re.MULTILINE)
    if not found:
        faults.append("no line for pins over the slew and capacitance limits")
    else:
        slew, cap = (int(value) for value in found[-1])
        if slew or cap:
            key = listed(pending, [f"{args.top}:electrical"])
            message = f"{slew} pins over the slew limit and {cap} over the capacitance limit"
            if key:
                notes.append(f"{message}, listed as {key}")
            else:
                faults.append(f"{message}, not listed in {args.pending}")
        else:
            notes.append("no pin over the slew or capacitance limits")

    for note in notes:
        print("flow gate: " + note)
    for fault in faults:
        print("flow gate: FAIL " + fault)
    if faults:
        return 1
    print("flow gate: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
