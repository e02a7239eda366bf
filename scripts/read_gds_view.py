#!/usr/bin/env python3
"""Read the hand-off GDS back and compare its top cell and outline with the LEF abstract."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("report")
    parser.add_argument("--top", default="fersmite_vp")
    args = parser.parse_args()

    lines = []
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        line = f"readback {'PASS' if ok else 'FAIL'} {text}"
        lines.append(line)
        print(line)
        failures += not ok

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [args.top], f"top cells of {args.gds}: {', '.join(tops)}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(args.lef).read(), re.M)
    verdict(size is not None, f"outline in {args.lef}")
    if tops and size:
        box = layout.top_cells()[0].dbbox()
        width, height = float(size.group(1)), float(size.group(2))
        same = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 \
            and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3
        verdict(same, f"GDS outline {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
                      f"abstract {width:.3f} x {height:.3f} um")
        verdict(layout.cells() > 1, f"{layout.cells()} cells in the GDS")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


main()
