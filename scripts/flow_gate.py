#!/usr/bin/env python3
"""Holds the layout flow's stage reports to the landing rules.

Fails on global-route overflow, router or antenna violations, wiring faults,
negative setup or hold slack in either mode at either corner, or pins over the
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


CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
MODES = ("func", "shift")


def check_slack(final_text, pending, pending_path, top, faults, notes):
    line = (r"^\s+{corner}\s+{mode}\s+setup wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)"
            r"\s+hold wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)")
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            found = re.findall(line.format(corner=corner, mode=mode), final_text, re.MULTILINE)
            if not found:
                faults.append(f"no {mode} mode slack line at the {corner} corner")
                continue
            for check, column in (("setup", 0), ("hold", 2)):
                item = f"{check}/{mode}/{corner_name}"
                slack = float(found[-1][column])
                if slack < 0:
                    key = listed(pending, [f"{top}:slack:{item}", f"{top}:slack"])
                    if key:
                        notes.append(f"{item} slack {slack:.3f} ns, listed as {key}")
                    else:
                        faults.append(f"{item} slack {slack:.3f} ns, not listed in {pending_path}")
                else:
                    notes.append(f"{item} slack {slack:.3f} ns")


def report(faults, notes):
    for note in notes:
        print("flow gate: " + note)
    for fault in faults:
        print("flow gate: FAIL " + fault)
    if faults:
        return 1
    print("flow gate: pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/pnr/reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--top", default="dme_pim")
    parser.add_argument("--summary", default="5_final.txt", help="the final timing summary in the reports folder")
    parser.add_argument("--slack-only", action="store_true", help="judge the summary's slack lines alone")
    args = parser.parse_args()

    reports = Path(args.reports)
    pending = read_pending(Path(args.pending))
    faults = []
    notes = []

    route = reports / "4_route.txt"
    final = reports / args.summary
    for path in (final,) if args.slack_only else (route, final):
        if not path.exists() or not path.read_text().strip():
            faults.append(f"{path} is missing or empty")
    if faults:
        return report(faults, [])
    final_text = final.read_text()
    if args.slack_only:
        check_slack(final_text, pending, args.pending, args.top, faults, notes)
        return report(faults, notes)

    # ROUTING
    route_text = route.read_text()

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
    check_slack(final_text, pending, args.pending, args.top, faults, notes)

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

    return report(faults, notes)


if __name__ == "__main__":
    sys.exit(main())
