#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def instance_span(body, instance):
    # Flat netlists write generate and hierarchy names as escaped identifiers.
    name = re.compile(r"(?:(?<=\s)\\" + re.escape(instance) + r"\s+|(?<=\s)" + re.escape(instance) + r"\s*)\(")
    found = name.search(body)
    if not found:
        return None
    return found.start(), body.index(";", found.end())


def swap_inputs(body, pin, first, second):
    spans = [instance_span(body, instance) for instance in (first, second)]
    if None in spans:
        missing = [instance for instance, span in zip((first, second), spans) if span is None]
        return None, f"no instance {' '.join(missing)}"
    connection = re.compile(r"\.(" + re.escape(pin) + r")\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    nets = []
    for start, end in spans:
        found = connection.search(body, start, end)
        if not found:
            return None, f"no pin {pin} in an instance to swap"
        nets.append(found)
    if nets[0].group(2).strip() == nets[1].group(2).strip():
        return None, f"pin {pin} of {first} and {second} is on one net"

    # Rewrite the later span first so that the earlier offsets stay valid.
    edits = sorted(zip(nets, reversed(nets)), key=lambda pair: pair[0].start(), reverse=True)
    for target, source in edits:
        body = body[:target.start()] + f".{pin}({source.group(2).strip()} )" + body[target.end():]
    return body, None


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some output ports of its top turned into plain wires.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--swap", nargs=3, metavar=("PIN", "FIRST", "SECOND"),
                        help="also exchange the nets on one input pin of two instances, for a copy that must differ")
    parser.add_argument("ports", nargs="*")
    args = parser.parse_intermixed_args()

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

    # DELIBERATE FAULT
    if args.swap:
        body, problem = swap_inputs(body, *args.swap)
        if problem:
            print(f"drop_ports: {problem}", file=sys.stderr)
            return 1

    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text[:found.start()] + found.group(1) + kept + found.group(3) + body + text[ending:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
