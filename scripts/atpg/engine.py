import multiprocessing

import numpy as np

import circuit
import liberty
import sat
import sim

CONTROLS = ("scan_mode", "scan_en")
APB_SLOTS = 0x8080808080808080
SAT_BATCH = 128

# set before the workers are forked, so that every worker reads the same model
WORKER = {}


def functional_inputs(model):
    return [bit for bit in model.input_ports
            if bit not in circuit.CLOCKS and bit not in CONTROLS and not bit.startswith("scan_in[")]


def held_values(model):
    return {bit: (1 if bit.endswith("rst_n") else 0) for bit in functional_inputs(model)}


class Treatment:
    def __init__(self, model, name):
        self.name = name
        inputs = functional_inputs(model)
        held = held_values(model)
        if name == "forced":
            self.set_inputs = inputs
            self.hold = {}
            self.outputs = sorted(model.outputs, key=model.output_ports.index)
        else:
            self.set_inputs = []
            self.hold = held
            self.outputs = []
        self.observed = [flop["capture"] for flop in model.flops] + [model.outputs[bit] for bit in self.outputs]
        fixed = {model.inputs["scan_mode"]: 1, model.inputs["scan_en"]: 0}
        for bit, value in self.hold.items():
            fixed[model.inputs[bit]] = value
        unknown = set(model.xsources) | {model.inputs[f"scan_in[{index}]"] for index in range(len(model.chains))}
        self.mode = sat.Mode(model, self.observed, fixed, unknown, True)


def free_mode(model):
    """Every input free, both clocks free and every output measured: an untestable fault here is redundant."""
    observed = [flop["capture"] for flop in model.flops] + list(model.outputs.values())
    return sat.Mode(model, observed, {}, set(), False)


def state_inputs(model):
    """Input pin nodes of the state that the capture model leaves out, the macros and the non-scan flops, each with
    what reads it: "macro", "synchronizer" for a flop whose asynchronous clear or preset comes from a reset port,
    or "flop"."""
    connections = model.netlist
    found = {}
    for instance, cell_name in connections.cell_of.items():
        cell = model.cells[cell_name]
        if cell_name in circuit.MACROS:
            reader = "macro"
        elif cell.flop is not None and not circuit.SCAN_FLOP.match(cell_name) and instance not in model.spares:
            reader = "synchronizer" if reset_driven(model, instance, cell) else "flop"
        else:
            continue
        for bit, direction in circuit.signal_pins(cell):
            node = model.pins.get((instance, bit))
            if direction == "input" and node is not None:
                found.setdefault(node, (instance, reader))
    return found


def reset_driven(model, instance, cell):
    connections = model.netlist
    pins = [name for key in ("clear", "preset") if cell.flop.get(key)
            for name in liberty.variables(liberty.parse_expression(cell.flop[key]))]
    for pin in pins:
        net = connections.instance_pins[instance].get(pin)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = connections.driver.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                if driver[1].endswith("rst_n"):
                    return True
                break
            driver_cell = connections.cell_of[driver[0]]
            if not circuit.CLOCK_PASS.match(driver_cell):
                break
            net = connections.instance_pins[driver[0]].get("A")
    return False


def whole_mode(model, free):
    """The free model with the left-out state observed at its inputs: a macro or non-scan flop input that differs
    may be seen through that state in a later cycle, so only a fault untestable here is redundant."""
    observed = set(free.observed) | set(model.scan_outs.values()) | set(state_inputs(model))
    return sat.Mode(model, observed, {}, set(), False)


def relaxed_mode(model, treatment, relax):
    """The protocol with one group of constraints lifted, to name what blocks a fault."""
    observed = list(treatment.observed)
    fixed = {model.inputs["scan_mode"]: 1, model.inputs["scan_en"]: 0}
    for bit, value in treatment.hold.items():
        fixed[model.inputs[bit]] = value
    unknown = set(model.xsources) | {model.inputs[f"scan_in[{index}]"] for index in range(len(model.chains))}
    clock_choice = True
    if relax == "scan_mode":
        del fixed[model.inputs["scan_mode"]]
    elif relax == "scan_en":
        del fixed[model.inputs["scan_en"]]
    elif relax == "ports":
        for bit in treatment.hold:
            del fixed[model.inputs[bit]]
        observed += list(model.outputs.values())
    elif relax == "unknowns":
        unknown = set()
    elif relax == "clocks":
        clock_choice = False
    return sat.Mode(model, observed, fixed, unknown, clock_choice)


