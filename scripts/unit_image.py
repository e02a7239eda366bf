#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

import numpy as np


# instance prefix from the RTL hierarchy, first match wins
PREFIXES = [
    ("u_predict.u_window", "window"),
    ("u_predict.u_alloc_pointer", "window"),
    ("u_predict.u_crossbar", "crossbar"),
    ("u_predict.u_aligner", "aligner"),
    ("u_check", "lookup check"),
    ("u_capture", "rename and decode"),
    ("u_decode", "rename and decode"),
    ("u_retry", "rename and decode"),
    ("u_tables", "tables and arbitration"),
    ("u_arbiter", "tables and arbitration"),
    ("u_train", "training"),
    ("u_verify", "verify lanes"),
    ("u_apb", "APB and control"),
    ("u_control", "APB and control"),
    ("u_counters", "APB and control"),
    ("u_core_reset_sync", "APB and control"),
    ("u_apb_reset_sync", "APB and control"),
    ("u_mbist", "MBIST"),
]

UNITS = {
    "rename and decode": "#1f77b4",
    "tables and arbitration": "#8c564b",
    "lookup check": "#bcbd22",
    "aligner": "#ff7f0e",
    "window": "#2ca02c",
    "crossbar": "#17becf",
    "training": "#9467bd",
    "verify lanes": "#d62728",
    "APB and control": "#e377c2",
    "MBIST": "#000080",
}

NEUTRAL = {
    "clock tree": "#505050",
    "repair buffers": "#9a9a9a",
    "no unit": "#c8c8c8",
    "fill and taps": "#ececec",
}

CLOCK = re.compile(r"^(clkbuf|clkload|cts)_")
REPAIR = re.compile(r"^(hold|rebuffer|input|output|load_slew|split|wire|max_cap|max_length)\d+$|^\w+_in\d+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# pins and nets that span units and would drag the trace across the block
SHARED_PINS = {"CLK", "SE", "SI", "GCLK", "ENA", "SEN"}
MOST_PINS = 40

LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_256x34.lef",
    "fakeram7_256x32.lef",
]


class LayoutError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
        match = re.search(r"^SITE \S+.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
        if match and site is None:
            site = (float(match.group(1)), float(match.group(2)))
    return sizes, site


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise LayoutError(f"no {name} section")
    return text[start:end]


def read_def(path, with_nets):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    components = []
    pattern = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    body = section(text, "COMPONENTS")
    for match in pattern.finditer(body):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    declared = int(re.match(r"\s*COMPONENTS (\d+)", body).group(1))
    unplaced = declared - len(components)

    nets = []
    if with_nets:
        body = section(text, "NETS")
        for match in re.finditer(r"^\s*- \S+((?:\s+\( \S+ \S+ \))*)", body, re.M):
            pins = re.findall(r"\( (\S+) (\S+) \)", match.group(1))
            nets.append([(instance, pin) for instance, pin in pins if instance != "PIN"])
    return die, rows, components, unplaced, nets


def classify(name, master):
    if PHYSICAL.match(master):
        return "fill and taps", False
    for prefix, unit in PREFIXES:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "\\["):
            return unit, True
    if name.startswith("u_"):
        raise LayoutError(f"{name} has a prefix that the unit table does not list")
    if CLOCK.match(name):
        return "clock tree", False
    if REPAIR.match(name):
        return "repair buffers", False
    return "no unit", False


def trace(cells, nets):
    # a cell without a unit in its name takes the unit that most of its signal neighbours carry;
    # repair buffers carry a unit for the trace but keep their own class in the picture
    index = {cell["name"]: number for number, cell in enumerate(cells)}
    label = [cell["unit"] if cell["named"] else None for cell in cells]
    open_cells = {number for number, cell in enumerate(cells) if cell["class"] in ("no unit", "repair buffers")}
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [index[instance] for instance, pin in net if pin not in SHARED_PINS and instance in index]
        if len(members) < 2 or len(members) > MOST_PINS:
            continue
        for member in members:
            if member in open_cells or label[member] is not None:
                neighbours[member].append(members)

    rounds = 0
    while open_cells:
        rounds += 1
        found = {}
        for member in open_cells:
            votes = collections.Counter()
            for members in neighbours[member]:
                for other in members:
                    if other != member and label[other] is not None:
                        votes[label[other]] += 1
            if votes:
                found[member] = votes.most_common(1)[0][0]
        if not found:
            break
        for member, unit in found.items():
            label[member] = unit
        open_cells -= found.keys()
    unreached = collections.Counter(cells[member]["class"] for member in open_cells)
    return label, rounds, unreached


