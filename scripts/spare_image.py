#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
SPARE = re.compile(r"^spare_g(\d+)_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    die = None
    scale = 1000.0
    cells = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS"):
                scale = float(UNITS.match(line).group(1))
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in DIE.match(line).groups()]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    if die is None or not cells:
        raise SystemExit(f"{path}: no die area or no placed components")
    return [value / scale for value in die], cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--csv", help="writes each group's centre and cell count")
    parser.add_argument("--patch", nargs="*", default=["eco_*", "u_apb.ctrl_word[7]*", "u_apb.ctrl_copy[7]*",
                                                        "u_control.ctrl_copy[7]*", "u_control.store_disable*"])
    parser.add_argument("--used", help="list of spare cells in use, one name first on each line, drawn apart and "
                                       "counted out of each group's free cells")
    args = parser.parse_args()
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip()}
        if not used:
            raise SystemExit(f"{args.used}: no spare cell in use")

    die, cells = read_def(args.def_file)
    groups = collections.defaultdict(list)
    masters = collections.Counter()
    logic = []
    macros = []
    patch = []
    patterns = [re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$") for text in args.patch]
    in_use = []
    free = collections.Counter()
    for name, master, x, y in cells:
        spare = SPARE.match(name)
        if spare:
            groups[int(spare.group(1))].append((x, y))
            masters[master] += 1
            if name in used:
                in_use.append((x, y))
            else:
                free[int(spare.group(1))] += 1
        elif master.startswith("fakeram"):
            macros.append((x, y, master))
        elif any(pattern.match(name) for pattern in patterns):
            patch.append((x, y))
        elif not PHYSICAL.match(master):
            logic.append((x, y))
    if not groups:
        raise SystemExit(f"{args.def_file}: no spare cells")
    if len(in_use) != len(used):
        raise SystemExit(f"{args.def_file}: {len(in_use)} of the {len(used)} spare cells in use are placed")

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(9.0, 9.0 * height / width + 0.6), dpi=110)
    axes.add_patch(patches.Rectangle((die[0], die[1]), width, height, fill=False, linewidth=1.0, color="black"))
    for x, y, master in macros:
        size = (8.93, 42.0) if master.endswith("34") else (8.36, 42.0)
        axes.add_patch(patches.Rectangle((x, y), *size, color="#c8c8c8", linewidth=0))
    axes.scatter([x for x, _ in logic], [y for _, y in logic], s=0.05, color="#9bb7d4", linewidths=0)
    for group, places in sorted(groups.items()):
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        axes.scatter(xs, ys, s=3, color="#1f5f1f", linewidths=0)
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        axes.add_patch(patches.Circle(centre, 20.0, fill=False, linewidth=0.3, color="#6a9a6a"))
        axes.annotate(str(group), centre, fontsize=5, ha="center", va="bottom", color="#1f5f1f")
    axes.scatter([x for x, _ in patch], [y for _, y in patch], s=10, color="#c02020", marker="x", linewidths=0.8)
    axes.scatter([x for x, _ in in_use], [y for _, y in in_use], s=10, color="#d07000", marker="o", linewidths=0)
    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("um")
    title = f"{len(groups)} spare groups (green, 20 um circles), ECO patch cells (red), macros (grey)"
    if used:
        title = f"{len(groups)} spare groups (green, 20 um circles), {len(in_use)} spare cells in use (orange), macros (grey)"
    axes.set_title(title, fontsize=9)
    figure.tight_layout()
    figure.savefig(args.png)

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write(f"# generated by scripts/spare_image.py from {args.def_file}; not edited by hand\n")
            handle.write("group,centre_x_um,centre_y_um,cells" + (",free" if used else "") + "\n")
            for group, places in sorted(groups.items()):
                xs = [x for x, _ in places]
                ys = [y for _, y in places]
                row = f"spare_g{group:02d},{sum(xs) / len(xs):.2f},{sum(ys) / len(ys):.2f},{len(places)}"
                handle.write(row + (f",{free[group]}" if used else "") + "\n")

    print(f"spares: {len(groups)} groups, {sum(masters.values())} cells")
    for master, count in sorted(masters.items()):
        print(f"spares: {count} {master}")
    print(f"patch: {len(patch)} cells")
    if used:
        print(f"spares: {len(in_use)} in use, {sum(free.values())} free, {sum(1 for group in groups if free[group] == len(groups[group]))} groups whole")


if __name__ == "__main__":
    sys.exit(main())
