#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The SRAM LEFs state no antenna values, so the router and the antenna check would treat every net
# into a macro as safe. The run-time copy gives each signal input pin a gate area, which makes the
# router repair those nets as it does nets into cells.
PIN = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^(\s*)DIRECTION\s+INPUT\s*;")
USE = re.compile(r"^\s*USE\s+(POWER|GROUND)\s*;")
END = re.compile(r"^\s*END\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(
        description="Copy an SRAM LEF for the layout flow with an antenna gate area on each input pin.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("--gate-area", type=float, required=True, help="square microns")
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    if any("ANTENNAGATEAREA" in line for line in lines):
        print(f"sram_lef: {args.source} already states antenna gate areas", file=sys.stderr)
        return 1

    # A pin's block is written out once its END is seen, so that supply pins stay as they are.
    output = []
    pin = None
    block = []
    added = 0
    for line in lines:
        if pin is None:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                block = [line]
            else:
                output.append(line)
            continue
        block.append(line)
        match = END.match(line)
        if match and match.group(1) == pin:
            supply = any(USE.match(entry) for entry in block)
            for entry in block:
                output.append(entry)
                direction = DIRECTION.match(entry)
                if direction and not supply:
                    output.append(f"{direction.group(1)}ANTENNAGATEAREA {args.gate_area} ;\n")
                    added += 1
            pin = None
    if pin is not None or added == 0:
        print(f"sram_lef: no input pins found in {args.source}", file=sys.stderr)
        return 1

    args.copy.parent.mkdir(parents=True, exist_ok=True)
    note = f"# Made by scripts/sram_lef.py from {args.source}, with an antenna gate area on {added} input pins.\n"
    args.copy.write_text(note + "".join(output))
    print(f"sram_lef: {args.copy}: {added} input pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
