#!/usr/bin/env python3

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import atspeed
import circuit
import liberty
import output
import sim

BITS = re.compile(r"^[01X]*$")
BATCH = 64


class PatternError(Exception):
    pass


def read_patterns(path, model, treatment):
    """The at-speed pattern file, every line parsed and its ports and flops matched against the netlist."""
    inputs, holds, controls, chains, flops, masked, patterns = [], {}, {}, [], [], [], []
    current = None
    sizes = None
    treatment_name = None

    def fail(number, text):
        raise PatternError(f"{path} line {number}: {text}")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "treatment" and len(words) == 2:
                treatment_name = words[1]
            elif keyword == "seed" and len(words) == 2 and words[1].isdigit():
                pass
            elif keyword == "control" and len(words) == 3 and words[2] in ("0", "1"):
                controls[words[1]] = int(words[2])
            elif keyword == "hold" and len(words) == 3 and words[2] in ("0", "1"):
                holds[words[1]] = int(words[2])
            elif keyword == "period" and len(words) == 3 and words[1] in circuit.CLOCKS and words[2].isdigit():
                if int(words[2]) != atspeed.PERIODS[words[1]]:
                    fail(number, f"{words[1]} period {words[2]} ps, not {atspeed.PERIODS[words[1]]}")
            elif keyword == "input" and len(words) == 2 and current is None:
                inputs.append(words[1])
            elif keyword == "chain" and len(words) == 4 and current is None:
                chains.append((int(words[1]), words[2], int(words[3])))
            elif keyword == "flop" and len(words) == 4 and current is None:
                flops.append((int(words[1]), int(words[2]), words[3]))
            elif keyword == "mask" and len(words) == 2 and current is None:
                masked.append(words[1])
            elif keyword == "pattern" and len(words) == 3 and words[1].isdigit() and words[2] in circuit.CLOCKS:
                if int(words[1]) != len(patterns):
                    fail(number, f"pattern {words[1]} where pattern {len(patterns)} was due")
                sizes = {"in": len(inputs), "load": len(flops), "launch": len(flops), "unload": len(flops)}
                current = {"clock": words[2]}
                patterns.append(current)
            elif current is not None and keyword in ("in", "load", "launch", "unload") and len(words) <= 2:
                value = words[1] if len(words) == 2 else ""
                if keyword in current:
                    fail(number, f"second {keyword} line in pattern {len(patterns) - 1}")
                if not BITS.match(value) or len(value) != sizes[keyword]:
                    fail(number, f"{keyword} of pattern {len(patterns) - 1} has {len(value)} characters or a "
                                 f"character other than 0, 1 and X, {sizes[keyword]} expected")
                if keyword in ("in", "load") and "X" in value:
                    fail(number, f"{keyword} of pattern {len(patterns) - 1} holds an X")
                current[keyword] = value
            else:
                fail(number, f"cannot parse '{line.strip()[:80]}'")
    for index, pattern in enumerate(patterns):
        for keyword in ("in", "load", "launch", "unload"):
            if keyword not in pattern:
                if keyword == "in" and not inputs:
                    pattern["in"] = ""
                    continue
                raise PatternError(f"{path}: pattern {index} has no {keyword} line")

    # the protocol and the netlist's ports and chains
    if treatment_name != "atspeed":
        raise PatternError(f"{path}: treatment {treatment_name}, not atspeed")
    if controls != {"scan_mode": 1, "scan_en": 0}:
        raise PatternError(f"{path}: controls {controls}, not scan_mode 1 and scan_en 0")
    if holds != treatment.hold:
        raise PatternError(f"{path}: holds {holds}, not {treatment.hold}")
    if inputs != treatment.set_inputs:
        raise PatternError(f"{path}: the input lines are not the netlist's inputs in the generator's order")
    wanted = [(flop["chain"], flop["position"], flop["instance"]) for flop in model.flops]
    if flops != wanted:
        raise PatternError(f"{path}: the flop lines are not the netlist's scan flops in chain order")
    known = {flop["instance"] for flop in model.flops}
    for instance in masked:
        if instance not in known:
            raise PatternError(f"{path}: masked {instance} is not a scan flop of the netlist")
    return masked, patterns


