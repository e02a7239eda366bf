#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib

import mbist_macros
import netlist

KINDS = {
    "stuck": ("word", "bit", "value"),
    "transition": ("word", "bit", "transition"),
    "inversion": ("word", "bit", "aggressor_word", "aggressor_bit", "transition"),
    "idempotent": ("word", "bit", "aggressor_word", "aggressor_bit", "transition", "value"),
    "state": ("word", "bit", "aggressor_word", "aggressor_bit", "state", "value"),
    "address-none": ("word",),
    "address-two": ("word", "other_word"),
    "address-shared": ("word", "other_word"),
    "data-in": ("bit", "value"),
    "data-out": ("bit", "value"),
    "address-pin": ("bit", "value"),
    "write-enable": ("value",),
    "chip-enable": ("value",),
}
OUTCOMES = ("detected", "not detected")
TABLE_ORDER = ("distance", "confidence")

STATUS = re.compile(r"^MBIST (\S{8}): done (\S), running (\S), fail bits (\S{5}), expected ([0-9a-f]{5})$")
FAIL_BIT = re.compile(r"^MBIST fail bit (\d+) (\S): (distance|confidence) bank (\d+)$")
FAULT = re.compile(r"^FAULT (\S+): (\S+) word (\d+) bit (\d+) ")
BIT_ERROR = re.compile(r"^ERROR [0-9.]+ ns: fail bits \S{5}, expected [0-9a-f]{5}$")


class ClassError(Exception):
    pass


