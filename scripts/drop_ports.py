#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some output ports of its top turned into plain wires.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.compile(r"(module\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        print(f"drop_ports: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1

    # PORT LIST
    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        print(f"drop_ports: {args.top} has no port {' '.join(missing)}", file=sys.stderr)
        return 1
    kept = ", ".join(name for name in names if name not in args.ports)
    body_start = found.end()
    ending = text.index("endmodule", body_start)
    body = text[body_start:ending]

    # DECLARATIONS
    # The net stays, so whatever drove the port still has its load in the copy.
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            print(f"drop_ports: no output declaration of {port} in {args.top}", file=sys.stderr)
            return 1

    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text[:found.start()] + found.group(1) + kept + found.group(3) + body + text[ending:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
