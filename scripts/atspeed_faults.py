#!/usr/bin/env python3

import argparse
import collections
import os
import random
import re
import sys

import atspeed_bench
import netlist
import pattern_bench
import scan_bench
import stuck_fault

DIRECTIONS = ("rise", "fall")
CLASS = re.compile(r"^[a-z][a-z_]*$")
VERDICT = atspeed_bench.VERDICT
MISMATCH = re.compile(r"^ERROR pattern (\d+) (load|launch|flop|scan_out)")
PROBE = re.compile(r"^PROBE pattern (\d+) site (\d+) before (\S) after (\S)$")
ELEMENT = "atspeed_fault"
SITE_NET = "atspeed_fault_net"

# The element stands between the site and its net. It follows the good value, except from just before the capture
# edge to just after it, where it shows its value from before the launch whenever the launch made the transition
# that the fault delays. The testbench calls its tasks, so the launch edge and the load are never affected.
ELEMENT_MODULE = """
module atspeed_transition_fault (good, site);
  parameter RISE = 1'b1;
  input good;
  output site;
  reg before, after, active;
  wire faulty;
  initial active = 1'b0;
  assign faulty = RISE ? (before & after) : (before | after);
  assign site = (active && faulty !== after) ? faulty : good;
  task before_launch;
    before = good;
  endtask
  task before_capture;
    begin
      after = good;
      active = 1'b1;
    end
  endtask
  task after_capture;
    active = 1'b0;
  endtask
endmodule
"""


class FaultFileError(Exception):
    pass


