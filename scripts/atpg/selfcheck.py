#!/usr/bin/env python3

import argparse
import itertools
import os
import random
import re
import sys
import time

import numpy as np

import atspeed
import circuit
import liberty
import sat
import sim

SAMPLES = 300
CELL_TRIALS = 256


class CheckError(Exception):
    pass


def python_function(text):
    """The Liberty function as a Python expression, translated token by token without the model's parser."""
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: match.group(1) if match.group(1) in ("not", "and", "or")
                        else f"value['{match.group(1)}']", expression)
    return compile(expression.strip(), text, "eval")


def ternary(code, names, value):
    """Evaluates a function over every completion of its unknown inputs: known only where they all agree."""
    unknown = [name for name in names if value.get(name) is None]
    results = set()
    for completion in itertools.product((0, 1), repeat=len(unknown)):
        filled = dict(value)
        filled.update(zip(unknown, completion))
        results.add(int(bool(eval(code, {}, {"value": filled}))))
        if len(results) > 1:
            return None
    return results.pop()


def check_cells(model, simulator_path, overrides, rng):
    """Each cell type's compiled program on the simulator against the Liberty function evaluated directly."""
    used = sorted({model.netlist.cell_of[instance] for instance in model.netlist.cell_of})
    functions = []
    for cell_name in used:
        cell = model.cells[cell_name]
        if cell_name in circuit.MACROS:
            continue
        if cell.flop is not None:
            if circuit.SCAN_FLOP.match(cell_name):
                functions.append((cell_name, "next_state", cell.flop["next_state"]))
            continue
        for pin, text in cell.functions.items():
            functions.append((cell_name, pin, text))
    checked = 0
    failures = []
    seen = set()
    for cell_name, pin, text in functions:
        key = (liberty.base_name(cell_name), pin)
        if key in seen:
            continue
        seen.add(key)
        program = circuit.program_of(model.cells[cell_name], pin, overrides)
        names = program[0]
        reference = python_function(text)
        small = circuit.Model()
        inputs = {name: small.add(circuit.INPUT) for name in names}
        output = circuit.instantiate(small, program, inputs)
        circuit.order(small)
        result = small.renumber[output]
        simulator = sim.Simulator(simulator_path, small, 1)
        positions = [simulator.input_index[small.renumber[inputs[name]]] for name in names]
        if len(names) <= 8:
            points = list(range(2 ** len(names)))
        else:
            points = [rng.randrange(2 ** len(names)) for _ in range(CELL_TRIALS)]
        for start in range(0, len(points), 64):
            chunk = points[start:start + 64]
            one = np.zeros(len(simulator.input_nodes), dtype=np.uint64)
            zero = np.zeros(len(simulator.input_nodes), dtype=np.uint64)
            for slot, point in enumerate(chunk):
                for index, position in enumerate(positions):
                    if (point >> index) & 1:
                        one[position] |= np.uint64(1 << slot)
                    else:
                        zero[position] |= np.uint64(1 << slot)
            node_one, node_zero = simulator.good(one, zero)
            for slot, point in enumerate(chunk):
                value = {name: (point >> index) & 1 for index, name in enumerate(names)}
                expected = int(bool(eval(reference, {}, {"value": value})))
                got_one = (int(node_one[result]) >> slot) & 1
                got_zero = (int(node_zero[result]) >> slot) & 1
                got = 1 if got_one else (0 if got_zero else None)
                checked += 1
                if got != expected:
                    failures.append(f"{key[0]} {pin} at {value}: simulator {got}, Liberty {expected}")
        simulator.close()
    return len(seen), checked, failures


def reference_next_states(model, state, inputs, clock, samples):
    """Capture values of sampled flops, evaluated over the netlist's cells and Liberty functions, not the model."""
    return evaluate_frame(model, state, inputs, samples)[0]


