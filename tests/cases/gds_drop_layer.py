#!/usr/bin/env python3
"""Write a copy of a GDS view without any shape on one layer, in every cell.

The copy is a bad input for the view read-back, which must then find the layer missing from the GDS.
"""
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out_file")
    parser.add_argument("--layer", required=True, help="layer and datatype, such as 30/0")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    number, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        raise SystemExit(f"gds_drop_layer: no layer {args.layer} in {args.gds}")
    shapes = 0
    cells = 0
    for cell in layout.each_cell():
        count = cell.shapes(index).size()
        if count:
            shapes += count
            cells += 1
            cell.shapes(index).clear()
    if not shapes:
        raise SystemExit(f"gds_drop_layer: no shape on {args.layer} in {args.gds}")
    layout.write(args.out_file)
    print(f"gds_drop_layer: {shapes} shapes on {args.layer} dropped from {cells} cells")


main()
