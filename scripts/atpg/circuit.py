import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import liberty
import netlist
import scan_bench

# node kinds, shared with faultsim.cpp
INPUT, CONST0, CONST1, XSOURCE, BUF, NOT, AND, OR, XOR, MUX = range(10)
KIND_NAMES = ["input", "const0", "const1", "xsource", "buf", "not", "and", "or", "xor", "mux"]

MACROS = ("fakeram7_256x34", "fakeram7_256x32")
CLOCKS = ("core_clk", "apb_clk")
CLOCK_PASS = re.compile(r"^(BUF|HB\d|CKBUF|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TEST_CONTROLS = ("scan_mode", "scan_en")


class ModelError(Exception):
    pass


class Model:
    def __init__(self):
        self.kind = []
        self.fanin = []
        self.name = []
        self.clock_node = []     # node carries a clock pulse, so any stuck value stops it
        self.inputs = {}         # port bit -> node
        self.outputs = {}        # port bit -> node (functional outputs; scan_out apart)
        self.scan_outs = {}      # chain -> node
        self.flops = []          # scan flops in chain order
        self.xsources = []
        self.pins = {}           # (instance, pin bit) -> node that carries the pin's value

    def add(self, kind, fanin=(), name="", clock=False):
        self.kind.append(kind)
        self.fanin.append(list(fanin))
        self.name.append(name)
        self.clock_node.append(clock)
        return len(self.kind) - 1


def pin_bits(cell, pin, connected):
    """Pin names of one connection, bit by bit; a bus pin gives pin[i] with the msb first."""
    if pin in cell.buses:
        width = cell.buses[pin]
        if len(connected) != width:
            raise ModelError(f"{cell.name}: bus {pin} connects {len(connected)} bits, not {width}")
        return [f"{pin}[{width - 1 - index}]" for index in range(width)]
    if len(connected) != 1:
        raise ModelError(f"{cell.name}: pin {pin} connects {len(connected)} bits")
    return [pin]


class Netlist:
    """Bit-level connectivity of the flat top, bus pins of the macros included."""

    def __init__(self, top, cells):
        self.top = top
        self.cells = cells
        self.cell_of = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.port_sinks = collections.defaultdict(list)
        self.instance_pins = {}
        self.input_ports = []
        self.output_ports = []
        for port in top.ports:
            for bit in top.port_bits(port):
                if top.direction[port] == "input":
                    self.input_ports.append(bit)
                    self.driver[bit] = ("port", bit)
                else:
                    self.output_ports.append(bit)
                    self.port_sinks[bit].append(bit)
        for cell_name, instance, pins in top.instances:
            if netlist.PHYSICAL.match(cell_name):
                continue
            cell = cells[cell_name]
            self.cell_of[instance] = cell_name
            connections = {}
            for pin, connected in pins.items():
                if pin not in cell.pins:
                    raise ModelError(f"{instance}: {cell_name} has no pin {pin}")
                if not connected:
                    continue
                for bit, net in zip(pin_bits(cell, pin, connected), connected):
                    connections[bit] = net
                    if net.startswith("1'b"):
                        raise ModelError(f"{instance}/{bit}: constant connection {net}")
                    if cell.pins[pin] == "output":
                        if net in self.driver:
                            raise ModelError(f"net {net} has two drivers")
                        self.driver[net] = (instance, bit)
                    else:
                        self.sinks[net].append((instance, bit))
            self.instance_pins[instance] = connections

    def load_count(self, net):
        return len(self.sinks.get(net, [])) + len(self.port_sinks.get(net, []))


def signal_pins(cell):
    """Every signal pin bit of a Liberty cell with its direction, in the cell's pin order."""
    found = []
    for pin, direction in cell.pins.items():
        if direction not in ("input", "output"):
            continue
        if pin in cell.buses:
            width = cell.buses[pin]
            found += [(f"{pin}[{width - 1 - index}]", direction) for index in range(width)]
        else:
            found.append((pin, direction))
    return found


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    results = [evaluate_tree(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def primes(table, count, polarity):
    """Prime implicants of a function that is unate with the given polarity of each input, as lists of (input, value)."""
    onset = {point for point in range(2 ** count) if table[point]}
    minimal = []
    for point in sorted(onset):
        lower = False
        for index in range(count):
            bit = (point >> index) & 1
            if bit == polarity[index] and (point ^ (1 << index)) in onset:
                lower = True
                break
        if not lower:
            minimal.append(point)
    found = set()
    for point in minimal:
        found.add(tuple((index, polarity[index]) for index in range(count) if (point >> index) & 1 == polarity[index]))
    return sorted(found)


def template(tree):
    """A small gate program for one cell output: (input names, [(kind, operands)]), operands ("in", i) or ("op", i).

    A unate function is rebuilt from its prime implicants, as a sum of products or a product of sums, whichever
    needs fewer gates, because the kit lists many functions as long expanded sums; other functions keep the
    Liberty expression."""
    names = variables(tree)
    count = len(names)
    table = [evaluate_tree(tree, {name: (point >> index) & 1 for index, name in enumerate(names)})
             for point in range(2 ** count)]
    polarity = []
    for index in range(count):
        rising = falling = False
        for point in range(2 ** count):
            if not (point >> index) & 1:
                low, high = table[point], table[point | (1 << index)]
                rising |= high > low
                falling |= low > high
        if rising and falling:
            polarity = None
            break
        polarity.append(0 if falling else 1)
    ops = []

    def literal(index, value, negated_cache):
        if value:
            return ("in", index)
        if index not in negated_cache:
            ops.append((NOT, [("in", index)]))
            negated_cache[index] = ("op", len(ops) - 1)
        return negated_cache[index]

    def combine(kind, operands):
        if len(operands) == 1:
            return operands[0]
        ops.append((kind, operands))
        return ("op", len(ops) - 1)

    if polarity is None or count == 0:
        cache = {}

        def walk(node):
            kind = node[0]
            if kind == "var":
                return ("in", names.index(node[1]))
            if kind == "const":
                ops.append((CONST1 if node[1] else CONST0, []))
                return ("op", len(ops) - 1)
            if kind == "not":
                inner = walk(node[1])
                if inner[0] == "in":
                    return literal(inner[1], 0, cache)
                ops.append((NOT, [inner]))
                return ("op", len(ops) - 1)
            operands = [walk(item) for item in node[1]]
            if kind == "xor":
                result = operands[0]
                for operand in operands[1:]:
                    ops.append((XOR, [result, operand]))
                    result = ("op", len(ops) - 1)
                return result
            return combine(AND if kind == "and" else OR, operands)

        output = walk(tree)
        if output[0] == "in":
            ops.append((BUF, [output]))
        return names, ops

    if all(table) or not any(table):
        ops.append((CONST1 if table[0] else CONST0, []))
        return names, ops

    complement = [1 - value for value in table]
    inverse = [1 - value for value in polarity]
    choices = []
    for negate_output in (False, True):
        for product_of_sums in (False, True):
            source = table if negate_output == product_of_sums else complement
            terms = primes(source, count, polarity if negate_output == product_of_sums else inverse)
            literal_flip = product_of_sums
            negated = {index for term in terms for index, value in term if value ^ literal_flip == 0}
            gates = len(negated) + sum(len(term) > 1 for term in terms) + (len(terms) > 1) + negate_output
            choices.append((gates, negate_output, product_of_sums, terms))
    gates, negate_output, product_of_sums, terms = min(choices, key=lambda item: item[0])
    cache = {}
    inner_kind, outer_kind = (OR, AND) if product_of_sums else (AND, OR)
    parts = []
    for term in terms:
        literals = [literal(index, value ^ product_of_sums, cache) for index, value in term]
        parts.append(combine(inner_kind, literals))
    output = combine(outer_kind, parts)
    if negate_output:
        ops.append((NOT, [output]))
        output = ("op", len(ops) - 1)
    if output[0] == "in":
        ops.append((BUF, [output]))
    return names, ops


def instantiate(model, program, pin_node):
    names, ops = program
    made = []
    for kind, operands in ops:
        sources = [pin_node[names[index]] if where == "in" else made[index] for where, index in operands]
        made.append(model.add(kind, sources))
    return made[-1]


def variables(tree):
    return liberty.variables(tree)


PROGRAMS = {}


def program_of(cell, pin, overrides):
    key = (liberty.base_name(cell.name), pin)
    if key not in PROGRAMS:
        text = overrides.get(key, cell.functions.get(pin) if pin in cell.functions else None)
        if pin == "next_state":
            text = overrides.get(key, cell.flop["next_state"])
        if text is None:
            raise ModelError(f"{cell.name}: output {pin} has no function")
        PROGRAMS[key] = template(liberty.parse_expression(text))
    return PROGRAMS[key]


def build(path, top_name, flow_home, held, overrides=None):
    """The capture model of one flat netlist. held maps input port bits to constants; None builds the free model."""
    overrides = overrides or {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 50000))
    modules = netlist.read(path)
    top = netlist.top_module(modules, top_name)
    used = sorted({cell for cell, _, _ in top.instances if not netlist.PHYSICAL.match(cell)})
    cells = liberty.load(flow_home, used, [name for name in MACROS if name in used])
    connections = Netlist(top, cells)

    model = Model()
    model.path = path
    model.top = top
    model.cells = cells
    model.netlist = connections
    model.input_ports = connections.input_ports
    model.output_ports = connections.output_ports
    pin_directions = {name: {pin: direction for pin, direction in cell.pins.items()} for name, cell in cells.items()}
    nets = netlist.Nets(top, pin_directions)
    model.spares, model.spare_problems = scan_bench.spare_cells(nets, pin_directions)

    # clock network: nets reached from the clock ports through buffers and clock gates
    clock_nets = {}
    pending = [(port, port) for port in CLOCKS]
    while pending:
        net, domain = pending.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = domain
        for instance, pin in connections.sinks.get(net, []):
            cell_name = connections.cell_of[instance]
            output = None
            if CLOCK_PASS.match(cell_name) and pin == "A":
                output = "Y"
            elif CLOCK_GATE.match(cell_name) and pin == "CLK":
                output = "GCLK"
            if output:
                target = connections.instance_pins[instance].get(output)
                if target:
                    pending.append((target, domain))
    model.clock_nets = clock_nets

    # net stems
    stem = {}
    for bit in connections.input_ports:
        stem[bit] = model.add(INPUT, name=bit, clock=bit in clock_nets)
        model.inputs[bit] = stem[bit]

    instances = [(cell, instance) for cell, instance, _ in top.instances if not netlist.PHYSICAL.match(cell)]
    pending_outputs = []
    for cell_name, instance in instances:
        cell = cells[cell_name]
        pins = connections.instance_pins[instance]
        if cell_name in MACROS:
            for bit, direction in signal_pins(cell):
                if direction == "output" and bit in pins:
                    stem[pins[bit]] = model.add(XSOURCE, name=f"{instance}/{bit}")
                    model.xsources.append(stem[pins[bit]])
            continue
        if cell.flop is not None:
            if instance in model.spares:
                continue
            output = [pin for pin, direction in cell.pins.items() if direction == "output"]
            for pin in output:
                if cell.functions.get(pin) not in (cell.flop["state"],):
                    raise ModelError(f"{cell_name}: output {pin} is not the flop's state")
                if pin not in pins:
                    continue
                if SCAN_FLOP.match(cell_name):
                    stem[pins[pin]] = model.add(INPUT, name=f"{instance}/{pin}")
                else:
                    stem[pins[pin]] = model.add(XSOURCE, name=f"{instance}/{pin}")
                    model.xsources.append(stem[pins[pin]])
            continue
        for pin, direction in cell.pins.items():
            if direction == "output" and pin in pins:
                pending_outputs.append((cell_name, instance, pin))

    # undriven nets read as unknown
    for net in list(connections.sinks) + list(connections.port_sinks):
        if net not in connections.driver and net not in stem:
            stem[net] = model.add(XSOURCE, name=net)
            model.xsources.append(stem[net])

    # each load pin reads its own branch where the net has more than one load
    def pin_node(instance, bit):
        key = (instance, bit)
        if key in model.pins:
            return model.pins[key]
        net = connections.instance_pins[instance][bit]
        if connections.load_count(net) > 1:
            node = model.add(BUF, [stem_of(net)], name=f"{instance}/{bit}", clock=net in clock_nets)
        else:
            node = stem_of(net)
        model.pins[key] = node
        return node

    # combinational outputs are compiled lazily, since a stem may be needed before its cell is reached
    output_cell = {}
    for cell_name, instance, pin in pending_outputs:
        output_cell[connections.instance_pins[instance][pin]] = (cell_name, instance, pin)
    building = set()

    def stem_of(net):
        if net in stem:
            return stem[net]
        if net not in output_cell:
            raise ModelError(f"net {net} has no driver")
        cell_name, instance, pin = output_cell[net]
        if net in building:
            raise ModelError(f"combinational loop through {instance}/{pin}")
        building.add(net)
        cell = cells[cell_name]
        clock = net in clock_nets
        if CLOCK_GATE.match(cell_name):
            enable_pins, table = liberty.statetable_enable(cell, "CLK")
            key = (liberty.base_name(cell_name), "enable")
            if key not in PROGRAMS:
                rows = [("and", [("var", name) if value else ("not", ("var", name))
                                 for name, value in zip(enable_pins, values)])
                        for values, result in sorted(table.items()) if result]
                PROGRAMS[key] = template(("or", rows) if rows else ("const", 0))
            program = PROGRAMS[key]
            enable = instantiate(model, program, {name: pin_node(instance, name) for name in program[0]})
            key = (liberty.base_name(cell_name), pin)
            if key not in PROGRAMS:
                PROGRAMS[key] = template(liberty.parse_expression(cell.state_functions.get(pin, "")))
            internal = cell.statetable[1][0]
            sources = {"CLK": pin_node(instance, "CLK"), internal: enable}
            node = instantiate(model, PROGRAMS[key], sources)
        elif clock and CLOCK_PASS.match(cell_name):
            node = model.add(BUF, [pin_node(instance, "A")])
        else:
            program = program_of(cell, pin, overrides)
            node = instantiate(model, program, {name: pin_node(instance, name) for name in program[0]})
        model.name[node] = f"{instance}/{pin}"
        model.clock_node[node] = clock
        stem[net] = node
        building.discard(net)
        return node

    for cell_name, instance, pin in pending_outputs:
        net = connections.instance_pins[instance][pin]
        stem_of(net)
        model.pins[(instance, pin)] = stem[net]
    for net, node in list(stem.items()):
        driver = connections.driver.get(net)
        if driver and driver[0] != "port":
            model.pins[driver] = node

    # scan chains and clock domains, traced as the scan bench traces them
    chains = []
    index = 0
    cache = {}
    while f"scan_in[{index}]" in connections.driver:
        flops, inversions, to_out = scan_bench.trace(nets, index)
        domains = {scan_bench.clock_source(nets, nets.net(flop, "CLK"), cache) for flop in flops}
        if len(domains) != 1 or None in domains:
            raise ModelError(f"chain {index}: flops on clocks {domains}")
        chains.append({"flops": flops, "inversions": inversions, "to_out": to_out, "clock": domains.pop()})
        index += 1
    model.chains = chains
    chained = {flop for chain in chains for flop in chain["flops"]}
    loose = sorted(instance for instance, cell_name in connections.cell_of.items()
                   if SCAN_FLOP.match(cell_name) and instance not in chained and instance not in model.spares)
    if loose:
        reason = f" ({model.spare_problems[loose[0]]})" if loose[0] in model.spare_problems else ""
        raise ModelError(f"{len(loose)} scan flops on no chain, first {loose[0]}{reason}")

    # next state of every scan flop, taken only when its clock pin pulses
    for chain_index, chain in enumerate(chains):
        total = chain["inversions"]
        for position, instance in enumerate(chain["flops"]):
            cell = cells[connections.cell_of[instance]]
            pins = connections.instance_pins[instance]
            state = model.pins[(instance, "QN")]
            program = program_of(cell, "next_state", overrides)
            next_state = instantiate(model, program, {name: pin_node(instance, name) for name in program[0]})
            clock_pin = cell.flop["clocked_on"]
            if clock_pin not in pins:
                raise ModelError(f"{instance}: clock pin {clock_pin} open")
            capture = model.add(MUX, [pin_node(instance, clock_pin), state, next_state], name=f"{instance}/next")
            model.flops.append({
                "instance": instance, "chain": chain_index, "position": position, "clock": chain["clock"],
                "state": state, "capture": capture, "next_state": next_state,
                "in_inversion": (total - (chain["to_out"][position] - 1)) % 2,
                "out_inversion": (chain["to_out"][position] - 1) % 2,
            })

    # every input pin gets its node, loads of nothing included
    for cell_name, instance in instances:
        cell = cells[cell_name]
        for bit, direction in signal_pins(cell):
            if direction == "input" and bit in connections.instance_pins[instance]:
                pin_node(instance, bit)

    for bit in connections.output_ports:
        node = stem_of(bit) if bit in output_cell or bit in stem else None
        if node is None:
            raise ModelError(f"output {bit} has no driver")
        match = re.match(r"^scan_out\[(\d+)\]$", bit)
        if match:
            model.scan_outs[int(match.group(1))] = node
        else:
            model.outputs[bit] = node

    order(model)
    return model


def order(model):
    """Renumbers the nodes in topological order and records each node's level and fanout."""
    count = len(model.kind)
    fanout = [[] for _ in range(count)]
    pending = [0] * count
    for node in range(count):
        for source in model.fanin[node]:
            fanout[source].append(node)
        pending[node] = len(model.fanin[node])
    ready = collections.deque(node for node in range(count) if pending[node] == 0)
    sequence = []
    while ready:
        node = ready.popleft()
        sequence.append(node)
        for target in fanout[node]:
            pending[target] -= 1
            if pending[target] == 0:
                ready.append(target)
    if len(sequence) != count:
        raise ModelError(f"{count - len(sequence)} nodes lie on a combinational loop")
    renumber = [0] * count
    for new, old in enumerate(sequence):
        renumber[old] = new
    model.renumber = renumber
    model.kind = [model.kind[old] for old in sequence]
    model.fanin = [[renumber[source] for source in model.fanin[old]] for old in sequence]
    model.name = [model.name[old] for old in sequence]
    model.clock_node = [model.clock_node[old] for old in sequence]
    model.inputs = {bit: renumber[node] for bit, node in model.inputs.items()}
    model.outputs = {bit: renumber[node] for bit, node in model.outputs.items()}
    model.scan_outs = {chain: renumber[node] for chain, node in model.scan_outs.items()}
    model.xsources = [renumber[node] for node in model.xsources]
    model.pins = {key: renumber[node] for key, node in model.pins.items()}
    for flop in model.flops:
        for key in ("state", "capture", "next_state"):
            flop[key] = renumber[flop[key]]
    model.fanout = [[] for _ in range(count)]
    for node in range(count):
        for source in model.fanin[node]:
            model.fanout[source].append(node)
    level = [0] * count
    for node in range(count):
        if model.fanin[node]:
            level[node] = 1 + max(level[source] for source in model.fanin[node])
    model.level = level