def evaluate_frame(model, state, inputs, samples, force=None, probes=()):
    """Capture values of sampled flops and the values of probed pins, with forced pins reading their forced value
    (an output pin forces its whole net)."""
    force = force or {}
    connections = model.netlist
    cells = model.cells
    codes = {}
    memo = {}

    def code_of(cell_name, pin, text):
        key = (cell_name, pin)
        if key not in codes:
            codes[key] = (python_function(text), liberty.variables(liberty.parse_expression(text)))
        return codes[key]

    def net_value(net):
        if net in memo:
            return memo[net]
        driver = connections.driver.get(net)
        if driver is None:
            value = None
        elif driver in force:
            value = force[driver]
        elif driver[0] == "port":
            value = inputs.get(driver[1])
        else:
            instance, pin = driver
            cell_name = connections.cell_of[instance]
            cell = cells[cell_name]
            if cell_name in circuit.MACROS or cell.flop is not None:
                value = state.get(instance) if circuit.SCAN_FLOP.match(cell_name) else None
            elif cell.statetable is not None:
                value = gate_output(instance, cell)
            else:
                code, names = code_of(cell_name, pin, cell.functions[pin])
                value = ternary(code, names, {name: pin_value(instance, name) for name in names})
        memo[net] = value
        return value

    def pin_value(instance, pin):
        if (instance, pin) in force:
            return force[(instance, pin)]
        return net_value(connections.instance_pins[instance][pin])

    def gate_output(instance, cell):
        # a clock gate passes a pulse while the latch, read off the statetable's rows, holds 1
        names, _, rows = cell.statetable
        clock_value = pin_value(instance, "CLK")
        latch = None
        for given, _, result in rows:
            if given[names.index("CLK")] != "L":
                continue
            if all(pin_value(instance, name) == (1 if level == "H" else 0)
                   for name, level in zip(names, given) if name != "CLK"):
                latch = 1 if result[0] == "H" else 0
        if clock_value == 0 or latch == 0:
            return 0
        if clock_value is None or latch is None:
            return None
        return 1

    results = {}
    for instance in samples:
        cell_name = connections.cell_of[instance]
        cell = cells[cell_name]
        code, names = code_of(cell_name, "next_state", cell.flop["next_state"])
        pulse = pin_value(instance, cell.flop["clocked_on"])
        new = ternary(code, names, {name: pin_value(instance, name) for name in names})
        old = state[instance]
        if pulse == 1:
            results[instance] = new
        elif pulse == 0:
            results[instance] = old
        else:
            results[instance] = old if old == new else None
    return results, {probe: pin_value(*probe) for probe in probes}