def read_faults(path):
    """Faults of the generator's at-speed per-fault file: instance, pin, direction, class, first pattern, unit."""
    if not os.path.isfile(path):
        raise FaultFileError(f"no per-fault file at {path}")
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 6 or words[2] not in DIRECTIONS or not CLASS.match(words[3]) \
                    or not (words[4] == "-" or words[4].isdigit()):
                raise FaultFileError(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
            detected = words[3] == "detected"
            if detected != words[4].isdigit():
                raise FaultFileError(f"{path}:{number}: class {words[3]} with first pattern {words[4]}")
            faults.append({"instance": words[0], "pin": words[1], "direction": words[2], "class": words[3],
                           "first": int(words[4]) if detected else None, "unit": " ".join(words[5:])})
    if not faults:
        raise FaultFileError(f"{path}: no fault")
    return faults


def pattern_clocks(path):
    clocks = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("pattern "):
                words = line.split()
                if len(words) != 3 or words[1] != str(len(clocks)) or words[2] not in pattern_bench.CLOCKS:
                    raise FaultFileError(f"{path}: cannot parse '{line.strip()[:80]}'")
                clocks.append(words[2])
    if not clocks:
        raise FaultFileError(f"{path}: no pattern")
    return clocks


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


def fault_key(fault):
    return (fault["instance"], fault["pin"], fault["direction"])


def read_chosen(path):
    chosen = []
    with open(path) as handle:
        for line in handle:
            name, instance, pin, direction, clock, first, serial, unit = line.rstrip("\n").split(" ", 7)
            chosen.append({"name": name, "instance": instance, "pin": pin, "direction": direction, "clock": clock,
                           "first": int(first), "serial": serial == "serial", "unit": unit})
    return chosen


def draw(arguments):
    faults = read_faults(arguments.faults)
    clocks = pattern_clocks(arguments.patterns)
    cells = netlist.flavour_cells(netlist.kit_cells(arguments.flow_home))
    top = netlist.top_module(netlist.read(arguments.netlist), arguments.top)
    cell_of = {instance: cell for cell, instance, _ in top.instances}

    detected = [fault for fault in faults if fault["first"] is not None]
    for fault in detected:
        if fault["first"] >= len(clocks):
            raise FaultFileError(f"{fault['instance']} {fault['pin']} {fault['direction']}: first pattern "
                                 f"{fault['first']}, the pattern file has {len(clocks)}")
        fault["clock"] = clocks[fault["first"]]
    # macro pins are black boxes in the capture model and are left out, as in the stuck-at draw
    usable = [fault for fault in detected if cell_of.get(fault["instance"]) in cells]
    if len(usable) < arguments.count:
        raise FaultFileError(f"{len(usable)} detected faults on kit cells, {arguments.count} to draw")

    # the clock and direction groups in turn, and within each group one unit after another
    generator = random.Random(arguments.seed)
    groups = [(clock, direction) for clock in pattern_bench.CLOCKS for direction in DIRECTIONS]
    pools = {}
    for fault in usable:
        pools.setdefault((fault["clock"], fault["direction"]), {}).setdefault(fault["unit"], []).append(fault)
    order = {}
    for group, units in pools.items():
        names = sorted(units)
        generator.shuffle(names)
        order[group] = names
        for unit in names:
            units[unit].sort(key=fault_key)
    turn = {group: 0 for group in groups}
    chosen = []
    while len(chosen) < arguments.count:
        progress = False
        for group in groups:
            names = [unit for unit in order.get(group, []) if pools[group][unit]]
            if not names or len(chosen) >= arguments.count:
                continue
            unit = names[turn[group] % len(names)]
            turn[group] += 1
            pool = pools[group][unit]
            chosen.append(pool.pop(generator.randrange(len(pool))))
            progress = True
        if not progress:
            break

    sample = serial_indices(arguments.serial_data)
    serial = [fault for fault in chosen if fault["first"] in sample]
    if not serial:
        candidates = [fault for group in pools.values() for pool in group.values() for fault in pool
                      if fault["first"] in sample]
        if not candidates:
            raise FaultFileError("no detected fault has its first pattern in the serial sample")
        serial = [candidates[generator.randrange(len(candidates))]]
        chosen.append(serial[0])
    serial[0]["serial"] = True

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chosen.txt"), "w") as handle:
        for number, fault in enumerate(chosen, 1):
            handle.write(f"fault{number:02d} {fault['instance']} {fault['pin']} {fault['direction']} {fault['clock']} "
                         f"{fault['first']} {'serial' if fault.get('serial') else '-'} {fault['unit']}\n")
    with open(os.path.join(arguments.out, "faults.list"), "w") as handle:
        handle.write("".join(f"{fault['instance']} {fault['pin']} {fault['direction']}\n" for fault in chosen))
    counts = {key: collections.Counter(fault[key] for fault in chosen) for key in ("clock", "direction", "unit")}
    print(f"atspeed faults: {len(chosen)} faults drawn (seed {arguments.seed}) from {len(usable)} detected on kit cells, "
          f"{len(detected)} detected of {len(faults)} in {arguments.faults}")
    for key in ("clock", "direction", "unit"):
        print(f"atspeed faults: by {key}: " + ", ".join(f"{name} {count}" for name, count in sorted(counts[key].items())))
    return 0


def read_detects(path, chosen):
    """Every pattern that the generator's fault simulation says detects each chosen fault."""
    if not os.path.isfile(path):
        raise FaultFileError(f"no detection list at {path}")
    wanted = {(fault["instance"], fault["pin"], fault["direction"]) for fault in chosen}
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(",", " ").split()
            if not words or words[0].startswith("#"):
                continue
            indices = [word for word in words[3:] if word != "-"]
            if len(words) < 3 or words[2] not in DIRECTIONS or not all(word.isdigit() for word in indices):
                raise FaultFileError(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
            key = tuple(words[:3])
            if key in found:
                raise FaultFileError(f"{path}:{number}: {' '.join(key)} is listed twice")
            found[key] = {int(word) for word in indices}
    missing = sorted(wanted - set(found))
    if missing:
        raise FaultFileError(f"{path}: no line for {' '.join(missing[0])}, and {len(missing) - 1} more faults")
    return found


def site_bit(nets, instance, pin):
    connected = nets.pins_of.get(instance, {}).get(pin)
    if not connected:
        raise FaultFileError(f"{instance} has no connection on {pin}")
    return connected[-1]


def inject(text, cells, top, instance, pin, direction):
    """The netlist text with the transition element on one cell pin, and a line that says what was changed."""
    name = re.compile(r"(?m)^\s*(\S+)\s+\\?" + re.escape(instance) + r"\s+\(")
    found = list(name.finditer(text))
    if len(found) != 1:
        raise FaultFileError(f"{len(found)} instances named {instance}")
    cell = found[0].group(1)
    start = found[0].end()
    end = text.index(";", start)
    statement = text[start:end]
    pin_direction = cells.get(cell, {}).get(pin)
    if pin_direction not in ("input", "output"):
        raise FaultFileError(f"{instance} ({cell}) has no pin {pin}")
    connection = re.compile(stuck_fault.CONNECTION.format(pin=re.escape(pin))).search(statement)
    if not connection:
        raise FaultFileError(f"{instance} has no connection on {pin}")
    net = connection.group(1).strip()
    if not net or net.startswith("{"):
        raise FaultFileError(f"{instance} {pin} is connected to '{net}'")
    if re.search(r"\b" + SITE_NET + r"\b|\b" + ELEMENT + r"\b", text):
        raise FaultFileError(f"the netlist already holds a name {SITE_NET} or {ELEMENT}")

    changed = statement[:connection.start()] + f".{pin}({SITE_NET})" + statement[connection.end():]
    result = text[:start] + changed + text[end:]
    header = re.search(r"(?m)^\s*module\s+" + re.escape(top) + r"\b[^;]*;", result)
    if header is None:
        raise FaultFileError(f"no module {top} in the netlist")
    close = re.compile(r"(?m)^\s*endmodule\b").search(result, header.end())
    rise = "1'b1" if direction == "rise" else "1'b0"
    if pin_direction == "input":
        ports = f".good({stuck_fault.spaced(net)}), .site({SITE_NET})"
    else:
        ports = f".good({SITE_NET}), .site({stuck_fault.spaced(net)})"
    element = f" atspeed_transition_fault #(.RISE({rise})) {ELEMENT} ({ports});\n"
    result = (result[:header.end()] + f"\n wire {SITE_NET};" + result[header.end():close.start()]
              + element + result[close.start():] + ELEMENT_MODULE)
    return result, f"{instance} ({cell}) {pin} {pin_direction} on net {net}, slow-to-{direction}"


def prepare(arguments):
    chosen = read_chosen(os.path.join(arguments.out, "chosen.txt"))
    detects = read_detects(arguments.detects, chosen)
    clocks = pattern_clocks(arguments.patterns)
    design = atspeed_bench.load_design(arguments.netlist, arguments.top, arguments.flow_home, arguments.clock,
                                       arguments.chains)
    patterns = atspeed_bench.AtspeedFile(arguments.patterns)
    atspeed_bench.check_mask(design, patterns, arguments.mask)

    # a seeded draw of same-clock patterns that the generator says do not detect the fault
    generator = random.Random(arguments.seed)
    by_clock = collections.defaultdict(list)
    for index, clock in enumerate(clocks):
        by_clock[clock].append(index)
    probes = []
    needed = set()
    with open(os.path.join(arguments.out, "candidates.txt"), "w") as handle:
        for fault in chosen:
            found = detects[(fault["instance"], fault["pin"], fault["direction"])]
            quiet = [index for index in by_clock[fault["clock"]] if index not in found]
            if arguments.candidates and arguments.candidates < len(quiet):
                picks = sorted(generator.sample(quiet, arguments.candidates))
            else:
                picks = quiet
            probes.append(site_bit(design.nets, fault["instance"], fault["pin"]))
            needed.update(picks)
            needed.add(fault["first"])
            handle.write(f"{fault['name']} {len(found)} {len(quiet)} {' '.join(map(str, sorted(found)))} : "
                         f"{' '.join(map(str, picks))}\n")

    # the clean netlist runs every pattern needed, with the sites probed before the launch and the capture
    atspeed_bench.write_bench(design, os.path.join(arguments.out, "probe_tb.sv"), "inplace", probes)
    data = os.path.join(arguments.out, "clean.inplace.dat")
    written = atspeed_bench.convert(design, patterns, data, needed)
    atspeed_bench.write_slices(data, written, arguments.slice)

    cells = netlist.flavour_cells(netlist.kit_cells(arguments.flow_home))
    with open(arguments.netlist) as handle:
        text = handle.read()
    for fault in chosen:
        copy, summary = inject(text, cells, arguments.top, fault["instance"], fault["pin"], fault["direction"])
        with open(os.path.join(arguments.out, f"{fault['name']}.v"), "w") as handle:
            handle.write(f"// generated by scripts/atspeed_faults.py from {arguments.netlist}: {summary}\n")
            handle.write(copy)
        print(f"atspeed faults: {fault['name']} {summary}, unit {fault['unit']}, {fault['clock']}, "
              f"{len(detects[(fault['instance'], fault['pin'], fault['direction'])])} detecting patterns, "
              f"first {fault['first']}")
    print(f"atspeed faults: {len(written)} patterns for the clean runs")
    return 0


def verdict(path):
    """(PASS or FAIL or None, mismatching patterns by kind, patterns run) of one testbench log."""
    text = open(path).read() if os.path.isfile(path) else ""
    verdicts = VERDICT.findall(text)
    kinds = collections.defaultdict(set)
    for line in text.splitlines():
        match = MISMATCH.match(line)
        if match:
            kinds[match.group(2)].add(int(match.group(1)))
    if len(verdicts) != 1:
        return None, kinds, 0
    return verdicts[0][0], kinds, int(verdicts[0][5])


def read_candidates(path):
    result = {}
    with open(path) as handle:
        for line in handle:
            head, _, picks = line.partition(" : ")
            words = head.split()
            result[words[0]] = {"detecting": {int(word) for word in words[3:]}, "quiet_count": int(words[2]),
                                "picks": [int(word) for word in picks.split()]}
    return result


def select(arguments):
    """Picks each fault's non-detecting pattern from the clean run's probes and writes the faulty runs."""
    chosen = read_chosen(os.path.join(arguments.out, "chosen.txt"))
    candidates = read_candidates(os.path.join(arguments.out, "candidates.txt"))
    values = {}
    for path in arguments.log:
        with open(path) as handle:
            for line in handle:
                match = PROBE.match(line.strip())
                if match:
                    values[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4))
    lines = {}
    with open(os.path.join(arguments.out, "clean.inplace.dat")) as handle:
        header = handle.readline()
        for line in handle:
            index = line.split(maxsplit=1)[0]
            if index.isdigit():
                lines[int(index)] = line
    sample = serial_indices(arguments.serial_data)

    # a non-detecting pattern whose launch makes the fault's transition at the site, where there is one
    generator = random.Random(arguments.seed)
    runs = []
    with open(os.path.join(arguments.out, "selected.txt"), "w") as handle:
        for site, fault in enumerate(chosen):
            wanted = ("0", "1") if fault["direction"] == "rise" else ("1", "0")
            entry = candidates[fault["name"]]
            first = values.get((fault["first"], site))
            toggling = [index for index in entry["picks"] if values.get((index, site)) == wanted]
            probed = [index for index in entry["picks"] if (index, site) in values]
            pool = toggling or probed
            quiet = pool[generator.randrange(len(pool))] if pool else None
            handle.write(f"{fault['name']} first {fault['first']} {''.join(first) if first else 'unprobed'} "
                         f"quiet {quiet if quiet is not None else '-'} toggling {len(toggling)} of {len(probed)} probed "
                         f"of {entry['quiet_count']} non-detecting\n")
            for kind, index in (("detect", fault["first"]), ("quiet", quiet)):
                if index is None:
                    continue
                data = os.path.join(arguments.out, f"{fault['name']}_{kind}.dat")
                with open(data, "w") as output:
                    output.write(header + lines[index] + "end\n")
                runs.append(f"{fault['name']} inplace {kind} {index}")
            if fault["serial"]:
                if fault["first"] not in sample:
                    raise FaultFileError(f"{fault['name']}: pattern {fault['first']} is not in the serial sample")
                runs.append(f"{fault['name']} serial sample {fault['first']}")
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        handle.write("\n".join(runs) + "\n")
    print(f"atspeed faults: {len(runs)} faulty runs")
    return 0


def judge(arguments):
    """Every faulty copy must fail its first detecting pattern and pass the non-detecting one, without a change
    at the load or the launch, and the clean netlist must pass every pattern used."""
    chosen = read_chosen(os.path.join(arguments.out, "chosen.txt"))
    candidates = read_candidates(os.path.join(arguments.out, "candidates.txt"))
    selected = {}
    with open(os.path.join(arguments.out, "selected.txt")) as handle:
        for line in handle:
            words = line.split()
            selected[words[0]] = {"first_values": words[3], "quiet": None if words[5] == "-" else int(words[5]),
                                  "toggling": int(words[7]), "probed": int(words[9]), "quiet_count": int(words[12])}
    failures = 0
    problems = []

    clean_patterns = 0
    with open(os.path.join(arguments.out, "clean.inplace.dat")) as handle:
        clean_expected = sum(1 for line in handle if line.split(maxsplit=1)[0].isdigit())
    clean_failed = set()
    for path in arguments.log:
        result, kinds, patterns = verdict(path)
        clean_patterns += patterns
        if result is None:
            problems.append(f"clean run {path} has no verdict")
        for indices in kinds.values():
            clean_failed |= indices
    if clean_patterns != clean_expected:
        problems.append(f"the clean runs ran {clean_patterns} of {clean_expected} patterns")
    if clean_failed:
        problems.append(f"the clean netlist failed patterns {' '.join(map(str, sorted(clean_failed)[:10]))}")

    counts = collections.Counter()
    toggles = [0, 0]
    serial_runs = 0
    for fault in chosen:
        name = fault["name"]
        pick = selected[name]
        wanted = "01" if fault["direction"] == "rise" else "10"
        label = f"{name} {fault['instance']} {fault['pin']} slow-to-{fault['direction']} ({fault['unit']}, {fault['clock']})"
        notes = []
        good = True
        detecting = candidates[name]["detecting"]
        if not detecting or min(detecting) != fault["first"]:
            good = False
            notes.append(f"the fault simulation gives {min(detecting) if detecting else 'no pattern'} as the first "
                         f"detecting pattern, the per-fault file {fault['first']}")
        if pick["first_values"] != wanted:
            good = False
            notes.append(f"the site goes {pick['first_values']} over the launch of pattern {fault['first']}, "
                         f"not {wanted}")
        result, kinds, _ = verdict(os.path.join(arguments.out, f"{name}_inplace_detect.log"))
        if result is None:
            good = False
            notes.append(f"pattern {fault['first']} gave no verdict")
        elif fault["first"] not in kinds.get("flop", set()):
            good = False
            notes.append(f"pattern {fault['first']} passed, which the generator says detects it")
        else:
            notes.append(f"pattern {fault['first']} failed")
        if kinds.get("load") or kinds.get("launch"):
            good = False
            notes.append("mismatches at the load or the launch, where the fault must not act")
        if pick["quiet"] is None:
            notes.append(f"no non-detecting pattern on {fault['clock']}")
        else:
            result, kinds, _ = verdict(os.path.join(arguments.out, f"{name}_inplace_quiet.log"))
            share = (f"{'with' if pick['toggling'] else 'without'} the transition at the site, which "
                     f"{pick['toggling']} of {pick['probed']} probed non-detecting patterns make")
            if result != "PASS":
                good = False
                notes.append(f"non-detecting pattern {pick['quiet']} " + ("gave no verdict" if result is None else "failed")
                             + f" ({share})")
            else:
                notes.append(f"non-detecting pattern {pick['quiet']} passed ({share})")
        toggles[0] += pick["toggling"]
        toggles[1] += pick["probed"]
        if fault["serial"]:
            serial_runs += 1
            result, kinds, _ = verdict(os.path.join(arguments.out, f"{name}_serial_sample.log"))
            failed = kinds.get("scan_out", set())
            expected = candidates[name]["detecting"] & serial_indices(arguments.serial_data)
            if result != "FAIL" or fault["first"] not in failed:
                good = False
                notes.append(f"the serial sample did not fail on pattern {fault['first']}")
            elif failed != expected:
                good = False
                notes.append(f"the serial sample failed patterns {sorted(failed)}, the generator says {sorted(expected)}")
            else:
                notes.append(f"the serial sample failed exactly on patterns {' '.join(map(str, sorted(failed)))}")
        counts[(fault["clock"], fault["direction"])] += 1
        if not good:
            failures += 1
        print(f"fault {'as expected' if good else 'WRONG'}: {label}: " + ", ".join(notes))

    for problem in problems:
        print(f"atspeed faults: {problem}")
    print(f"atspeed faults: {len(chosen)} faults, " + ", ".join(f"{count} slow-to-{direction} on {clock}"
                                                            for (clock, direction), count in sorted(counts.items()))
          + f", {len({fault['unit'] for fault in chosen})} units, {serial_runs} also serial")
    print(f"atspeed faults: {toggles[0]} of {toggles[1]} probed non-detecting patterns toggle their site in the "
          f"fault's direction; clean netlist {clean_patterns} patterns, "
          + ("failed" if clean_failed else "passed"))
    if serial_runs == 0:
        failures += 1
        print("atspeed faults: no faulty copy was run through the serial sample")
    failures += len(problems)
    print(f"ATSPEED FAULTS {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["draw", "prepare", "select", "judge"])
    parser.add_argument("--faults", help="the generator's at-speed per-fault file")
    parser.add_argument("--patterns", help="the at-speed pattern file")
    parser.add_argument("--mask")
    parser.add_argument("--detects", help="the generator's list of detecting patterns for the chosen faults")
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--clock", action="append", default=[], help="CLOCK:FIRST-LAST, the chains on that clock")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--candidates", type=int, default=0,
                        help="non-detecting patterns probed for each fault, 0 for all on the fault's clock")
    parser.add_argument("--slice", type=int, default=200, help="most patterns in one clean run")
    parser.add_argument("--serial-data", help="the serial testbench's pattern data, for its sample")
    parser.add_argument("--log", action="append", default=[], help="logs of the clean run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "draw":
            return draw(arguments)
        if arguments.command == "prepare":
            return prepare(arguments)
        if arguments.command == "select":
            return select(arguments)
        return judge(arguments)
    except (FaultFileError, atspeed_bench.AtspeedError, pattern_bench.PatternError, scan_bench.ChainError,
            netlist.NetlistError, OSError) as error:
        print(f"atspeed faults: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
