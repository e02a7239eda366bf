import re

import circuit
import liberty

PASS_CELL = re.compile(r"^(BUF|HB\d|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

CLASSES = ["detected", "chain", "redundant", "tied", "unused", "spare", "atpg_untestable", "blocked", "aborted",
           "undetected"]
# left out of test coverage, beside the detected faults that it counts, as the usual definition leaves out the
# faults that no pattern can test under the test's own constraints; the blocked faults are also counted in a
# second figure, which release 1.2 gave as its test coverage
EXCLUDED = ("redundant", "tied", "unused", "spare", "blocked")
STRICT_EXCLUDED = ("redundant", "tied", "unused", "spare")


class Fault:
    __slots__ = ("index", "instance", "pin", "value", "cell", "output", "node", "inject", "shift", "dead_clock",
                 "representative", "status", "pattern", "cause")

    def __init__(self, index, instance, pin, value, cell, output):
        self.index = index
        self.instance = instance
        self.pin = pin
        self.value = value
        self.cell = cell
        self.output = output
        self.node = None
        self.inject = value
        self.shift = False
        self.dead_clock = False
        self.representative = index
        self.status = None
        self.pattern = None
        self.cause = ""


def enumerate_faults(model):
    faults = []
    connections = model.netlist
    for cell_name, instance, _ in model.top.instances:
        if instance not in connections.cell_of:
            continue
        cell = model.cells[cell_name]
        for bit, direction in circuit.signal_pins(cell):
            node = model.pins.get((instance, bit))
            for value in (0, 1):
                fault = Fault(len(faults), instance, bit, value, cell_name, direction == "output")
                fault.node = node
                if node is not None and model.clock_node[node]:
                    fault.inject = 0
                    fault.dead_clock = True
                faults.append(fault)
    return faults


def path_pins(model):
    """Pins on the shift path: scan_in to each SI, QN to the next SI or scan_out, through buffers and inverters."""
    connections = model.netlist
    pins = set()
    starts = [f"scan_in[{index}]" for index in range(len(model.chains))]
    for flop in model.flops:
        starts.append(connections.instance_pins[flop["instance"]]["QN"])
        pins.add((flop["instance"], "QN"))

    for net in starts:
        # search for the buffer route to the next SI pin or scan_out port
        route = {net: None}
        pending = [net]
        target = None
        while pending and target is None:
            current = pending.pop()
            if any(port.startswith("scan_out[") for port in connections.port_sinks.get(current, [])):
                target = (current, None)
                break
            for instance, pin in connections.sinks.get(current, []):
                cell = connections.cell_of[instance]
                if circuit.SCAN_FLOP.match(cell) and pin == "SI":
                    target = (current, (instance, pin))
                    break
                if pin == "A" and PASS_CELL.match(cell):
                    output = connections.instance_pins[instance].get("Y")
                    if output and output not in route:
                        route[output] = (current, instance)
                        pending.append(output)
        if target is None:
            raise circuit.ModelError(f"no shift path from net {net}")
        current, sink = target
        if sink:
            pins.add(sink)
        while route[current] is not None:
            previous, instance = route[current]
            pins.add((instance, "A"))
            pins.add((instance, "Y"))
            current = previous
    return pins


def enable_pins(model):
    """Pins of the scan_en network with the inversion parity from scan_en: buffers, flop SE and clock gate SE."""
    connections = model.netlist
    found = {}
    pending = [("scan_en", 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connections.sinks.get(net, []):
            cell = connections.cell_of[instance]
            if pin == "A" and PASS_CELL.match(cell):
                found[(instance, "A")] = parity
                output_parity = parity ^ bool(INVERTER.match(cell))
                found[(instance, "Y")] = output_parity
                output = connections.instance_pins[instance].get("Y")
                if output:
                    pending.append((output, output_parity))
            elif pin == "SE" and (circuit.SCAN_FLOP.match(cell) or circuit.CLOCK_GATE.match(cell)):
                found[(instance, pin)] = parity
    return found


def mark_shift(model, faults):
    """Flags the faults that break shifting, which only the chain test can settle.

    A capture pattern is loaded and unloaded through the chains, so a fault on the shift path, on a clock, or
    one that takes a scan enable low is outside the capture model. A scan enable stuck high does not stop a
    shift, so it stays with the capture patterns."""
    on_path = path_pins(model)
    enables = enable_pins(model)
    for fault in faults:
        key = (fault.instance, fault.pin)
        if fault.dead_clock or key in on_path:
            fault.shift = True
        elif key in enables and fault.value == enables[key]:
            fault.shift = True


def tied_values(model):
    """Node values that tie cells hold constant with every input unknown. A pin that only scan_mode holds is left to
    the protocol's classes, since it is testable with scan_mode free."""
    values = [None] * len(model.kind)
    for node, kind in enumerate(model.kind):
        sources = [values[source] for source in model.fanin[node]]
        if kind == circuit.INPUT:
            value = None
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
        elif kind == circuit.MUX:
            select, low, high = sources
            if select == 0:
                value = low
            elif select == 1:
                value = high
            else:
                value = low if low is not None and low == high else None
        values[node] = value
    return values


def collapse(model, faults):
    """Equivalence classes: an input fault whose value forces the single output of its cell, and the two ends of a
    net with one load that is no port."""
    parent = list(range(len(faults)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            if second < first:
                first, second = second, first
            parent[second] = first

    by_pin = {}
    for fault in faults:
        by_pin[(fault.instance, fault.pin, fault.value)] = fault.index

    connections = model.netlist
    forcing = {}
    for cell_name, instance, _ in model.top.instances:
        if instance not in connections.cell_of:
            continue
        cell = model.cells[cell_name]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if len(outputs) != 1 or cell.flop or cell.statetable or cell_name in circuit.MACROS or cell.buses:
            continue
        output = outputs[0]
        key = (liberty.base_name(cell_name), output)
        if key not in forcing:
            tree = liberty.parse_expression(cell.functions[output])
            names = liberty.variables(tree)
            found = []
            for index, name in enumerate(names):
                for value in (0, 1):
                    results = set()
                    for point in range(2 ** len(names)):
                        if (point >> index) & 1 != value:
                            continue
                        assignment = {other: (point >> position) & 1 for position, other in enumerate(names)}
                        results.add(circuit.evaluate_tree(tree, assignment))
                    if len(results) == 1:
                        found.append((name, value, results.pop()))
            forcing[key] = found
        for name, value, result in forcing[key]:
            first = by_pin.get((instance, name, value))
            second = by_pin.get((instance, output, result))
            if first is not None and second is not None:
                union(first, second)

    for net, driver in connections.driver.items():
        if driver[0] == "port":
            continue
        sinks = connections.sinks.get(net, [])
        if len(sinks) != 1 or connections.port_sinks.get(net):
            continue
        for value in (0, 1):
            first = by_pin.get((driver[0], driver[1], value))
            second = by_pin.get((sinks[0][0], sinks[0][1], value))
            if first is not None and second is not None:
                union(first, second)

    for fault in faults:
        fault.representative = find(fault.index)
    members = {}
    for fault in faults:
        members.setdefault(fault.representative, []).append(fault.index)
    return members


def structural_classes(model, faults, members):
    """Spare, tied, unused and locally redundant faults, a class taking the status when any member has it; shift
    flags spread the same way."""
    values = tied_values(model)
    masked = local_redundant(model, faults)
    connections = model.netlist
    for fault in faults:
        if fault.instance in model.spares:
            fault.status = "spare"
        elif fault.node is not None and values[fault.node] is not None and values[fault.node] == fault.value \
                and not fault.dead_clock:
            fault.status = "tied"
        elif fault.output:
            net = connections.instance_pins[fault.instance].get(fault.pin)
            if net is None or connections.load_count(net) == 0:
                fault.status = "unused"
        if fault.status is None and fault.index in masked:
            fault.status = "masked"
    for representative, indices in members.items():
        statuses = {faults[index].status for index in indices} - {None}
        shift = any(faults[index].shift for index in indices)
        dead = all(faults[index].dead_clock for index in indices)
        status = None
        for name in ("spare", "tied", "unused", "masked"):
            if name in statuses:
                status = name
                break
        for index in indices:
            faults[index].status = status
            faults[index].shift = shift
            faults[index].dead_clock = dead and shift
    return values


def enable_terminals(model):
    """For each pin of the scan_en network, the flop and clock gate SE pins that it feeds."""
    connections = model.netlist
    memo = {}

    def below(net):
        if net in memo:
            return memo[net]
        memo[net] = []
        found = []
        for instance, pin in connections.sinks.get(net, []):
            cell = connections.cell_of[instance]
            if pin == "A" and PASS_CELL.match(cell):
                output = connections.instance_pins[instance].get("Y")
                if output:
                    found += below(output)
            elif pin == "SE" and (circuit.SCAN_FLOP.match(cell) or circuit.CLOCK_GATE.match(cell)):
                found.append((instance, pin))
        memo[net] = found
        return found

    terminals = {}
    for key in enable_pins(model):
        instance, pin = key
        if pin == "SE":
            terminals[key] = [key]
        elif pin == "A":
            terminals[key] = below(connections.instance_pins[instance]["A"])
        else:
            terminals[key] = below(connections.instance_pins[instance]["Y"])
    return terminals


def local_redundant(model, faults):
    """Input faults that leave their cell's outputs unchanged for every value of the cell's input nets.

    Synthesis ties several pins of a wide cell to one net; a stuck pin that such a twin masks changes nothing
    anywhere, which is a proof of redundancy that needs no SAT call."""
    connections = model.netlist
    found = set()
    by_pin = {(fault.instance, fault.pin, fault.value): fault.index for fault in faults}
    trees = {}
    masked = {}
    for instance, cell_name in connections.cell_of.items():
        cell = model.cells[cell_name]
        if cell.flop or cell.statetable or cell_name in circuit.MACROS or not cell.functions:
            continue
        pins = connections.instance_pins[instance]
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        nets = [pins.get(pin) for pin in inputs]
        if len(set(nets)) == len(nets):
            continue
        key = liberty.base_name(cell_name)
        if key not in trees:
            trees[key] = {pin: liberty.parse_expression(text) for pin, text in cell.functions.items()}
        shape = tuple(nets.index(net) for net in nets)
        if (key, shape) not in masked:
            masked[(key, shape)] = masked_pins(trees[key], inputs, shape)
        for pin, value in masked[(key, shape)]:
            found.add(by_pin[(instance, pin, value)])
    return found


def masked_pins(trees, inputs, shape):
    """Pins and stuck values that change no output when inputs with the same shape index share a net."""
    groups = sorted(set(shape))
    result = []
    for position, pin in enumerate(inputs):
        if shape.count(shape[position]) < 2:
            continue
        for value in (0, 1):
            changed = False
            for point in range(2 ** len(groups)):
                group_value = {group: (point >> index) & 1 for index, group in enumerate(groups)}
                normal = {name: group_value[group] for name, group in zip(inputs, shape)}
                stuck = dict(normal)
                stuck[pin] = value
                if any(circuit.evaluate_tree(tree, normal) != circuit.evaluate_tree(tree, stuck)
                       for tree in trees.values()):
                    changed = True
                    break
            if not changed:
                result.append((pin, value))
    return result
