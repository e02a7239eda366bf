#!/usr/bin/env python3
"""Write a copy of a GDS view with one shape of the top cell reaching past its east edge.

The copy is a bad input for the view read-back, which must then find the outline wider than the abstract's.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out_file")
    parser.add_argument("--layer", required=True, help="layer and datatype, such as 90/0")
    parser.add_argument("--beyond", type=float, required=True, help="distance past the east edge, in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_stray_shape: {len(tops)} top cells in {args.gds}, expected 1")
    top = tops[0]
    box = top.dbbox()
    number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.layer(number, datatype)

    middle = (box.bottom + box.top) / 2
    stray = db.DBox(box.right - 1.0, middle - 0.5, box.right + args.beyond, middle + 0.5)
    top.shapes(layer).insert(stray)
    layout.write(args.out_file)
    print(f"gds_stray_shape: {args.layer} box {stray} in {top.name}, {args.beyond:g} um past the east edge at "
          f"x = {box.right:.3f} um")


main()
