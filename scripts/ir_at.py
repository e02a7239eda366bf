#!/usr/bin/env python3
"""Print a rail's worst drop and the worst drop within 1.5 um of given places, from a voltage map of the
drop analysis (Instance,Terminal,Layer,X location,Y location,Voltage), as a percentage of the 0.63 V supply.

    scripts/ir_at.py build/signoff/fersmite_vp/ir/VDD.voltage.csv VDD 6.6,36.3 63.5,113.7
"""
import csv
import sys

SUPPLY = 0.63
REACH = 1.5


def main():
    path, rail, places = sys.argv[1], sys.argv[2], sys.argv[3:]
    nominal = SUPPLY if rail == "VDD" else 0.0
    points = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{path}: unexpected header {header}")
        for row in reader:
            try:
                points.append((float(row[3]), float(row[4]), abs(nominal - float(row[5])), row[0]))
            except (ValueError, IndexError):
                sys.exit(f"{path}: unparsed line {row}")
    if not points:
        sys.exit(f"{path}: no points")
    worst = max(points, key=lambda point: point[2])
    print(f"{rail} worst {100 * worst[2] / SUPPLY:.2f}% ({1000 * worst[2]:.2f} mV) at {worst[3]} ({worst[0]}, {worst[1]})")
    for place in places:
        x, y = (float(value) for value in place.split(","))
        near = [point for point in points if abs(point[0] - x) <= REACH and abs(point[1] - y) <= REACH]
        if not near:
            sys.exit(f"{path}: no point within {REACH} um of ({x}, {y})")
        top = max(near, key=lambda point: point[2])
        print(f"{rail} at ({x}, {y}): {100 * top[2] / SUPPLY:.2f}% ({1000 * top[2]:.2f} mV) at {top[3]}")


if __name__ == "__main__":
    main()