def light(colour):
    red, green, blue = colors.to_rgb(colour)
    return (0.55 + 0.45 * red, 0.55 + 0.45 * green, 0.55 + 0.45 * blue)


def box(rectangle, footprint, orient):
    x, y = rectangle
    width, height = footprint
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def geometry(entries):
    if not entries:
        return None
    centres = np.array([(x + width / 2, y + height / 2) for x, y, width, height in entries])
    low = [min(x for x, _, _, _ in entries), min(y for _, y, _, _ in entries)]
    high = [max(x + width for x, _, width, _ in entries), max(y + height for _, y, _, height in entries)]
    inner_low = np.percentile(centres, 5, axis=0)
    inner_high = np.percentile(centres, 95, axis=0)
    return low, high, centres.mean(axis=0), inner_low, inner_high


def table(title, groups, areas):
    print(title)
    print(f"{'unit':<24}{'cells':>8}{'area um2':>11}  {'bounding box um':<29}{'centroid um':<16}{'5-95% of centres um':<29}")
    for unit in list(UNITS) + list(NEUTRAL):
        entries = groups.get(unit, [])
        shape = geometry(entries)
        if shape is None:
            print(f"{unit:<24}{0:>8}{0:>11.1f}")
            continue
        low, high, centre, inner_low, inner_high = shape
        print(f"{unit:<24}{len(entries):>8}{areas[unit]:>11.1f}  "
              f"{f'({low[0]:.1f}, {low[1]:.1f})-({high[0]:.1f}, {high[1]:.1f})':<29}"
              f"{f'({centre[0]:.1f}, {centre[1]:.1f})':<16}"
              f"{f'({inner_low[0]:.1f}, {inner_low[1]:.1f})-({inner_high[0]:.1f}, {inner_high[1]:.1f})':<29}")
    print()