def solve_task(task):
    index, site, stuck, mode_name, conflicts = task
    result = sat.solve(WORKER["model"], WORKER["modes"][mode_name], site, stuck, conflicts)
    return index, result


def endpoint_task(task):
    """A check whose answer is only the verdict and, for a test, the measured nodes that its difference reaches."""
    index, site, stuck, mode_name, conflicts = task
    result = sat.solve(WORKER["model"], WORKER["modes"][mode_name], site, stuck, conflicts, endpoints=True)
    return index, (result[0], result[-1] if result[0] == "sat" else [])


class Patterns:
    """Kept capture patterns: the values of the set inputs, of every flop's QN before capture, and the clock."""

    def __init__(self, model, treatment):
        self.inputs = []
        self.loads = []
        self.clocks = []


class Capture:
    def __init__(self, model, simulator, treatment, seed, pool, conflicts, random_min_new, log, known_unsat=(),
                 sat_budget=0):
        self.known_unsat = set(known_unsat)
        self.sat_budget = sat_budget
        self.model = model
        self.simulator = simulator
        self.treatment = treatment
        self.rng = np.random.default_rng(seed)
        self.pool = pool
        self.conflicts = conflicts
        self.random_min_new = random_min_new
        self.log = log
        self.set_positions = [simulator.input_index[model.inputs[bit]] for bit in treatment.set_inputs]
        self.load_positions = [simulator.input_index[flop["state"]] for flop in model.flops]
        self.free_positions = np.array(self.set_positions + self.load_positions, dtype=np.int64)
        self.reset_columns = [index for index, bit in enumerate(treatment.set_inputs) if bit.endswith("rst_n")]
        self.patterns = Patterns(model, treatment)
        self.first = {}
        self.status = {}
        self.random_batches = 0
        self.random_patterns = 0
        self.sat_calls = 0
        self.sat_patterns = 0
        self.validation_failures = 0
        self.aborted = set()
        self.retries = 0
        self.screened = 0
        self.reused = 0

    # batches of 64 patterns as the simulator's input words
    def base_words(self, apb_mask):
        count = len(self.simulator.input_nodes)
        one = np.zeros(count, dtype=np.uint64)
        zero = np.zeros(count, dtype=np.uint64)
        model = self.model

        def set_word(bit, word_one, word_zero):
            position = self.simulator.input_index[model.inputs[bit]]
            one[position] = word_one
            zero[position] = word_zero

        set_word("scan_mode", sim.ALL, 0)
        set_word("scan_en", 0, sim.ALL)
        apb = np.uint64(apb_mask)
        set_word("core_clk", ~apb, apb)
        set_word("apb_clk", apb, ~apb)
        for bit, value in self.treatment.hold.items():
            set_word(bit, sim.ALL if value else 0, 0 if value else sim.ALL)
        return one, zero

    def words_of(self, batch):
        """Input words of a list of patterns given as (set input bits, load bits, clock)."""
        apb_mask = 0
        for slot, (_, _, clock) in enumerate(batch):
            if clock == "apb_clk":
                apb_mask |= 1 << slot
        one, zero = self.base_words(apb_mask)
        bits = np.array([np.concatenate([inputs, loads]) for inputs, loads, _ in batch], dtype=np.uint64)
        weights = (np.uint64(1) << np.arange(len(batch), dtype=np.uint64))[:, None]
        ones = np.bitwise_or.reduce(bits * weights, axis=0)
        zeros = np.bitwise_or.reduce((1 - bits) * weights, axis=0)
        one[self.free_positions] = ones
        zero[self.free_positions] = zeros
        return one, zero

    def keep(self, batch, faults, masks):
        """Records first detections, keeping only the patterns that are first to detect some fault."""
        detected = np.nonzero(masks)[0]
        lowest = {}
        for position in detected:
            mask = int(masks[position])
            lowest[position] = (mask & -mask).bit_length() - 1
        used = sorted(set(lowest.values()))
        number = {}
        for slot in used:
            number[slot] = len(self.patterns.clocks)
            inputs, loads, clock = batch[slot]
            self.patterns.inputs.append(inputs)
            self.patterns.loads.append(loads)
            self.patterns.clocks.append(clock)
        for position, slot in lowest.items():
            fault = faults[position]
            self.first[fault.index] = number[slot]
            self.status[fault.index] = "detected"
        return len(detected)

    def simulate(self, batch, faults):
        one, zero = self.words_of(batch)
        slots = (1 << len(batch)) - 1
        sites = np.array([fault.node for fault in faults], dtype=np.int32)
        stuck = np.array([fault.inject for fault in faults], dtype=np.int32)
        return self.simulator.detect(one, zero, slots, sites, stuck)

    def random_phase(self, targets):
        remaining = list(targets)
        set_count = len(self.set_positions)
        flop_count = len(self.load_positions)
        while remaining:
            bits = self.rng.integers(0, 2, size=(64, set_count + flop_count), dtype=np.uint8)
            # a reset pin at 0 clears most registers in scan_mode, so random patterns keep the resets released
            # in all but one slot of eight
            for position in self.reset_columns:
                bits[:, position] = (self.rng.integers(0, 8, size=64) != 0).astype(np.uint8)
            batch = []
            for slot in range(64):
                clock = "apb_clk" if (APB_SLOTS >> slot) & 1 else "core_clk"
                batch.append((bits[slot, :set_count], bits[slot, set_count:], clock))
            masks = self.simulate(batch, remaining)
            found = self.keep(batch, remaining, masks)
            remaining = [fault for fault, mask in zip(remaining, masks) if mask == 0]
            self.random_batches += 1
            self.log(f"{self.treatment.name}: random batch {self.random_batches}: {found} detected, "
                     f"{len(remaining)} left, {len(self.patterns.clocks)} patterns")
            if found < self.random_min_new:
                break
        self.random_patterns = len(self.patterns.clocks)
        return remaining

    def reuse(self, targets, patterns):
        """Earlier patterns with this treatment's inputs applied, kept where they detect something."""
        remaining = list(targets)
        for start in range(0, len(patterns.clocks), 64):
            batch = []
            for index in range(start, min(start + 64, len(patterns.clocks))):
                inputs = self.rng.integers(0, 2, size=len(self.set_positions), dtype=np.uint8)
                batch.append((inputs, patterns.loads[index], patterns.clocks[index]))
            masks = self.simulate(batch, remaining)
            self.keep(batch, remaining, masks)
            remaining = [fault for fault, mask in zip(remaining, masks) if mask == 0]
        self.reused = len(self.patterns.clocks)
        self.log(f"{self.treatment.name}: {self.reused} of {len(patterns.clocks)} earlier patterns kept, "
                 f"{len(remaining)} faults left")
        return remaining

    def fill(self, cube, clock):
        inputs = self.rng.integers(0, 2, size=len(self.set_positions), dtype=np.uint8)
        loads = self.rng.integers(0, 2, size=len(self.load_positions), dtype=np.uint8)
        input_slot = {node: index for index, node in enumerate(self.set_nodes)}
        for node, value in cube.items():
            if node in input_slot:
                inputs[input_slot[node]] = value
            elif node in self.load_slot:
                loads[self.load_slot[node]] = value
        return inputs, loads, clock

    solver = staticmethod(solve_task)

    def task(self, fault, mode_name):
        return (fault.index, fault.node, fault.inject, mode_name, self.conflicts)

    def screen(self):
        return Filter(self.model, self.treatment.mode)

    def deterministic_phase(self, remaining, mode_name):
        model = self.model
        self.set_nodes = [model.inputs[bit] for bit in self.treatment.set_inputs]
        self.load_slot = {flop["state"]: index for index, flop in enumerate(model.flops)}
        # a seeded shuffle spreads each batch over the block, since neighbouring faults tend to need conflicting values
        pending = [remaining[index] for index in self.rng.permutation(len(remaining))]
        screen = self.screen()
        self.screened = sum(1 for fault in pending if fault.index not in self.known_unsat and screen.blocked(fault))
        unsat = [fault for fault in pending if fault.index in self.known_unsat or screen.blocked(fault)]
        for fault in unsat:
            self.status[fault.index] = "unsat"
        pending = [fault for fault in pending if fault.index not in self.known_unsat and not screen.blocked(fault)]
        self.tried = set()
        full_cubes = {}
        retry = []
        position = 0
        while position < len(pending) or retry:
            if self.sat_budget and self.sat_calls >= self.sat_budget:
                break
            chunk = []
            while position < len(pending) and len(chunk) < SAT_BATCH:
                fault = pending[position]
                position += 1
                if fault.index not in self.status and fault.index not in self.tried:
                    chunk.append(fault)
                    self.tried.add(fault.index)
            if not chunk and not retry:
                break
            tasks = [self.task(fault, mode_name) for fault in chunk]
            results = dict(self.pool.map(self.solver, tasks, chunksize=1)) if tasks else {}
            self.sat_calls += len(tasks)

            # compaction: each cube joins the first open pattern that agrees with it on clock and values
            retry = [item for item in retry if item[0].index not in self.status]
            open_patterns = [(dict(cube), clock) for _, cube, clock in retry]
            targets = [(fault, slot) for slot, (fault, _, _) in enumerate(retry)]
            retry = []
            for fault in chunk:
                result = results[fault.index]
                if result[0] == "unsat":
                    unsat.append(fault)
                    self.status[fault.index] = "unsat"
                    continue
                if result[0] == "aborted":
                    self.aborted.add(fault.index)
                    continue
                _, cube, clock, full_cubes[fault.index] = result
                for slot, (values, pattern_clock) in enumerate(open_patterns):
                    if pattern_clock == clock and all(values.get(node, value) == value for node, value in cube.items()):
                        values.update(cube)
                        targets.append((fault, slot))
                        break
                else:
                    open_patterns.append((dict(cube), clock))
                    targets.append((fault, len(open_patterns) - 1))
            if not open_patterns:
                continue
            filled = [self.fill(values, clock) for values, clock in open_patterns]
            for first in range(0, len(filled), 64):
                batch = filled[first:first + 64]
                owned = [(fault, slot - first) for fault, slot in targets if first <= slot < first + 64]

                # every pattern is checked on its own targets before a target counts as detected
                masks = self.simulate(batch, [fault for fault, _ in owned])
                for (fault, slot), mask in zip(owned, masks):
                    if (int(mask) >> slot) & 1:
                        continue
                    if fault.index in full_cubes:
                        # a shortened cube that misses its target is tried once more whole, in a pattern of its own
                        retry.append((fault, full_cubes.pop(fault.index), batch[slot][2]))
                        self.retries += 1
                    else:
                        self.validation_failures += 1
                        self.aborted.add(fault.index)
                alive = [fault for fault in pending if fault.index not in self.status]
                pending = alive
                position = sum(1 for fault in alive if fault.index in self.tried)
                masks = self.simulate(batch, alive)
                self.keep(batch, alive, masks)
            self.sat_patterns = len(self.patterns.clocks) - self.random_patterns
            self.log(f"{self.treatment.name}: {self.sat_calls} SAT calls, {len(unsat)} unsatisfiable, "
                     f"{len(self.aborted - set(self.status))} aborted, {len(self.patterns.clocks)} patterns, "
                     f"{sum(1 for fault in pending if fault.index not in self.status and fault.index not in self.tried)} "
                     f"faults queued")
        for index in self.aborted:
            if index not in self.status:
                self.status[index] = "aborted"
        return unsat


