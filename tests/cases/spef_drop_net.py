#!/usr/bin/env python3
"""Write a copy of a SPEF file without the parasitics of its first net that has a load.

The copy is a bad input for the view read-back, which must then find one loaded driver without parasitics.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out_file")
    args = parser.parse_args()

    dropped = None
    block = None
    with open(args.spef) as spef, open(args.out_file, "w") as out:
        for line in spef:
            if block is None and line.startswith("*D_NET"):
                block = [line]
                continue
            if block is None:
                out.write(line)
                continue
            block.append(line)
            if not line.startswith("*END"):
                continue
            connections = sum(1 for entry in block if entry.startswith(("*I ", "*P ")))
            if dropped is None and connections >= 2:
                dropped = block[0].split()[1]
            else:
                out.writelines(block)
            block = None
    if dropped is None:
        sys.exit(f"spef_drop_net: no net with a load in {args.spef}")
    print(f"spef_drop_net: left out net {dropped} of {args.spef}")


main()
