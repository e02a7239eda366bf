#!/usr/bin/env python3

import argparse
import os
import random
import re
import sys

import netlist
import stuck_fault

TREATMENTS = ("forced", "held")
STATUSES = {"detected", "chain", "redundant", "tied", "unused", "spare", "atpg_untestable", "blocked", "aborted",
            "undetected"}
FAIL_LINE = re.compile(r"PATTERNS FAIL (parallel|serial): (\d+) mismatches")
PASS_LINE = re.compile(r"PATTERNS PASS (parallel|serial): (\d+) patterns")
MISMATCH = re.compile(r"^ERROR pattern (\d+) ")


class FaultFileError(Exception):
    pass


def read_faults(path):
    """Faults of the generator's per-fault file, each with its class and first pattern in each treatment."""
    if not os.path.isfile(path):
        raise FaultFileError(f"no per-fault file at {path}")
    layout = None
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) > 3 and words[1:4] == ["instance", "pin", "stuck"]:
                    layout = words[4:4 + 2 * len(TREATMENTS)]
                    wanted = [f"{name}_{field}" for name in TREATMENTS for field in ("class", "first")]
                    if layout != wanted or words[4 + len(wanted)] != "unit,":
                        raise FaultFileError(f"{path}:{number}: columns {' '.join(words[1:])} are not instance, pin, "
                                             f"stuck, {', '.join(wanted)} and unit")
                continue
            if words[0].startswith("#"):
                continue
            if layout is None:
                raise FaultFileError(f"{path}:{number}: a fault line comes before the column line")
            if len(words) < 3 + len(layout) + 1 or words[2] not in ("0", "1"):
                raise FaultFileError(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
            fault = {"instance": words[0], "pin": words[1], "value": words[2],
                     "unit": " ".join(words[3 + len(layout):]), "first": {}}
            for position, name in enumerate(TREATMENTS):
                status, first = words[3 + 2 * position], words[4 + 2 * position]
                if status not in STATUSES or not (first == "-" or first == "chain" or first.isdigit()):
                    raise FaultFileError(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
                if status == "detected":
                    if not first.isdigit():
                        raise FaultFileError(f"{path}:{number}: detected in {name} with no pattern")
                    fault["first"][name] = int(first)
            faults.append(fault)
    if layout is None:
        raise FaultFileError(f"{path}: no column line")
    if not faults:
        raise FaultFileError(f"{path}: no fault")
    return faults


def serial_indices(path):
    indices = set()
    with open(path) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if words and words[0].isdigit():
                indices.add(int(words[0]))
    if not indices:
        raise FaultFileError(f"{path} holds no pattern")
    return indices


def draw(arguments):
    faults = read_faults(arguments.faults)
    detected = [fault for fault in faults if fault["first"]]
    by_unit = {}
    for fault in detected:
        by_unit.setdefault(fault["unit"], []).append(fault)
    if len(detected) < arguments.count:
        raise FaultFileError(f"{len(detected)} faults detected by a capture pattern, {arguments.count} to draw")

    # one fault from each unit in turn, the units in a seeded order
    generator = random.Random(arguments.seed)
    units = sorted(by_unit)
    generator.shuffle(units)
    pools = {unit: sorted(by_unit[unit], key=lambda item: (item["instance"], item["pin"], item["value"])) for unit in units}
    chosen = []
    while len(chosen) < arguments.count:
        for unit in units:
            if pools[unit] and len(chosen) < arguments.count:
                chosen.append(pools[unit].pop(generator.randrange(len(pools[unit]))))

    sample = serial_indices(arguments.serial_data)
    serial = [fault for fault in chosen if fault["first"].get("forced") in sample]
    if not serial:
        candidates = [fault for unit in units for fault in pools[unit] if fault["first"].get("forced") in sample]
        if not candidates:
            raise FaultFileError("no detected fault has its first forced pattern in the serial sample")
        serial = [candidates[generator.randrange(len(candidates))]]
        chosen.append(serial[0])
    serial[0]["serial"] = True

    cells = netlist.flavour_cells(netlist.kit_cells(arguments.flow_home))
    cells.update(stuck_fault.macro_pins(arguments.macro_model))
    with open(arguments.netlist) as handle:
        text = handle.read()
    top = netlist.top_module(netlist.parse(text), arguments.top)
    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    for number, fault in enumerate(chosen, 1):
        name = f"fault{number:02d}"
        copy, summary = stuck_fault.inject(text, cells, top, fault["instance"], fault["pin"], fault["value"])
        with open(os.path.join(arguments.out, f"{name}.v"), "w") as handle:
            handle.write(f"// generated by scripts/pattern_faults.py from {arguments.netlist}: {summary}\n")
            handle.write(copy)
        for treatment, first in sorted(fault["first"].items()):
            lines.append(f"{name} parallel {treatment} {first} {fault['instance']} {fault['pin']} {fault['value']} {fault['unit']}")
        if fault.get("serial"):
            lines.append(f"{name} serial forced {fault['first']['forced']} {fault['instance']} {fault['pin']} {fault['value']} {fault['unit']}")
        print(f"pattern faults: {name} {summary}, unit {fault['unit']}, first detected by "
              + ", ".join(f"{treatment} pattern {first}" for treatment, first in sorted(fault["first"].items()))
              + (", also checked serially" if fault.get("serial") else ""))
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pattern faults: {len(chosen)} faults from {len({fault['unit'] for fault in chosen})} units, "
          f"{len(detected)} of {len(faults)} faults of the file detected by a capture pattern, seed {arguments.seed}")
    return 0


def judge(arguments):
    """Every run of a faulty copy must end in a failed check; a pass or a run without its verdict fails."""
    runs = os.path.join(arguments.out, "runs.txt")
    if not os.path.isfile(runs):
        raise FaultFileError(f"no {runs}")
    failures = 0
    counts = {"parallel": [0, 0], "serial": [0, 0]}
    with open(runs) as handle:
        entries = [line.split(maxsplit=7) for line in handle if line.strip()]
    for name, mode, treatment, first, instance, pin, value, unit in entries:
        log = os.path.join(arguments.out, f"{name}_{mode}_{treatment}.log")
        text = open(log).read() if os.path.isfile(log) else ""
        failed = FAIL_LINE.search(text)
        passed = PASS_LINE.search(text)
        first_seen = None
        for line in text.splitlines():
            match = MISMATCH.match(line)
            if match:
                first_seen = int(match.group(1))
                break
        counts[mode][1] += 1
        label = f"{name} {instance} {pin} stuck-at-{value} ({unit.strip()}), {mode} {treatment}"
        where = f"pattern {first}" if mode == "parallel" else "the serial sample"
        if failed and first_seen is not None:
            counts[mode][0] += 1
            detail = "" if mode == "parallel" else f", the first in pattern {first_seen}"
            print(f"fault detected: {label}: {failed.group(2)} mismatches on {where}{detail}")
        elif passed:
            failures += 1
            print(f"fault MISSED: {label}: the check passed on {where}, and the generator's first detecting pattern is {first}")
        else:
            failures += 1
            print(f"fault NOT RUN: {label}: {log} has no verdict")
    copies = len({entry[0] for entry in entries})
    print(f"pattern faults: {copies} faulty copies, " + ", ".join(
        f"{detected} of {total} {mode} runs failed as they must" for mode, (detected, total) in counts.items()))
    if counts["serial"][1] == 0:
        failures += 1
        print("pattern faults: no faulty copy was run through the serial check")
    print(f"PATTERN FAULTS {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["draw", "judge"])
    parser.add_argument("--faults", help="the generator's per-fault file")
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--serial-data", help="the serial testbench's pattern data, for its sample")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "draw":
            return draw(arguments)
        return judge(arguments)
    except (FaultFileError, stuck_fault.FaultError, netlist.NetlistError, OSError) as error:
        print(f"pattern faults: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
