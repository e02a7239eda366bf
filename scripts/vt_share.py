#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    if not inside:
        raise netlist.NetlistError(f"no COMPONENTS in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final netlist (.v) or layout (.def)")
    parser.add_argument("--top", default="fersmite_vp")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.design):
            raise netlist.NetlistError(f"no design at {arguments.design}")
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        else:
            top = netlist.top_module(netlist.read(arguments.design), arguments.top)
            masters = [cell for cell, _, _ in top.instances]
    except netlist.NetlistError as error:
        print(f"vt share: {error}", file=sys.stderr)
        return 1

    # fill, decap and tap cells carry no logic, so they count in neither share
    counts = collections.Counter()
    physical = 0
    other = 0
    for master in masters:
        match = FLAVOUR.search(master)
        if not match:
            other += 1
        elif netlist.PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt share: no standard cells in {arguments.design}", file=sys.stderr)
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for suffix in ("SL", "L", "R"):
        print(f"{NAMES[suffix]:8} {counts[suffix]:8d} {100.0 * counts[suffix] / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    print(f"left out: {physical} fill, decap and tap cells, {other} macros and other cells")
    share = 100.0 * counts["SL"] / total
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > arguments.max_slvt_pct:
        print(f"vt share: SLVT {share:.2f}% of cells, above {arguments.max_slvt_pct}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
