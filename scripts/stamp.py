#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Write a stage's input stamp, touching it only when the inputs' content changed.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[],
                        help="a setting that changes the stage's result, such as a parameter or a program version")
    args = parser.parse_args()

    lines = [f"setting {setting}" for setting in args.setting]
    missing = [name for name in args.files if not pathlib.Path(name).is_file()]
    if missing:
        print(f"stamp: {args.stamp}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1
    lines += [f"{file_digest(name)}  {name}" for name in args.files]
    text = "\n".join(lines) + "\n"

    # Keep the old file, and with it its date, when nothing changed.
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    partial = args.stamp.with_suffix(args.stamp.suffix + ".partial")
    partial.write_text(text)
    partial.replace(args.stamp)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
