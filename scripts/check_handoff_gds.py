#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_handoff_gds.py  Hand-off layout against its abstract
# ---------------------------------------------------------------
# The GDS must hold one top cell, named as the level, whose outline is the
# size of the LEF macro.

import argparse
import re
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    with open(args.lef) as lef:
        text = lef.read()
    size = re.search(r"^\s*MACRO\s+" + re.escape(args.level) + r"\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                     text, re.MULTILINE | re.DOTALL)
    if not size:
        print(f"FAIL gds: no SIZE of macro {args.level} in {args.lef}")
        return 1
    lef_width, lef_height = float(size.group(1)), float(size.group(2))

    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        print(f"FAIL gds: top cells {tops}, expected {args.level}")
        return 1
    box = layout.top_cells()[0].dbbox()
    ok = abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and \
        abs(box.width() - lef_width) < 1e-6 and abs(box.height() - lef_height) < 1e-6
    verdict = "PASS" if ok else "FAIL"
    print(f"{verdict} gds: top cell {args.level}, {layout.cells()} cells, outline {box}, "
          f"LEF size {lef_width:g} x {lef_height:g} um")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
