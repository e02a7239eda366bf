#!/usr/bin/env python3
"""Sort an ECO database's nets by what happened to their wires against the start database."""
import argparse
import bisect
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read(path):
    components = {}
    nets = {}
    units = 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = {"pins": set(), "wires": []}
                    nets[name] = current
                    stripped = stripped[2 + len(name):]
                if current is None:
                    continue
                if "+ ROUTED" in stripped or "NEW " in stripped or current["wires"]:
                    current["wires"].append(stripped)
                else:
                    current["pins"].update(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped))
                if stripped.endswith(";"):
                    current = None
    if not nets:
        raise SystemExit(f"{path}: no NETS section")
    return components, nets, units


def segments(wires):
    found = set()
    for wire in wires:
        for part in re.split(r"\bNEW\b", wire):
            found.add(" ".join(part.split()))
    return found


def points(parts):
    coordinates = []
    for part in parts:
        last = None
        for x, y in POINT.findall(part):
            if x == "*" and last:
                x = last[0]
            if y == "*" and last:
                y = last[1]
            if x != "*" and y != "*":
                last = (int(x), int(y))
                coordinates.append(last)
    return coordinates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--rewired", action="store_true",
                        help="measure from the cells whose pins changed nets, for a change that adds no cell")
    args = parser.parse_args()

    start_components, start_nets, units = read(args.start_def)
    eco_components, eco_nets, _ = read(args.eco_def)
    added = [place for name, place in eco_components.items()
             if name not in start_components and not place[0].startswith(PHYSICAL)]
    if args.rewired:
        if added:
            raise SystemExit(f"{args.eco_def}: {len(added)} new cells in a change that adds none")
        start_pins = {pin: name for name, net in start_nets.items() for pin in net["pins"]}
        eco_pins = {pin: name for name, net in eco_nets.items() for pin in net["pins"]}
        rewired = {pin[0] for pin in set(start_pins) | set(eco_pins)
                   if start_pins.get(pin) != eco_pins.get(pin) and pin[0] != "PIN"}
        added = [eco_components[name] for name in sorted(rewired)]
        if not added:
            raise SystemExit(f"{args.eco_def}: no cell changed its nets")
    by_x = sorted((x, y) for _, x, y in added)
    xs = [x for x, _ in by_x]

    def nearest(point):
        best = math.inf
        low = bisect.bisect_left(xs, point[0] - 50 * units)
        high = bisect.bisect_right(xs, point[0] + 50 * units)
        for x, y in by_x[low:high]:
            best = min(best, math.hypot(x - point[0], y - point[1]))
        return best / units

    new = [name for name in eco_nets if name not in start_nets]
    edited = []
    moved = []
    for name, net in eco_nets.items():
        if name not in start_nets:
            continue
        before = start_nets[name]
        if net["pins"] != before["pins"]:
            edited.append(name)
        elif segments(net["wires"]) != segments(before["wires"]):
            changed = segments(net["wires"]) ^ segments(before["wires"])
            distance = min((nearest(point) for point in points(changed)), default=math.inf)
            moved.append((name, distance))
    what = "rewired cells" if args.rewired else "new standard cells"
    near = "a rewired cell" if args.rewired else "a new cell"
    print(f"eco rerouted: {len(added)} {what}, {len(new)} new nets, {len(edited)} nets with changed pins, "
          f"{len(moved)} nets with the same pins and other wires")
    bins = [(2, "within 2 um"), (5, "2 to 5 um"), (10, "5 to 10 um"), (20, "10 to 20 um"), (math.inf, "over 20 um")]
    low = 0
    for high, label in bins:
        count = sum(1 for _, distance in moved if low <= distance < high)
        print(f"eco rerouted: same pins, other wires, changed wire {label} of {near}: {count}")
        low = high
    for name, distance in sorted(moved, key=lambda item: -item[1])[:5]:
        print(f"eco rerouted: farthest {name} {distance:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
