#!/usr/bin/env python3
"""Copy a SPEF with the resistance of every net that reaches a scan-enable pin (SE) multiplied."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--pin", default="SE", help="pin name that marks a leaf net of the tree")
    parser.add_argument("--scale", type=float, default=1000.0)
    arguments = parser.parse_args()

    suffix = ":" + arguments.pin
    scaled_nets = 0
    scaled_resistors = 0
    with open(arguments.spef) as source, open(arguments.out, "w") as out:
        net = []
        for line in source:
            if line.startswith("*D_NET"):
                net = [line]
                continue
            if not net:
                out.write(line)
                continue
            net.append(line)
            if not line.startswith("*END"):
                continue

            # a whole net is held, since its loads come before its resistors
            reaches = any(text.startswith("*I ") and text.split()[1].endswith(suffix) for text in net)
            section = None
            for text in net:
                if text.startswith("*"):
                    section = text.split()[0]
                elif reaches and section == "*RES" and text.strip():
                    fields = text.split()
                    fields[3] = f"{float(fields[3]) * arguments.scale:g}"
                    text = " ".join(fields) + "\n"
                    scaled_resistors += 1
                out.write(text)
            if reaches:
                scaled_nets += 1
            net = []
        if net:
            sys.exit(f"scan_en_slow_tree: {arguments.spef} ends inside a net")
    if not scaled_nets:
        sys.exit(f"scan_en_slow_tree: no net of {arguments.spef} reaches a {arguments.pin} pin")
    print(f"scan_en_slow_tree: {scaled_resistors} resistors of {scaled_nets} nets times {arguments.scale:g}")


if __name__ == "__main__":
    main()
