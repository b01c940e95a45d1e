#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Supply nets are hidden so that macros, cells and pins stay readable at a small size.
HIDDEN = ["Nets/Power", "Nets/Ground"]


def default_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    lefs += [os.path.join(srams, master + ".lef") for master in SRAM_MASTERS]
    return lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--lef", action="append", help="replaces the default LEF list")
    parser.add_argument("--show-supplies", action="store_true")
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    for path in lefs + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: {path} not found")

    lines = [f"read_lef {{{lef}}}" for lef in lefs]
    lines.append(f"read_def {{{os.path.abspath(args.def_file)}}}")
    options = "" if args.show_supplies else " ".join(f"-display_option {{{{{control}}} false}}" for control in HIDDEN)
    lines.append(f"save_image -width {args.width} {options} {{{os.path.abspath(args.png_file)}}}")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script.name], env=environment,
                                capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.isfile(args.png_file):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("layout_picture: openroad did not write the picture")


if __name__ == "__main__":
    main()
