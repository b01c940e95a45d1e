#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\].*?-(min|max)"
                   r".*\[get_ports \{(.+)\}\]\s*$")


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_delays(path):
    delays = {}
    with open(path) as stream:
        for line in stream:
            match = DELAY.match(line.strip())
            if match:
                kind, value, clock, bound, port = match.groups()
                delays.setdefault(port, {})[(kind, bound)] = (float(value), clock)
    return delays


def main():
    parser = argparse.ArgumentParser(
        description="Hold the ports of a configuration's own [[timing.port]] entries to their budgets in an SDC as read.")
    parser.add_argument("sdc", help="the SDC as the timer wrote it back, one delay a line")
    parser.add_argument("--config", required=True)
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
    entries = [entry for entry in config.get("timing", {}).get("port", [])
               if args.mode in entry.get("modes", [args.mode]) and ("input_ns" in entry or "output_ns" in entry)]
    if not entries:
        print(f"ECO BUDGETS FAIL: {args.config} has no port budget for mode {args.mode}")
        return 1
    delays = read_delays(args.sdc)
    if not delays:
        print(f"ECO BUDGETS FAIL: no input or output delay read from {args.sdc}")
        return 1

    failures = 0
    for entry in entries:
        regexes = [pattern_regex(name) for name in entry["name"]]
        ports = sorted(port for port in delays if any(regex.match(port) for regex in regexes))
        if not ports:
            print(f"FAIL  {' '.join(entry['name'])}: matches no port with a delay")
            failures += 1
            continue
        for kind in ("input", "output"):
            if f"{kind}_ns" not in entry:
                continue
            least, most = entry[f"{kind}_ns"]
            misses = []
            lows = []
            for port in ports:
                if (kind, "max") not in delays[port] or (kind, "min") not in delays[port]:
                    misses.append(f"{port} has no {kind} delay")
                    continue
                late = delays[port][(kind, "max")][0]
                early = delays[port][(kind, "min")][0]
                lows.append(late)
                if late < most - 1e-6:
                    misses.append(f"{port} late {late:.3f} ns")
                if early > least + 1e-6:
                    misses.append(f"{port} early {early:.3f} ns")
            status = "FAIL" if misses else "PASS"
            failures += bool(misses)
            figure = f"late delay {min(lows):.3f} to {max(lows):.3f} ns" if lows else "no delay"
            print(f"{status}  {kind} budget {most:.2f} ns on {len(ports)} ports "
                  f"({' '.join(entry['name'])}): {figure}" + (f", first miss {misses[0]}" if misses else ""))

    print(f"ECO BUDGETS {'FAIL' if failures else 'PASS'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
