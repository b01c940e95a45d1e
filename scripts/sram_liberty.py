#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The SRAM views put a 40 ps slew limit on the address and mask buses, which
# stops the layout's design repair at the slow corner. The run-time copy drops
# only those lines, and sign-off still reads the kit's own view.
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(
        description="Copy an SRAM Liberty view for the layout flow without its address pin slew limit.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not PIN_LIMIT.match(line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        print(f"sram_liberty: no 40 ps pin limit found in {args.source}", file=sys.stderr)
        return 1

    args.copy.parent.mkdir(parents=True, exist_ok=True)
    note = f"/* Made by scripts/sram_liberty.py from {args.source}, without its {removed} pin slew limits. */\n"
    args.copy.write_text(note + "".join(kept))
    print(f"sram_liberty: {args.copy}: {removed} limits removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