def main():
    # the drawing library is loaded only to draw, so that the stuck-at generator, which takes the units from here,
    # runs without it
    global colors, patches, plt, PolyCollection
    import matplotlib

    matplotlib.use("Agg")
    import matplotlib.colors as colors
    import matplotlib.patches as patches
    import matplotlib.pyplot as plt
    from matplotlib.collections import PolyCollection

    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed layout (.def)")
    parser.add_argument("image", help="output picture (.png)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--no-trace", action="store_true", help="colour cells by name only")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()

    try:
        sizes, site = lef_sizes([os.path.join(arguments.platform, "lef", name) for name in LEF_FILES])
        die, rows, components, unplaced, nets = read_def(arguments.def_file, not arguments.no_trace)
    except (OSError, LayoutError, AttributeError) as error:
        return f"unit_image: {error}"
    if not components:
        return f"unit_image: no placed component in {arguments.def_file}"
    if site is None or not rows:
        return "unit_image: no site or no rows to outline the core"

    # classes
    cells = []
    macros = []
    missing = set()
    try:
        for name, master, x, y, orient in components:
            if master not in sizes:
                missing.add(master)
                continue
            rectangle = box((x, y), sizes[master], orient)
            if master.startswith("fakeram"):
                macros.append((name, rectangle))
                continue
            kind, named = classify(name, master)
            cells.append({"name": name, "class": kind, "unit": kind if named else None, "named": named, "box": rectangle})
    except LayoutError as error:
        return f"unit_image: {error}"
    if missing:
        return f"unit_image: no LEF size for {', '.join(sorted(missing))}"

    traced = [None] * len(cells)
    if not arguments.no_trace:
        traced, rounds, unreached = trace(cells, nets)
        print(f"trace: {rounds} rounds; left without a unit: {unreached['no unit']} unnamed cells, "
              f"{unreached['repair buffers']} repair buffers")

    # tables
    by_name = collections.defaultdict(list)
    by_trace = collections.defaultdict(list)
    name_area = collections.Counter()
    trace_area = collections.Counter()
    for cell, unit in zip(cells, traced):
        _, _, width, height = cell["box"]
        by_name[cell["class"]].append(cell["box"])
        name_area[cell["class"]] += width * height
        shown = unit if cell["class"] == "no unit" and unit is not None else cell["class"]
        by_trace[shown].append(cell["box"])
        trace_area[shown] += width * height
    layout_name = os.path.basename(arguments.def_file)
    print(f"{layout_name}: {len(cells)} standard cells, {len(macros)} macros "
          f"({sum(width * height for _, (_, _, width, height) in macros):.1f} um2), {unplaced} components unplaced")
    print(f"die ({die[0]:.2f}, {die[1]:.2f})-({die[2]:.2f}, {die[3]:.2f}) um")
    print()
    table("by instance name", by_name, name_area)
    if not arguments.no_trace:
        table("by instance name, unnamed logic traced over its nets", by_trace, trace_area)

    # picture
    figure_width = arguments.width / 100
    span_x = die[2] - die[0]
    span_y = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(figure_width, figure_width * 0.78 * span_y / span_x + 0.6), dpi=100)
    figure.subplots_adjust(left=0.04, right=0.78, top=0.95, bottom=0.06)

    polygons = collections.defaultdict(list)
    for cell, unit in zip(cells, traced):
        x, y, width, height = cell["box"]
        if cell["class"] == "no unit" and unit is not None:
            key = ("traced", unit)
        else:
            key = ("class", cell["class"])
        polygons[key].append([(x, y), (x + width, y), (x + width, y + height), (x, y + height)])

    def draw(key, colour):
        if polygons.get(key):
            axes.add_collection(PolyCollection(polygons[key], facecolors=colour, edgecolors="none", antialiased=False))

    draw(("class", "fill and taps"), NEUTRAL["fill and taps"])
    draw(("class", "no unit"), NEUTRAL["no unit"])
    for unit, colour in UNITS.items():
        draw(("traced", unit), light(colour))
    draw(("class", "repair buffers"), NEUTRAL["repair buffers"])
    for unit, colour in UNITS.items():
        draw(("class", unit), colour)
    draw(("class", "clock tree"), NEUTRAL["clock tree"])

    for name, (x, y, width, height) in macros:
        axes.add_patch(patches.Rectangle((x, y), width, height, fill=False, edgecolor="black", linewidth=0.8))

    core_low_x = min(x for x, _, _ in rows)
    core_low_y = min(y for _, y, _ in rows)
    core_high_x = max(x + length for x, _, length in rows)
    core_high_y = max(y for _, y, _ in rows) + site[1]
    axes.add_patch(patches.Rectangle((die[0], die[1]), span_x, span_y, fill=False, edgecolor="black", linewidth=1.2))
    axes.add_patch(patches.Rectangle((core_low_x, core_low_y), core_high_x - core_low_x, core_high_y - core_low_y,
                                     fill=False, edgecolor="black", linewidth=0.6, linestyle="--"))

    handles = [patches.Patch(facecolor=colour, label=f"{unit} ({len(by_name.get(unit, []))})") for unit, colour in UNITS.items()]
    if not arguments.no_trace:
        handles.append(patches.Patch(facecolor=light("#808080"), label="lighter: traced over nets"))
    handles += [patches.Patch(facecolor=NEUTRAL[kind], edgecolor="#808080", linewidth=0.5, label=f"{label} ({len(by_name.get(kind, []))})")
                for kind, label in (("no unit", "no unit in name"), ("repair buffers", "repair buffers"), ("clock tree", "clock tree"))]
    handles.append(patches.Patch(facecolor=NEUTRAL["fill and taps"], edgecolor="#808080", linewidth=0.5, label="fill and taps"))
    handles.append(patches.Patch(fill=False, edgecolor="black", label=f"macros ({len(macros)})"))
    handles.append(patches.Patch(fill=False, edgecolor="black", linestyle="--", label="core"))
    axes.legend(handles=handles, loc="upper left", bbox_to_anchor=(1.01, 1.0), fontsize=8, frameon=False,
                title="cells by unit (count by name)", title_fontsize=8)

    axes.set_xlim(die[0] - 1, die[2] + 1)
    axes.set_ylim(die[1] - 1, die[3] + 1)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    axes.set_title(f"Placed cells by unit, {layout_name}", fontsize=9)
    figure.savefig(arguments.image, dpi=100)
    print(f"unit_image: {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