def compact(capture, faults, log):
    """Reverse-order fault simulation drops the patterns that later ones make needless, then a forward pass
    numbers each fault's first detecting pattern again."""
    patterns = capture.patterns
    count = len(patterns.clocks)
    detected = [fault for fault in faults if capture.status.get(fault.index) == "detected"]

    def batch_of(indices):
        return [(patterns.inputs[index], patterns.loads[index], patterns.clocks[index]) for index in indices]

    needed = [False] * count
    alive = detected
    for end in range(count, 0, -64):
        indices = list(range(max(0, end - 64), end))
        masks = capture.simulate(batch_of(indices), alive)
        for mask in masks:
            if mask:
                needed[indices[int(mask).bit_length() - 1]] = True
        alive = [fault for fault, mask in zip(alive, masks) if mask == 0]
    kept = [index for index in range(count) if needed[index]]
    patterns.inputs = [patterns.inputs[index] for index in kept]
    patterns.loads = [patterns.loads[index] for index in kept]
    patterns.clocks = [patterns.clocks[index] for index in kept]
    capture.random_patterns = sum(1 for index in kept if index < capture.random_patterns)
    capture.reused = sum(1 for index in kept if index < capture.reused)

    alive = detected
    capture.first = {}
    for start in range(0, len(kept), 64):
        indices = list(range(start, min(start + 64, len(kept))))
        masks = capture.simulate(batch_of(indices), alive)
        for fault, mask in zip(alive, masks):
            if mask:
                mask = int(mask)
                capture.first[fault.index] = start + (mask & -mask).bit_length() - 1
        alive = [fault for fault, mask in zip(alive, masks) if mask == 0]
    for fault in alive:
        capture.status[fault.index] = "lost"
    log(f"{capture.treatment.name}: compaction kept {len(kept)} of {count} patterns, {len(alive)} faults lost")
    return len(alive)