def read_classes(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    reasons = data.get("reasons", {})
    classes = data.get("class", [])
    if not classes:
        raise ClassError(f"{path} lists no class")
    names = set()
    for entry in classes:
        name = entry.get("name")
        fault = entry.get("fault", {})
        if not name or name in names:
            raise ClassError(f"{path}: class name {name!r} missing or repeated")
        names.add(name)
        kind = fault.get("kind")
        if kind not in KINDS:
            raise ClassError(f"{path}: {name} has fault kind {kind!r}")
        extra = set(fault) - set(KINDS[kind]) - {"kind"}
        missing = set(KINDS[kind]) - set(fault)
        if extra or missing:
            raise ClassError(f"{path}: {name} ({kind}) lacks {sorted(missing)} or sets {sorted(extra)}")
        if entry.get("expect") not in OUTCOMES:
            raise ClassError(f"{path}: {name} expects {entry.get('expect')!r}, not one of {OUTCOMES}")
        if entry.get("reason") not in reasons:
            raise ClassError(f"{path}: {name} gives reason {entry.get('reason')!r}, which [reasons] does not hold")
    return classes, reasons


def plan(arguments):
    classes, reasons = read_classes(arguments.classes)
    found = mbist_macros.find_macros(netlist.top_module(netlist.read(arguments.netlist), arguments.top))
    os.makedirs(arguments.out, exist_ok=True)

    runs = []
    for index, entry in enumerate(classes):
        for table in TABLE_ORDER:
            count = mbist_macros.TABLES[table][1]
            bank = index % count
            instance, fail_bit, width = found[(table, bank)]
            fault = entry["fault"]
            for field in ("bit", "aggressor_bit"):
                if fault.get(field, 0) >= width:
                    raise ClassError(f"{entry['name']}: {field} {fault[field]} lies outside the {width}-bit word")
            name = f"{table}-{entry['name']}"
            expected = 1 << fail_bit if entry["expect"] == "detected" else 0
            lines = [f"+fault_macro={arguments.instance}.{instance}"]
            lines += [f"+fault_{field}={value}" for field, value in fault.items()]
            lines.append(f"+expect_fail={expected:05x}")
            with open(os.path.join(arguments.out, name + ".args"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            runs.append({"run": name, "class": entry["name"], "table": table, "bank": bank, "instance": instance,
                         "fail_bit": fail_bit, "kind": fault["kind"], "expect": entry["expect"],
                         "reason": reasons[entry["reason"]]})

    with open(os.path.join(arguments.out, "plan.json"), "w") as handle:
        json.dump({"classes": arguments.classes, "netlist": arguments.netlist, "runs": runs}, handle, indent=1)
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        handle.write("".join(run["run"] + "\n" for run in runs))
    print(f"mbist classes: {len(classes)} classes, {len(runs)} runs in {arguments.out}")
    return 0


def plain(path):
    return path.replace("\\", "").replace(" ", "")


def read_run(run, folder):
    """Returns (fail bits, problems) for one run; fail bits is None where the log cannot be judged."""
    log_path = os.path.join(folder, run["run"] + ".log")
    exit_path = os.path.join(folder, run["run"] + ".exit")
    problems = []
    if not os.path.isfile(log_path):
        return None, [f"no log {log_path}"]
    if not os.path.isfile(exit_path):
        return None, [f"no exit status {exit_path}"]
    with open(exit_path) as handle:
        text = handle.read().strip()
    if not text.isdigit():
        return None, [f"unparsed exit status '{text}' in {exit_path}"]
    exit_code = int(text)

    status = []
    faults = []
    listed = {}
    verdicts = []
    with open(log_path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FAULT "):
                match = FAULT.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                    continue
                faults.append(match.groups())
            elif line.startswith("MBIST fail bit"):
                match = FAIL_BIT.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                    continue
                listed[int(match.group(1))] = match.group(2)
            elif line.startswith("MBIST PASS"):
                verdicts.append("pass")
            elif line.startswith("MBIST "):
                match = STATUS.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                    continue
                status.append(match.groups())
            elif "MBIST FAIL:" in line:
                verdicts.append("fail")
            elif line.startswith("ERROR ") and not BIT_ERROR.match(line):
                problems.append(f"testbench error: {line}")
            elif "timed out" in line or "fatal" in line.lower():
                problems.append(f"run stopped: {line}")

    # the fault must sit in the planned macro, or a clean run would pass for an undetected class
    placed = [fault for fault in faults if plain(fault[0]).endswith(plain(run["instance"]))]
    if len(faults) != 1 or len(placed) != 1:
        problems.append(f"{len(faults)} faults placed, {len(placed)} in {run['instance']}, expected one there")
    elif placed[0][1] != run["kind"]:
        problems.append(f"fault kind {placed[0][1]} placed, expected {run['kind']}")
    if len(status) != 1:
        problems.append(f"{len(status)} MBIST status lines, expected one")
        return None, problems
    done, running, fail_bits = status[0][1], status[0][2], status[0][3]
    if done != "1" or running != "0":
        problems.append(f"MBIST done {done}, running {running} at the end of the run")
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} testbench verdicts, expected one")
    if exit_code not in (0, 1) or (verdicts == ["pass"]) != (exit_code == 0):
        problems.append(f"simulator exit {exit_code} with verdict {'/'.join(verdicts) or 'none'}")
    if not re.fullmatch(r"[0-9a-f]{5}", fail_bits):
        problems.append(f"fail bits {fail_bits} are not all known")
        return None, problems
    value = int(fail_bits, 16)
    seen = {bit for bit in range(20) if value >> bit & 1}
    if set(listed) != seen or any(state != "1" for state in listed.values()):
        problems.append(f"fail bits {fail_bits} disagree with the listed bits {sorted(listed)}")
    return value, problems


def table(arguments):
    with open(arguments.plan) as handle:
        data = json.load(handle)
    runs = data["runs"]
    if not runs:
        raise ClassError(f"{arguments.plan} plans no run")

    results = {}
    failures = []
    for run in runs:
        value, problems = read_run(run, arguments.logs)
        detected = others = None
        if value is not None:
            detected = bool(value >> run["fail_bit"] & 1)
            others = value & ~(1 << run["fail_bit"])
            if others:
                problems.append(f"fail bits {value:05x}: another macro's fail bit is set "
                                f"({', '.join(str(bit) for bit in range(20) if others >> bit & 1)})")
            outcome = "detected" if detected else "not detected"
            if not problems and outcome != run["expect"]:
                problems.append(f"{outcome}, expected {run['expect']}")
        results[run["run"]] = (value, detected, others, problems)
        failures.extend(f"{run['run']}: {problem}" for problem in problems)

    classes = []
    for run in runs:
        if run["class"] not in classes:
            classes.append(run["class"])
    tables = [table for table in TABLE_ORDER if any(run["table"] == table for run in runs)]
    by_key = {(run["class"], run["table"]): run for run in runs}

    width = max(len(name) for name in classes)
    column = "  {:>4}  {:>9}  {:>7}  {:>10}  {:<14}"
    lines = [f"MBIST by fault class on {data.get('netlist', '?')}, classes and expectations from {data.get('classes', '?')}\n",
             "fail bit i is distance bank i below 16 and confidence bank i - 16 above; own is the fail bit of the macro "
             "with the fault, other any other macro's; ! marks a run that failed the check\n\n"]
    lines.append(f"{'':<{width}}  {'':<12}" + "".join(f"  {table:<{len(column.format('', '', '', '', '')) - 2}}"
                                                      for table in tables).rstrip() + "\n")
    lines.append(f"{'class':<{width}}  {'expected':<12}"
                 + "".join(column.format("bank", "fail bits", "own", "other", "outcome") for _ in tables).rstrip() + "\n")
    counts = {"detected": 0, "not detected": 0}
    for name in classes:
        expect = next(run["expect"] for run in runs if run["class"] == name)
        cells = []
        for table in tables:
            run = by_key.get((name, table))
            if run is None:
                cells.append(column.format("-", "-", "-", "-", "not run !"))
                continue
            value, detected, others, problems = results[run["run"]]
            mark = " !" if problems else ""
            if value is None:
                cells.append(column.format(run["bank"], "-", "-", "-", "no result" + mark))
                continue
            outcome = "detected" if detected else "not detected"
            counts[outcome] += 1
            cells.append(column.format(run["bank"], f"{value:05x}", "set" if detected else "clear",
                                       "set" if others else "clear", outcome + mark))
        lines.append(f"{name:<{width}}  {expect:<12}" + "".join(cells).rstrip() + "\n")

    lines.append("\nclasses expected not to be detected, with the reason:\n")
    reasons = {}
    for run in runs:
        if run["expect"] == "not detected":
            reasons.setdefault(run["class"], run["reason"])
    for name, reason in reasons.items():
        lines.append(f"  {name}: {reason}\n")
    if not reasons:
        lines.append("  none\n")

    lines.append("\nfailures:\n")
    lines.extend(f"  {failure}\n" for failure in failures)
    if not failures:
        lines.append("  none\n")
    summary = (f"mbist classes: {len(classes)} classes, {len(runs)} runs, {counts['detected']} detected, "
               f"{counts['not detected']} not detected, {len(failures)} failures")
    lines.append("\n" + summary + "\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("".join(lines))
    for failure in failures[:40]:
        print(f"mbist classes: FAIL {failure}")
    print(f"{summary}, see {arguments.out}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    planner = commands.add_parser("plan", help="write the argument file of every run")
    planner.add_argument("--netlist", required=True)
    planner.add_argument("--top", required=True)
    planner.add_argument("--classes", required=True)
    planner.add_argument("--instance", default="dut", help="the design's instance name in the testbench")
    planner.add_argument("--out", required=True)
    tabler = commands.add_parser("table", help="judge the runs' logs and write the table")
    tabler.add_argument("--plan", required=True)
    tabler.add_argument("--logs", required=True)
    tabler.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "plan":
            return plan(arguments)
        return table(arguments)
    except (ClassError, mbist_macros.MacroError, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"mbist classes: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
