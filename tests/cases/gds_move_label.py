#!/usr/bin/env python3
"""Write a copy of a GDS view with the text label of one pin moved off its pin shape.

The copy is a bad input for the view read-back, which must then find the pin without a label on its shape.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out_file")
    parser.add_argument("--pin", required=True, help="pin name, such as apb_paddr[1]")
    parser.add_argument("--move", type=float, nargs=2, required=True, metavar=("DX", "DY"), help="offset, in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_move_label: {len(tops)} top cells in {args.gds}, expected 1")
    top = tops[0]

    moved = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if shape.text_string == args.pin:
                before = shape.dtext.position()
                shape.transform(db.DTrans(args.move[0], args.move[1]))
                moved.append(f"{layout.get_info(index)} from {before} to {shape.dtext.position()}")
    if len(moved) != 1:
        sys.exit(f"gds_move_label: {len(moved)} labels {args.pin} in {top.name}, expected 1")
    layout.write(args.out_file)
    print(f"gds_move_label: {args.pin} on {moved[0]} um")


main()