def read_faults(path, by_site):
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[2] not in atspeed.STUCK_OF:
                raise PatternError(f"{path} line {number}: cannot parse '{line.strip()[:80]}'")
            key = (words[0], words[1], atspeed.STUCK_OF[words[2]])
            if key not in by_site:
                raise PatternError(f"{path} line {number}: {words[0]} {words[1]} is no fault site of the netlist")
            found.append((words, by_site[key]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fersmite_vp")
    parser.add_argument("--patterns", required=True, help="an at-speed pattern file")
    parser.add_argument("--faults", required=True, help="faults to simulate, one 'instance pin rise|fall' a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..",
                                                             "build", "atpg", "faultsim.so"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        if not os.path.exists(arguments.simulator):
            raise PatternError(f"no fault simulator library {arguments.simulator}")
        model = circuit.build(arguments.netlist, arguments.top, arguments.flow_home, None)
        frames = atspeed.TwoFrames(model)
        _, faults = atspeed.transition_faults(model)
        by_site = {(fault.instance, fault.pin, fault.value): fault for fault in faults}
        listed = read_faults(arguments.faults, by_site)
        treatment = atspeed.Treatment(frames, [])
        masked, patterns = read_patterns(arguments.patterns, model, treatment)
    except (PatternError, circuit.ModelError, liberty.LibertyError, OSError, ValueError) as error:
        print(f"atspeed detects FAIL: {error}")
        return 1
    treatment = atspeed.Treatment(frames, masked)
    simulator = sim.Simulator(arguments.simulator, frames, arguments.threads)
    simulator.observe(treatment.observed)
    capture = atspeed.Capture(frames, simulator, treatment, None, 0, None, 0, 0, print)

    # every pattern's expected states must be the simulation's own, so that the detections refer to these patterns
    # a clock pin is low before both pulses, so no clock pin fault is ever detected
    simulated = [fault for _, fault in listed if fault.node is not None and not fault.clock]
    detections = {fault.index: [] for _, fault in listed}
    launch_nodes = np.array([flop["launch"] for flop in frames.flops], dtype=np.int64)
    capture_nodes = np.array([flop["capture"] for flop in frames.flops], dtype=np.int64)
    masked_positions = [index for index, flop in enumerate(frames.flops) if flop["instance"] in set(masked)]
    for start in range(0, len(patterns), BATCH):
        chunk = patterns[start:start + BATCH]
        batch = [(np.frombuffer(pattern["in"].encode(), dtype=np.uint8) - ord("0"),
                  np.frombuffer(pattern["load"].encode(), dtype=np.uint8) - ord("0"), pattern["clock"])
                 for pattern in chunk]
        one, zero = capture.words_of(batch)
        node_one, node_zero = simulator.good(one, zero)
        for slot, pattern in enumerate(chunk):
            launch = output.characters(node_one, node_zero, launch_nodes, slot)
            unload = list(output.characters(node_one, node_zero, capture_nodes, slot))
            for position in masked_positions:
                unload[position] = "X"
            for name, text, want in (("launch", launch, pattern["launch"]), ("unload", "".join(unload),
                                                                             pattern["unload"])):
                if text != want:
                    where = next(position for position in range(len(text)) if text[position] != want[position])
                    print(f"atspeed detects FAIL: pattern {start + slot} {name} bit of "
                          f"{frames.flops[where]['instance']} is {want[where]} in the file, {text[where]} simulated")
                    return 1
        if simulated:
            masks = capture.simulate(batch, simulated)
            for fault, mask in zip(simulated, masks):
                mask = int(mask)
                while mask:
                    slot = (mask & -mask).bit_length() - 1
                    detections[fault.index].append(start + slot)
                    mask &= mask - 1
    simulator.close()

    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by scripts/atpg/atspeed_detects.py from {os.path.abspath(arguments.patterns)}; "
                     f"not edited by hand\n")
        handle.write("# instance pin direction, then every detecting pattern's index, or - where none detects it\n")
        for words, fault in listed:
            found = detections[fault.index]
            handle.write(" ".join(words) + " " + (" ".join(str(index) for index in found) if found else "-") + "\n")
    print(f"atspeed detects: {len(listed)} faults over {len(patterns)} patterns, "
          f"{sum(1 for _, fault in listed if detections[fault.index])} detected by at least one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
