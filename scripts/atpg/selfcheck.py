#!/usr/bin/env python3

import argparse
import itertools
import os
import random
import re
import sys
import time

import numpy as np

import circuit
import liberty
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
                pins = connections.instance_pins[instance]
                value = ternary(code, names, {name: net_value(pins[name]) for name in names})
        memo[net] = value
        return value

    def gate_output(instance, cell):
        # a clock gate passes a pulse while the latch, read off the statetable's rows, holds 1
        pins = connections.instance_pins[instance]
        names, _, rows = cell.statetable
        clock_value = net_value(pins["CLK"])
        latch = None
        for given, _, result in rows:
            if given[names.index("CLK")] != "L":
                continue
            if all(net_value(pins[name]) == (1 if level == "H" else 0)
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
        pins = connections.instance_pins[instance]
        code, names = code_of(cell_name, "next_state", cell.flop["next_state"])
        pulse = net_value(pins[cell.flop["clocked_on"]])
        new = ternary(code, names, {name: net_value(pins[name]) for name in names})
        old = state[instance]
        if pulse == 1:
            results[instance] = new
        elif pulse == 0:
            results[instance] = old
        else:
            results[instance] = old if old == new else None
    return results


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
    arguments = parser.parse_args()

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


if __name__ == "__main__":
    sys.exit(main())
