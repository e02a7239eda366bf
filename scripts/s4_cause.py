#!/usr/bin/env python3
"""Why S4 endpoints lose setup slack in the ECO database: the worst path to each losing endpoint, timed on
layout-7 and on the ECO database (scripts/s4_paths.tcl), compared point by point, and each net that carries a
share of the loss set beside the new objects that lie next to its wires in the ECO database's DEF.

  s4_cause.py pins BEFORE AFTER OUT
      the endpoints that lose slack, from the sign-off tables as make eco-s4 writes them (pin, 0, slack in ps)
  s4_cause.py cause BEFORE_REPORT AFTER_REPORT START_DEF ECO_DEF LEF...
      the comparison, one line a losing endpoint and a summary by kind of neighbour

A neighbour is a new cell within 1 um of the net's M1 or M2 wires, or a wire that the ECO added within 0.2 um of
the net's wires on the same or the next layer. New cells and nets whose names start with spare_, or nets that a
spare group's tie cell drives, are spares; other new cells and nets, and nets of layout-7 whose pins the ECO
changed, are the patch and its repair; nets of layout-7 with the same pins and other wires are rerouted.
"""
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_rerouted  # noqa: E402

CELL_RANGE = 1.0
WIRE_RANGE = 0.2
STEP_SHARE = 0.002

# the lines that a full_clock_expanded setup report holds; any other line stops the script
POINT = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v]) (\S+) \((\S+)\)$")
INPUT = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v]) (\S+) \((\S+)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
STEP = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                  r"clock uncertainty|clock reconvergence pessimism|library setup time)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)|^\s+\(.*clocked by .*\)$|"
                    r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$|^-+$|^$|^\[WARNING STA-1010\] ")

WIRE = re.compile(r"^(?:\+ ROUTED|NEW) (M\d+)(?: \d+)?(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                  r"(?: \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \))?(?: VIA\w+| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \))? ?;?$")


def read_report(path):
    """Paths in file order: endpoint, startpoint, slack, points (kind, name, cap, slew, delay, time) and the net
    that each output drives."""
    paths = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                if header.group(1) == "Startpoint":
                    current = {"start": header.group(2), "points": [], "nets": {}}
                    paths.append(current)
                elif header.group(1) == "Endpoint":
                    current["end"] = header.group(2)
                continue
            if current is None:
                raise SystemExit(f"{path}:{number}: a path line before any Startpoint")
            match = POINT.match(line)
            if match:
                cap, slew, delay, time = (float(value) for value in match.groups()[:4])
                current["points"].append(("out", match.group(6), cap, slew, delay, time))
                continue
            match = INPUT.match(line)
            if match:
                slew, delay, time = (float(value) for value in match.groups()[:3])
                current["points"].append(("in", match.group(5), None, slew, delay, time))
                continue
            match = NET.match(line)
            if match:
                if not current["points"] or current["points"][-1][0] != "out":
                    raise SystemExit(f"{path}:{number}: a net that follows no driver")
                current["nets"][len(current["points"]) - 1] = match.group(1)
                continue
            match = STEP.match(line)
            if match:
                current["points"].append(("step", match.group(3), None, None, float(match.group(1)),
                                          float(match.group(2))))
                continue
            match = TOTAL.match(line)
            if match:
                if match.group(2) == "data arrival time":
                    current.setdefault("arrival", len(current["points"]))
                if match.group(2).startswith("slack"):
                    current["slack"] = float(match.group(1)) * 1000.0
                continue
            raise SystemExit(f"{path}:{number}: an unparsed line: {line}")
    for path_item in paths:
        if "end" not in path_item or "slack" not in path_item or "arrival" not in path_item:
            raise SystemExit(f"{path}: the path from {path_item['start']} has no endpoint or no slack")
    if not paths:
        raise SystemExit(f"{path}: no path")
    return paths


def wire_segments(wires, net):
    """(layer, x0, y0, x1, y1) of each wire and via of a net, from its DEF routing statements."""
    found = []
    for text in wires:
        for part in re.split(r"(?=\bNEW\b)", text):
            part = " ".join(part.split())
            if not part:
                continue
            match = WIRE.match(part)
            if not match:
                raise SystemExit(f"s4 cause: an unparsed wire of {net}: {part}")
            layer, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 in (None, "*") else int(x1)
            y1 = y0 if y1 in (None, "*") else int(y1)
            found.append((int(layer[1:]), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return found


def gap(first, second):
    """Distance between two boxes (x0, y0, x1, y1) in database units."""
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy)


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise SystemExit("s4 cause: no cell size in the LEF files")
    return sizes


def pins(before_file, after_file, out_file):
    def load(path):
        slacks = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"{path}:{number}: not 'pin 0 slack'")
                slacks[fields[0]] = float(fields[2])
        if not slacks:
            raise SystemExit(f"{path}: no endpoint")
        return slacks
    before = load(before_file)
    after = load(after_file)
    if set(before) != set(after):
        raise SystemExit("s4 cause: the two tables name other endpoints")
    losing = sorted(pin for pin in before if after[pin] < before[pin])
    with open(out_file, "w") as out:
        out.write("".join(pin + "\n" for pin in losing))
    print(f"s4 cause: {len(losing)} of {len(before)} endpoints lose setup slack")
    return 0