def check_circuit(model, simulator, rng, samples, rounds):
    """Random loads and inputs: the simulator's capture values against the netlist evaluated cell by cell."""
    flops = model.flops
    chosen = rng.sample(range(len(flops)), min(samples, len(flops)))
    apb = [index for index, flop in enumerate(flops) if flop["clock"] == "apb_clk"]
    chosen = sorted(set(chosen) | set(apb[: max(1, samples // 20)]))
    compared = 0
    unknown = 0
    failures = []
    for round_index in range(rounds):
        clock = "core_clk" if round_index % 2 == 0 else "apb_clk"
        state = {}
        inputs = {}
        one = np.zeros(len(simulator.input_nodes), dtype=np.uint64)
        zero = np.zeros(len(simulator.input_nodes), dtype=np.uint64)
        for flop in flops:
            value = rng.randrange(2)
            state[flop["instance"]] = value
            position = simulator.input_index[flop["state"]]
            one[position], zero[position] = (sim.ALL, 0) if value else (0, sim.ALL)
        for bit, node in model.inputs.items():
            if bit in circuit.CLOCKS:
                value = 1 if bit == clock else 0
            elif bit == "scan_mode":
                value = 1
            elif bit == "scan_en":
                value = round_index % 3 == 2
            else:
                value = rng.randrange(2)
            inputs[bit] = int(value)
            position = simulator.input_index[node]
            one[position], zero[position] = (sim.ALL, 0) if value else (0, sim.ALL)
        node_one, node_zero = simulator.good(one, zero)
        expected = reference_next_states(model, state, inputs, clock, [flops[index]["instance"] for index in chosen])
        for index in chosen:
            flop = flops[index]
            node = flop["capture"]
            got = 1 if int(node_one[node]) & 1 else (0 if int(node_zero[node]) & 1 else None)
            want = expected[flop["instance"]]
            if got is None and want is not None:
                unknown += 1
                continue
            compared += 1
            if got != want:
                failures.append(f"{flop['instance']} capture on {clock}: simulator {got}, netlist {want}")
        for bit, node in model.outputs.items():
            got = 1 if int(node_one[node]) & 1 else (0 if int(node_zero[node]) & 1 else None)
            memo_expected = reference_output(model, state, inputs, bit)
            if got is None and memo_expected is not None:
                unknown += 1
                continue
            compared += 1
            if got != memo_expected:
                failures.append(f"output {bit}: simulator {got}, netlist {memo_expected}")
    return len(chosen), compared, unknown, failures


def reference_output(model, state, inputs, bit):
    connections = model.netlist
    driver = connections.driver.get(bit)
    if driver is None:
        return None
    if driver[0] == "port":
        return inputs.get(driver[1])
    instance, pin = driver
    cell_name = connections.cell_of[instance]
    cell = model.cells[cell_name]
    if cell.flop is not None:
        return state.get(instance) if circuit.SCAN_FLOP.match(cell_name) else None
    names = liberty.variables(liberty.parse_expression(cell.functions[pin]))
    code = python_function(cell.functions[pin])
    pins = connections.instance_pins[instance]
    values = {}
    for name in names:
        values[name] = reference_output(model, state, inputs, pins[name])
    return ternary(code, names, values)


def check_two_frames(model, simulator_path, threads, rng, rounds, fault_count, stale):
    """Random loads over both pulses: the two-frame simulation against the netlist evaluated cell by cell, pulse by
    pulse, and transition-fault detections against a direct run of the capture pulse with the site held."""
    frames = atspeed.TwoFrames(model, stale)
    simulator = sim.Simulator(simulator_path, frames, threads)
    treatment = atspeed.Treatment(frames, [])
    simulator.observe(treatment.observed)
    capture = atspeed.Capture(frames, simulator, treatment, None, 0, None, 0, 0, print)
    _, faults = atspeed.transition_faults(model)
    candidates = [fault for fault in faults if fault.node is not None and not fault.clock]
    capture_nodes = {flop["capture"] for flop in model.flops}
    compared = unknown = fault_checks = transitions = detected = 0
    failures = []
    instances = [flop["instance"] for flop in model.flops]
    for round_index in range(rounds):
        clock = circuit.CLOCKS[round_index % 2]
        bits = [rng.randrange(2) for _ in treatment.set_inputs]
        loads = [rng.randrange(2) for _ in model.flops]
        batch = [(np.array(bits, dtype=np.uint8), np.array(loads, dtype=np.uint8), clock)]
        one, zero = capture.words_of(batch)
        node_one, node_zero = simulator.good(one, zero)

        def simulated(node):
            return 1 if int(node_one[node]) & 1 else (0 if int(node_zero[node]) & 1 else None)

        ports = dict(zip(treatment.set_inputs, bits))
        ports.update(treatment.hold)
        ports.update({"scan_mode": 1, "scan_en": 0})
        for name in circuit.CLOCKS:
            ports[name] = int(name == clock)
        load = dict(zip(instances, loads))
        sites = [(fault.instance, fault.pin) for fault in candidates]
        first, before = evaluate_frame(model, load, ports, instances, probes=sites)
        second, after = evaluate_frame(model, first, ports, instances, probes=sites)
        for pulse, reference, key in (("launch", first, "launch"), ("capture", second, "capture")):
            for flop in frames.flops:
                got = simulated(flop[key])
                want = reference[flop["instance"]]
                if got is None and want is not None:
                    unknown += 1
                    continue
                compared += 1
                if got != want:
                    failures.append(f"{flop['instance']} after the {pulse} pulse on {clock}: simulator {got}, "
                                    f"netlist {want}")

        # launched faults that the simulator detects and misses, and a few that the launch leaves, each against a
        # run of the capture pulse with the site held at its value from before the launch
        moved = [fault for fault in candidates if before[(fault.instance, fault.pin)] == fault.value
                 and after[(fault.instance, fault.pin)] == 1 - fault.value]
        moving = {fault.index for fault in moved}
        seen = capture.simulate(batch, moved)
        hits = [fault for fault, mask in zip(moved, seen) if mask]
        misses = [fault for fault, mask in zip(moved, seen) if not mask]
        still = [fault for fault in rng.sample(candidates, 4 * fault_count) if fault.index not in moving]
        half = fault_count // 2
        chosen = rng.sample(hits, min(half, len(hits))) + rng.sample(misses, min(half, len(misses))) \
            + still[:fault_count // 4]
        masks = capture.simulate(batch, chosen)
        for fault, mask in zip(chosen, masks):
            site = (fault.instance, fault.pin)
            _, reached = sat.forward_cone(model, fault.launch, capture_nodes)
            reached = set(reached)
            watched = [flop["instance"] for flop in model.flops if flop["capture"] in reached]
            held = before[site]
            moves = fault.index in moving
            found = False
            if moves:
                faulty, _ = evaluate_frame(model, first, ports, watched, force={site: held})
                found = any(faulty[name] is not None and second[name] is not None and faulty[name] != second[name]
                            for name in watched)
            fault_checks += 1
            transitions += moves
            detected += found
            if bool(int(mask) & 1) != found:
                failures.append(f"{fault.instance} {fault.pin} {fault.direction} on {clock}: simulator "
                                f"{'detects' if int(mask) & 1 else 'misses'} it, the direct run "
                                f"{'detects' if found else 'misses'} it")
    simulator.close()
    return compared, unknown, fault_checks, transitions, detected, failures


def read_overrides(path):
    overrides = {}
    if path:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                cell, pin, text = line.split(None, 2)
                overrides[(cell, pin)] = text
    return overrides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fersmite_vp")
    parser.add_argument("--simulator", required=True, help="the built fault simulator library")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--override", help="cell functions that replace the kit's in the model, one 'cell pin function' a line")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=SAMPLES)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--atspeed", action="store_true", help="check the two-frame model of the at-speed patterns")
    parser.add_argument("--faults", type=int, default=40, help="transition faults checked per load")
    parser.add_argument("--stale-launch", help="flops that the two-frame model is built to enter the capture frame "
                                               "with their load, one instance a line, which the check must reject")
    arguments = parser.parse_args()
    if arguments.atspeed:
        return main_atspeed(arguments)

    rng = random.Random(arguments.seed)
    start = time.time()
    try:
        overrides = read_overrides(arguments.override)
        model = circuit.build(arguments.netlist, arguments.top, arguments.flow_home, None, overrides)
    except (circuit.ModelError, liberty.LibertyError, OSError, ValueError) as error:
        print(f"model check FAIL: {error}")
        return 1
    types, points, failures = check_cells(model, arguments.simulator, overrides, rng)
    print(f"model check cells: {types} cell functions, {points} input points, {len(failures)} mismatches")
    for failure in failures[:10]:
        print(f"  {failure}")
    simulator = sim.Simulator(arguments.simulator, model, arguments.threads)
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 50000))
    flops, compared, unknown, circuit_failures = check_circuit(model, simulator, rng, arguments.samples, arguments.rounds)
    simulator.close()
    print(f"model check circuit: {flops} flops and {len(model.outputs)} outputs over {arguments.rounds} random loads, "
          f"{compared} values compared, {unknown} left unknown by the simulator only, {len(circuit_failures)} mismatches")
    for failure in circuit_failures[:10]:
        print(f"  {failure}")
    failed = bool(failures or circuit_failures)
    print(f"model check {'FAIL' if failed else 'PASS'} ({time.time() - start:.0f} s)")
    return 1 if failed else 0


def main_atspeed(arguments):
    rng = random.Random(arguments.seed)
    start = time.time()
    try:
        stale = []
        if arguments.stale_launch:
            with open(arguments.stale_launch) as handle:
                stale = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        model = circuit.build(arguments.netlist, arguments.top, arguments.flow_home, None)
        known = {flop["instance"] for flop in model.flops}
        for instance in stale:
            if instance not in known:
                raise ValueError(f"{instance} is not a scan flop of the netlist")
    except (circuit.ModelError, liberty.LibertyError, OSError, ValueError) as error:
        print(f"model check FAIL: {error}")
        return 1
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 50000))
    compared, unknown, checks, transitions, detected, failures = check_two_frames(
        model, arguments.simulator, arguments.threads, rng, arguments.rounds, arguments.faults, stale)
    print(f"model check two frames: {len(model.flops)} flops after each pulse over {arguments.rounds} random loads, "
          f"{compared} values compared, {unknown} left unknown by the simulator only; {checks} transition faults "
          f"({transitions} launched, {detected} detected by the direct run), {len(failures)} mismatches")
    for failure in failures[:10]:
        print(f"  {failure}")
    print(f"model check {'FAIL' if failures else 'PASS'} ({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
