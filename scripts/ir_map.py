#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import sys
import tomllib

import numpy as np

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt

import unit_image

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUMP = re.compile(r"^#\s*(\S+) bump at \(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*$")


class MapError(Exception):
    pass


def read_voltages(path, rail):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != COLUMNS:
            raise MapError(f"{path}:1: header is {header}, expected {','.join(COLUMNS)}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(COLUMNS):
                raise MapError(f"{path}:{line}: {len(row)} fields, expected {len(COLUMNS)}")
            instance, terminal, _, x, y, volts = (field.strip() for field in row)
            if terminal != rail:
                raise MapError(f"{path}:{line}: terminal {terminal} is not on rail {rail}")
            try:
                values = (float(x), float(y), float(volts))
            except ValueError:
                raise MapError(f"{path}:{line}: unreadable number in {row}")
            if not all(math.isfinite(value) for value in values):
                raise MapError(f"{path}:{line}: value is not finite in {row}")
            points.append((instance, *values))
    if not points:
        raise MapError(f"{path}: no voltage rows")
    return points


def rail_use(path, rail):
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = re.match(rf"\s*- {re.escape(rail)}\s.*\+ USE (POWER|GROUND)", line)
                if match:
                    return match.group(1)
    raise MapError(f"{path}: no special net {rail} with USE POWER or USE GROUND")


def read_bumps(path, rail):
    bumps = []
    with open(path) as handle:
        text = handle.read()
    for number, line in enumerate(text.splitlines(), 1):
        if "bump at" not in line:
            continue
        match = BUMP.match(line)
        if not match:
            raise MapError(f"{path}:{number}: unreadable bump line: {line}")
        if match.group(1) == rail:
            bumps.append((float(match.group(2)), float(match.group(3))))
    try:
        sources = tomllib.loads(text).get("power", {}).get("sources", {}).get(rail, [])
    except tomllib.TOMLDecodeError as error:
        raise MapError(f"{path}: {error}")
    points = [(float(x), float(y)) for _, x, y in sources]
    if not bumps and not points:
        raise MapError(f"{path}: no bump and no source of {rail}")
    return bumps, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="voltage map of one rail (.csv) from the static IR analysis")
    parser.add_argument("def_file", help="layout that the analysis read (.def)")
    parser.add_argument("bumps", help="bump and source list (.toml)")
    parser.add_argument("rail", help="supply net, such as VDD or VSS")
    parser.add_argument("image", help="output picture (.png)")
    parser.add_argument("--supply", type=float, default=0.63, help="nominal supply in volts")
    parser.add_argument("--bin", type=float, default=1.0, help="map resolution in um")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    arguments = parser.parse_args()

    try:
        points = read_voltages(arguments.voltages, arguments.rail)
        use = rail_use(arguments.def_file, arguments.rail)
        bumps, sources = read_bumps(arguments.bumps, arguments.rail)
        sizes, _ = unit_image.lef_sizes([os.path.join(arguments.platform, "lef", name) for name in unit_image.LEF_FILES])
        die, _, components, _, _ = unit_image.read_def(arguments.def_file, False)
    except (OSError, MapError, unit_image.LayoutError) as error:
        return f"ir_map: {error}"

    names = [point[0] for point in points]
    x = np.array([point[1] for point in points])
    y = np.array([point[2] for point in points])
    volts = np.array([point[3] for point in points])
    drop = (arguments.supply - volts if use == "POWER" else volts) * 1000.0
    outside = (x < die[0]) | (x > die[2]) | (y < die[1]) | (y > die[3])
    if outside.any():
        first = int(np.argmax(outside))
        return f"ir_map: {int(outside.sum())} points lie off the die, first {names[first]} at ({x[first]:.2f}, {y[first]:.2f})"

    worst = int(np.argmax(drop))
    percent = 100.0 / (arguments.supply * 1000.0)
    print(f"{arguments.rail} ({use.lower()}): {len(points)} points from {arguments.voltages}")
    print(f"mean drop {drop.mean():.2f} mV ({drop.mean() * percent:.2f}%)")
    print(f"worst drop {drop[worst]:.2f} mV ({drop[worst] * percent:.2f}% of {arguments.supply} V) "
          f"at ({x[worst]:.2f}, {y[worst]:.2f}) um, {names[worst].replace(chr(92), '')}")

    # worst drop per bin
    columns = int(math.ceil((die[2] - die[0]) / arguments.bin))
    rows = int(math.ceil((die[3] - die[1]) / arguments.bin))
    grid = np.full((rows, columns), -np.inf)
    column = np.clip(((x - die[0]) / arguments.bin).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) / arguments.bin).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), drop)
    grid[np.isneginf(grid)] = np.nan

    span_x = die[2] - die[0]
    span_y = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(12, 12 * 0.8 * span_y / span_x + 1.2), dpi=100)
    figure.subplots_adjust(left=0.05, right=0.9, top=0.94, bottom=0.14)
    colour_map = plt.get_cmap("turbo").copy()
    colour_map.set_bad("white")
    image = axes.imshow(grid, origin="lower", extent=(die[0], die[0] + columns * arguments.bin, die[1], die[1] + rows * arguments.bin),
                        cmap=colour_map, vmin=min(0.0, float(np.nanmin(grid))), vmax=float(drop[worst]), interpolation="nearest")

    for name, master, left, bottom, orient in components:
        if master.startswith("fakeram") and master in sizes:
            left, bottom, width, height = unit_image.box((left, bottom), sizes[master], orient)
            axes.add_patch(patches.Rectangle((left, bottom), width, height, fill=False, edgecolor="black", linewidth=0.8))
    axes.add_patch(patches.Rectangle((die[0], die[1]), span_x, span_y, fill=False, edgecolor="black", linewidth=1.2))

    if sources:
        axes.scatter([point[0] for point in sources], [point[1] for point in sources], s=4, c="white", edgecolors="black",
                     linewidths=0.4, label=f"{arguments.rail} sources ({len(sources)})", zorder=3)
    if bumps:
        axes.scatter([point[0] for point in bumps], [point[1] for point in bumps], s=140, marker="o", facecolors="none",
                     edgecolors="black", linewidths=1.5, label=f"{arguments.rail} bumps ({len(bumps)})", zorder=4)
    axes.scatter([x[worst]], [y[worst]], s=90, marker="x", c="magenta", linewidths=2,
                 label=f"worst {drop[worst]:.1f} mV at ({x[worst]:.1f}, {y[worst]:.1f})", zorder=5)
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.07), ncol=3, fontsize=8, frameon=False)

    bar = figure.colorbar(image, ax=axes, fraction=0.03, pad=0.02,
                          format=lambda value, _: f"{value:.0f} mV, {value * percent:.2f}%")
    bar.set_label(f"drop (mV, % of {arguments.supply} V)", fontsize=8)
    bar.ax.tick_params(labelsize=7)

    axes.set_xlim(die[0] - 1, die[2] + 1)
    axes.set_ylim(die[1] - 1, die[3] + 1)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    axes.set_title(f"{arguments.rail} static drop, worst per {arguments.bin:g} um bin, {arguments.voltages}", fontsize=9)
    figure.savefig(arguments.image, dpi=100)
    print(f"ir_map: {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