def start_pool(model, modes, threads):
    WORKER["model"] = model
    WORKER["modes"] = modes
    context = multiprocessing.get_context("fork")
    return context.Pool(threads)


def constants(model, fixed, unknown):
    """Node values that the protocol holds in every pattern, None where a pattern can change them."""
    values = [None] * len(model.kind)
    for node, kind in enumerate(model.kind):
        sources = [values[source] for source in model.fanin[node]]
        if kind == circuit.INPUT:
            value = fixed.get(node)
        elif kind == circuit.CONST0:
            value = 0
        elif kind == circuit.CONST1:
            value = 1
        elif kind == circuit.XSOURCE:
            value = None
        elif kind == circuit.BUF:
            value = sources[0]
        elif kind == circuit.NOT:
            value = None if sources[0] is None else 1 - sources[0]
        elif kind == circuit.AND:
            value = 0 if 0 in sources else (1 if None not in sources else None)
        elif kind == circuit.OR:
            value = 1 if 1 in sources else (0 if None not in sources else None)
        elif kind == circuit.XOR:
            value = None if None in sources else sources[0] ^ sources[1]
        else:
            select, low, high = sources
            value = low if select == 0 else (high if select == 1 else (low if low is not None and low == high else None))
        values[node] = value
    return values


def observable(model, values, observed):
    """Nodes from which a change can reach a measured node past every gate that a constant does not block."""
    reach = [False] * len(model.kind)
    for node in observed:
        reach[node] = True
    for node in range(len(model.kind) - 1, -1, -1):
        if reach[node]:
            continue
        for target in model.fanout[node]:
            if not reach[target]:
                continue
            kind = model.kind[target]
            sources = model.fanin[target]
            others = [values[source] for source in sources if source != node]
            if kind == circuit.AND and 0 in others:
                continue
            if kind == circuit.OR and 1 in others:
                continue
            if kind == circuit.MUX:
                select = values[sources[0]]
                if node == sources[0]:
                    if values[sources[1]] is not None and values[sources[1]] == values[sources[2]]:
                        continue
                elif select is not None and node != (sources[2] if select else sources[1]):
                    continue
            reach[node] = True
            break
    return reach


class Filter:
    """Faults that a constant of the protocol leaves unexcited or unobservable, untestable without a SAT call."""

    def __init__(self, model, mode):
        fixed = dict(mode.fixed)
        self.values = constants(model, fixed, mode.unknown)
        self.reach = observable(model, self.values, mode.observed)

    def blocked(self, fault):
        value = self.values[fault.node]
        if value is not None and value == fault.inject:
            return True
        return not self.reach[fault.node]