def cause(before_report, after_report, start_def, eco_def, lefs):
    before_paths = read_report(before_report)
    after_paths = read_report(after_report)
    if [path["end"] for path in before_paths] != [path["end"] for path in after_paths]:
        raise SystemExit("s4 cause: the two reports hold other endpoints")
    sizes = cell_sizes(lefs)
    start_components, start_nets, units = eco_rerouted.read(start_def)
    eco_components, eco_nets, _ = eco_rerouted.read(eco_def)
    start_nets = {name.replace("\\", ""): net for name, net in start_nets.items()}
    eco_nets = {name.replace("\\", ""): net for name, net in eco_nets.items()}

    # the new objects of the ECO database
    spare_ties = {name for name, net in eco_nets.items()
                  if any(instance.startswith("spare_") and instance.endswith("_tielo") for instance, _ in net["pins"])}
    new_cells = []
    for name, (master, x, y) in eco_components.items():
        if name in start_components or master.startswith(eco_rerouted.PHYSICAL):
            continue
        if master not in sizes:
            raise SystemExit(f"s4 cause: no size for {master}")
        width, height = sizes[master]
        kind = "spare" if name.startswith("spare_") else "patch"
        new_cells.append((kind, name, (x, y, x + round(width * units), y + round(height * units))))
    added = []
    for name, net in eco_nets.items():
        now = set(wire_segments(net["wires"], name))
        if name not in start_nets:
            kind = "spare" if name.startswith("spare_") or name in spare_ties else "patch"
        else:
            kind = "patch" if net["pins"] != start_nets[name]["pins"] else "rerouted"
            now -= set(wire_segments(start_nets[name]["wires"], name))
        added.extend((kind, name, segment) for segment in now)

    def neighbours(net):
        if net not in eco_nets:
            raise SystemExit(f"s4 cause: no net {net} in {eco_def}")
        own = wire_segments(eco_nets[net]["wires"], net)
        found = {}
        for kind, name, box in new_cells:
            near = min((gap(segment[1:], box) for segment in own if segment[0] <= 2), default=math.inf) / units
            if near < CELL_RANGE:
                found[(kind, name)] = min(near, found.get((kind, name), math.inf))
        for kind, name, segment in added:
            if name == net:
                continue
            near = min((gap(mine[1:], segment[1:]) for mine in own if abs(mine[0] - segment[0]) <= 1),
                       default=math.inf) / units
            if near < WIRE_RANGE:
                found[(kind, name)] = min(near, found.get((kind, name), math.inf))
        return sorted(found.items(), key=lambda item: item[1])

    # each point's share of the loss: a later launch or a slower data path counts against the slack, a later
    # capture clock for it; a point's change is laid to the net that its driver drives, and the setup time's to
    # the net at the D pin, whose slew sets it
    largest = collections.defaultdict(list)
    for before, after in zip(before_paths, after_paths):
        loss = before["slack"] - after["slack"]
        if [point[:2] for point in before["points"]] != [point[:2] for point in after["points"]]:
            print(f"s4 cause: {before['end']} loses {loss:.3f} ps on another path "
                  f"({before['start']} before, {after['start']} after)")
            largest["another path"].append(loss)
            continue
        share = collections.defaultdict(float)
        net = None
        data_net = None
        for index, (old, new) in enumerate(zip(before["points"], after["points"])):
            if index == before["arrival"]:
                data_net = net
            if index in before["nets"]:
                net = before["nets"][index]
            elif old[0] == "out":
                net = None
            owner = data_net if old[1] == "library setup time" else None if old[0] == "step" else net
            if owner is None:
                continue
            sign = -1.0 if index < before["arrival"] else 1.0
            share[owner] += sign * (new[4] - old[4]) * 1000.0
        rest = -loss - sum(share.values())
        parts = sorted((value, net) for net, value in share.items() if value <= -STEP_SHARE)
        if not parts:
            print(f"s4 cause: {before['end']} loses {loss:.3f} ps, no net's share reaches {STEP_SHARE} ps")
            largest["no net"].append(loss)
            continue
        texts = []
        for value, net in parts:
            near = neighbours(net)
            kinds = "+".join(sorted({kind for (kind, _), _ in near})) or "none"
            names = ", ".join(f"{name} {distance:.2f} um" for (_, name), distance in near[:2])
            texts.append(f"{net} {value:+.3f} ps beside {kinds}" + (f" ({names})" if names else ""))
            if (value, net) == parts[0]:
                largest[kinds].append(loss)
        print(f"s4 cause: {before['end']} loses {loss:.3f} ps ({before['slack']:.3f} to {after['slack']:.3f} ps): "
              + "; ".join(texts) + f"; elsewhere {rest:+.3f} ps")
    for kind, losses in sorted(largest.items()):
        print(f"s4 cause: largest share beside {kind}: {len(losses)} endpoints, losing up to {max(losses):.3f} ps")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "pins":
        return pins(*sys.argv[2:])
    if len(sys.argv) >= 7 and sys.argv[1] == "cause":
        return cause(*sys.argv[2:6], sys.argv[6:])
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
