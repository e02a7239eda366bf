#!/usr/bin/env python3

import argparse
import os
import re
import sys

import netlist
import scan_bench

CLOCKS = ("core_clk", "apb_clk")
BITS = re.compile(r"^[01X]*$")
PERIOD_NS = 10
SERIAL_PER_CLOCK = 8
MISMATCH_STOP = 100000


class PatternError(Exception):
    pass


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class PatternFile:
    """Header of a pattern file; the patterns themselves are read one at a time by patterns()."""

    HEADER = {"treatment", "seed", "control", "input", "hold", "output", "chain", "flop"}

    def __init__(self, path):
        if not os.path.isfile(path):
            raise PatternError(f"no pattern file at {path}")
        self.path = path
        self.treatment = None
        self.seed = None
        self.controls = {}
        self.inputs = []
        self.holds = {}
        self.outputs = []
        self.chains = {}
        self.flops = {}
        self.first_line = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "pattern":
                    self.first_line = number
                    break
                self.header_line(words, number)
        self.check_header()

    def fail(self, number, text):
        raise PatternError(f"{self.path}:{number}: {text}")

    def header_line(self, words, number):
        keyword = words[0]
        if keyword not in self.HEADER:
            self.fail(number, f"cannot parse '{' '.join(words)[:80]}'")
        if keyword == "treatment" and len(words) == 2 and words[1] in ("forced", "held"):
            self.treatment = words[1]
        elif keyword == "seed" and len(words) == 2 and words[1].lstrip("-").isdigit():
            self.seed = int(words[1])
        elif keyword == "control" and len(words) == 3 and words[2] in ("0", "1"):
            self.controls[words[1]] = words[2]
        elif keyword == "input" and len(words) == 2:
            self.inputs.append(words[1])
        elif keyword == "hold" and len(words) == 3 and words[2] in ("0", "1"):
            self.holds[words[1]] = words[2]
        elif keyword == "output" and len(words) == 2:
            self.outputs.append(words[1])
        elif keyword == "chain" and len(words) == 4 and words[1].isdigit() and words[2] in CLOCKS and words[3].isdigit():
            self.chains[int(words[1])] = (words[2], int(words[3]))
        elif keyword == "flop" and len(words) == 4 and words[1].isdigit() and words[2].isdigit():
            self.flops.setdefault(int(words[1]), {})[int(words[2])] = words[3]
        else:
            self.fail(number, f"cannot parse '{' '.join(words)[:80]}'")

    def check_header(self):
        if self.first_line is None:
            raise PatternError(f"{self.path}: no pattern")
        if self.treatment is None:
            raise PatternError(f"{self.path}: no treatment line")
        for name in ("scan_mode", "scan_en"):
            if name not in self.controls:
                raise PatternError(f"{self.path}: no control line for {name}")
        if self.controls["scan_mode"] != "1":
            raise PatternError(f"{self.path}: scan_mode is {self.controls['scan_mode']}, the test holds it at 1")
        for name, items in (("input", self.inputs), ("output", self.outputs)):
            if len(set(items)) != len(items):
                raise PatternError(f"{self.path}: an {name} line is repeated")
        both = set(self.inputs) & (set(self.holds) | set(self.controls))
        if both:
            raise PatternError(f"{self.path}: {sorted(both)[0]} is both set and held")
        if sorted(self.chains) != sorted(self.flops) or not self.chains:
            raise PatternError(f"{self.path}: chain lines {sorted(self.chains)} and flop lines of chains {sorted(self.flops)} differ")
        self.order = []
        for chain in sorted(self.chains):
            positions = self.flops[chain]
            if sorted(positions) != list(range(len(positions))) or len(positions) != self.chains[chain][1]:
                raise PatternError(f"{self.path}: chain {chain} has length {self.chains[chain][1]} "
                                   f"and {len(positions)} flop lines, positions not 0 to length - 1")
            self.order.extend(positions[position] for position in range(len(positions)))
        if len(set(self.order)) != len(self.order):
            raise PatternError(f"{self.path}: a flop stands on two flop lines")

    def patterns(self):
        """Yields (index, clock, in, load, out, unload) with every length and character checked."""
        sizes = {"in": len(self.inputs), "load": len(self.order), "out": len(self.outputs), "unload": len(self.order)}
        expected = 0
        current = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if number < self.first_line:
                    continue
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "pattern":
                    if current is not None:
                        yield self.finish(current, number, sizes)
                    if len(words) != 3 or not words[1].isdigit() or words[2] not in CLOCKS:
                        self.fail(number, f"cannot parse '{line.strip()[:80]}'")
                    if int(words[1]) != expected:
                        self.fail(number, f"pattern {words[1]} where pattern {expected} was due")
                    current = {"index": expected, "clock": words[2]}
                    expected += 1
                elif keyword in sizes and current is not None and len(words) <= 2:
                    value = words[1] if len(words) == 2 else ""
                    if keyword in current:
                        self.fail(number, f"second {keyword} line in pattern {current['index']}")
                    if not BITS.match(value) or len(value) != sizes[keyword]:
                        self.fail(number, f"{keyword} of pattern {current['index']} has {len(value)} characters "
                                          f"or a character other than 0, 1 and X, {sizes[keyword]} expected")
                    current[keyword] = value
                else:
                    self.fail(number, f"cannot parse '{line.strip()[:80]}'")
            if current is not None:
                yield self.finish(current, number + 1, sizes)

    def finish(self, current, number, sizes):
        for keyword, size in sizes.items():
            if keyword not in current:
                if size:
                    self.fail(number, f"pattern {current['index']} has no {keyword} line")
                current[keyword] = ""
        return current["index"], current["clock"], current["in"], current["load"], current["out"], current["unload"]


class Design:
    """The netlist's ports, its scan chains as traced, and what the testbench needs of every scan flop."""

    def __init__(self, path, top_name, flow_home, clocks):
        cells = netlist.flavour_cells(netlist.kit_cells(flow_home))
        self.top = netlist.top_module(netlist.read(path), top_name)
        for port in ("scan_en", "scan_mode", "scan_in", "scan_out") + CLOCKS:
            if port not in self.top.direction:
                raise PatternError(f"the netlist has no port {port}")
        self.nets = netlist.Nets(self.top, cells)
        self.chains = []
        cache = {}
        for index in range(len(clocks)):
            flops, inversions, to_out = scan_bench.trace(self.nets, index)
            sources = {scan_bench.clock_source(self.nets, self.nets.net(flop, "CLK"), cache) for flop in flops}
            if sources != {clocks[index]}:
                raise PatternError(f"chain {index} should shift on {clocks[index]}, its flops are clocked by {sorted(map(str, sources))}")
            # parities from scan_in to each flop's QN, and from its QN to scan_out
            into = [(inversions + 1 + bit) % 2 for bit in to_out]
            out = [bit ^ 1 for bit in to_out]
            self.chains.append({"clock": clocks[index], "flops": flops, "into": into, "out": out})
        self.flops = [flop for chain in self.chains for flop in chain["flops"]]
        stitched = set(self.flops)
        spares, _ = scan_bench.spare_cells(self.nets, cells)
        loose = [instance for cell, instance, _ in self.top.instances
                 if scan_bench.SCAN_FLOP.match(cell) and instance not in stitched and instance not in spares]
        if loose:
            raise PatternError(f"{len(loose)} scan flops are on no chain, such as {scan_bench.plain(loose[0])}")
        self.names = [scan_bench.plain(flop) for flop in self.flops]
        self.inputs = [bit for port in self.top.ports if self.top.direction[port] == "input" and port not in CLOCKS
                       for bit in self.top.port_bits(port)]
        self.outputs = [bit for port in self.top.ports if self.top.direction[port] != "input"
                        for bit in self.top.port_bits(port)]

    def state_path(self, flop):
        """The kit model instance inside a flop, below the wrapper that maps an LVT or SLVT name onto it."""
        cell = self.nets.cell_of[flop]
        inner = "" if cell.endswith("_ASAP7_75t_R") else ".flavour"
        return f"dut.{scan_bench.escaped(flop)}{inner}"

    def output_net(self, flop):
        net = self.nets.pins_of[flop].get("QN")
        if not net:
            raise PatternError(f"{scan_bench.plain(flop)} has no QN connection")
        return scan_bench.reference(self.top, net[-1])

    def match_chains(self, patterns):
        """Every difference between the file's chains and the traced ones, as text."""
        differences = []
        if sorted(patterns.chains) != list(range(len(self.chains))):
            return [f"the file lists chains {sorted(patterns.chains)}, the netlist has 0 to {len(self.chains) - 1}"]
        for index, chain in enumerate(self.chains):
            clock, length = patterns.chains[index]
            if clock != chain["clock"] or length != len(chain["flops"]):
                differences.append(f"chain {index}: {clock} and {length} flops in the file, "
                                   f"{chain['clock']} and {len(chain['flops'])} traced")
                continue
            for position, flop in enumerate(chain["flops"]):
                listed = patterns.flops[index][position]
                if listed != scan_bench.plain(flop):
                    differences.append(f"chain {index} position {position}: {listed} in the file, {scan_bench.plain(flop)} traced")
        return differences

    def placement(self, patterns):
        """For each testbench flop, its character in the file's load and unload strings."""
        where = {name: index for index, name in enumerate(patterns.order)}
        missing = [name for name in self.names if name not in where]
        extra = sorted(set(where) - set(self.names))
        if missing or extra:
            sample = (missing + extra)[0]
            raise PatternError(f"{patterns.path}: {len(missing)} scan flops of the netlist are not listed and "
                               f"{len(extra)} listed flops are not scan flops of the netlist, such as {sample}")
        return [where[name] for name in self.names]

    def stimulus(self, patterns):
        """For each testbench input bit, where its value comes from: ('in', index) or ('fixed', character)."""
        ports = set(self.inputs)
        for name in list(patterns.inputs) + list(patterns.holds) + list(patterns.controls):
            if name not in ports:
                raise PatternError(f"{patterns.path}: {name} is not an input of the netlist")
        for name in patterns.outputs:
            if name not in self.outputs or name.startswith("scan_out"):
                raise PatternError(f"{patterns.path}: {name} is not a measured output of the netlist")
        position = {name: index for index, name in enumerate(patterns.inputs)}
        sources = []
        unset = []
        for bit in self.inputs:
            if bit in position:
                sources.append(("in", position[bit]))
            elif bit in patterns.holds:
                sources.append(("fixed", patterns.holds[bit]))
            elif bit in patterns.controls:
                sources.append(("fixed", patterns.controls[bit]))
            elif split_bit(bit)[0] == "scan_in":
                sources.append(("fixed", "0"))
            else:
                unset.append(bit)
        if unset:
            raise PatternError(f"{patterns.path}: {len(unset)} inputs are neither set nor held, such as {unset[0]}")
        return sources


def convert(design, patterns, path, select=None):
    """Writes the patterns in the testbench's order, one line each; returns the count and the clocks."""
    places = design.placement(patterns)
    sources = design.stimulus(patterns)
    measured = {name: index for index, name in enumerate(patterns.outputs)}
    output_places = [measured.get(bit) for bit in design.outputs]
    written = []
    with open(path, "w") as handle:
        handle.write(f"patterns flops {len(design.flops)} inputs {len(design.inputs)} outputs {len(design.outputs)}\n")
        for index, clock, stimulus, load, out, unload in patterns.patterns():
            if select is not None and index not in select:
                continue
            inputs = "".join(stimulus[where] if kind == "in" else where for kind, where in sources)
            loads = "".join(load[where] for where in places)
            outputs = "".join("X" if where is None else out[where] for where in output_places)
            unloads = "".join(unload[where] for where in places)
            handle.write(f"{index} {CLOCKS.index(clock)} {inputs} {loads} {outputs or '-'} {unloads}\n")
            written.append((index, clock))
        handle.write("end\n")
    return written


def array(kind, name, values):
    return f"  localparam {kind} {name} [{len(values)}] = '{{{', '.join(str(value) for value in values)}}};\n"


def write_bench(design, path, parallel):
    top = design.top
    flops = len(design.flops)
    inputs = design.inputs
    outputs = design.outputs
    chains = design.chains
    starts = []
    for chain in chains:
        starts.append(sum(len(item["flops"]) for item in chains[:len(starts)]))
    longest = max(len(chain["flops"]) for chain in chains)
    scan_en = inputs.index("scan_en")
    scan_in = [inputs.index(f"scan_in[{index}]") for index in range(len(chains))]
    scan_out = [outputs.index(f"scan_out[{index}]") for index in range(len(chains))]
    half = PERIOD_NS / 2

    text = []
    text.append("// generated by scripts/pattern_bench.py\n")
    text.append("`timescale 1ns / 1ps\n\n")
    text.append(f"module {'parallel' if parallel else 'serial'}_tb;\n\n")
    text.append(f"  localparam int FLOPS = {flops};\n")
    text.append(f"  localparam int INPUTS = {len(inputs)};\n")
    text.append(f"  localparam int OUTPUTS = {len(outputs)};\n")
    text.append(f"  localparam int CHAINS = {len(chains)};\n")
    text.append(f"  localparam int LONGEST = {longest};\n")
    text.append(f"  localparam int SCAN_EN = {scan_en};\n")
    text.append(f"  localparam int MISMATCH_STOP = {MISMATCH_STOP};\n")
    text.append(array("int", "LENGTH", [len(chain["flops"]) for chain in chains]))
    text.append(array("int", "START", starts))
    text.append(array("int", "SCAN_IN", scan_in))
    text.append(array("int", "SCAN_OUT", scan_out))
    text.append(array("bit", "INTO", [bit for chain in chains for bit in chain["into"]]))
    text.append(array("bit", "OUT", [bit for chain in chains for bit in chain["out"]]))
    text.append("\n")
    text.append("  logic core_clk;\n  logic apb_clk;\n")
    text.append("  logic [INPUTS-1:0] drive;\n")
    text.append("  wire [OUTPUTS-1:0] seen;\n")
    text.append("  logic [FLOPS-1:0] load_value;\n")
    text.append("  logic [FLOPS-1:0] cell_state;\n")
    text.append("  logic [FLOPS-1:0] chain_state;\n")
    text.append("  string flop_name [FLOPS];\n")
    text.append("  string input_name [INPUTS];\n")
    text.append("  string output_name [OUTPUTS];\n")
    text.append("  longint errors, load_errors, output_bits, flop_bits, shifted_bits;\n")
    text.append("  int patterns;\n\n")

    connections = []
    for port in top.ports:
        if port in CLOCKS:
            connections.append(f"    .{port}({port})")
            continue
        bits = top.port_bits(port)
        if top.direction[port] == "input":
            indices = [inputs.index(bit) for bit in bits]
            vector = "drive"
        else:
            indices = [outputs.index(bit) for bit in bits]
            vector = "seen"
        if top.width[port] is None:
            connections.append(f"    .{port}({vector}[{indices[0]}])")
        elif indices == list(range(indices[0], indices[-1] - 1, -1)):
            connections.append(f"    .{port}({vector}[{indices[0]}:{indices[-1]}])")
        else:
            connections.append(f"    .{port}({{{', '.join(f'{vector}[{index}]' for index in indices)}}})")
    text.append(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n\n")

    # Sampled on demand: a continuous copy of every flop into one wide vector slowed shifting tenfold.
    text.append("  // each flop's QN as the cell shows it\n")
    text.append("  task automatic sample_cells();\n")
    for index, flop in enumerate(design.flops):
        text.append(f"    cell_state[{index}] = {design.state_path(flop)}.QN;\n")
    text.append("  endtask\n\n")
    text.append("  // each flop's QN as its net carries it down the chain, where a stuck output shows\n")
    text.append("  task automatic sample_chain();\n")
    for index, flop in enumerate(design.flops):
        text.append(f"    chain_state[{index}] = {design.output_net(flop)};\n")
    text.append("  endtask\n\n")

    text.append("  initial begin\n")
    for index, name in enumerate(design.names):
        text.append(f"    flop_name[{index}] = \"{name}\";\n")
    for index, name in enumerate(inputs):
        text.append(f"    input_name[{index}] = \"{name}\";\n")
    for index, name in enumerate(outputs):
        text.append(f"    output_name[{index}] = \"{name}\";\n")
    text.append("  end\n\n")

    if parallel:
        text.append("  // The kit's scan flop keeps its state in an unnamed sequential UDP, which no hierarchical name reaches.\n")
        text.append("  // The state is written through the UDP's own table instead, with its data net forced to the value\n")
        text.append("  // and its clock net forced through one rising edge. The serial testbench leaves these nets alone,\n")
        text.append("  // because a force on them slows every later clock edge about sixtyfold.\n")
        text.append("  task automatic load_state();\n")
        for index, flop in enumerate(design.flops):
            path_name = design.state_path(flop)
            text.append(f"    force {path_name}.int_fwire_d = load_value[{index}];\n")
            text.append(f"    force {path_name}.delayed_CLK = 1'b0;\n")
        text.append("    #0.01;\n")
        for flop in design.flops:
            text.append(f"    force {design.state_path(flop)}.delayed_CLK = 1'b1;\n")
        text.append("    #0.01;\n")
        for flop in design.flops:
            text.append(f"    release {design.state_path(flop)}.delayed_CLK;\n")
        for flop in design.flops:
            text.append(f"    release {design.state_path(flop)}.int_fwire_d;\n")
        text.append("    #0.01;\n")
        text.append("  endtask\n\n")

    text.append("  function automatic logic value(input byte character);\n")
    text.append("    return character == \"1\" ? 1'b1 : character == \"0\" ? 1'b0 : 1'bx;\n")
    text.append("  endfunction\n\n")

    text.append("  task automatic mismatch(input int pattern, input string kind, input string name, input byte expected, input logic seen_bit);\n")
    text.append("    errors++;\n")
    text.append("    $display(\"ERROR pattern %0d %s %s: expected %s, seen %b\", pattern, kind, name, string'(expected), seen_bit);\n")
    text.append("  endtask\n\n")

    text.append("  task automatic apply(input string stimulus, input bit shifting);\n")
    text.append("    for (int i = 0; i < INPUTS; i++) begin\n")
    text.append("      if (shifting && i == SCAN_EN) continue;\n")
    text.append("      drive[i] = value(stimulus[i]);\n")
    text.append("    end\n")
    text.append("  endtask\n\n")

    if parallel:
        text.append("  task automatic load(input int pattern, input string bits);\n")
        text.append("    for (int i = 0; i < FLOPS; i++) load_value[i] = value(bits[i]);\n")
        text.append("    load_state();\n")
        text.append("    check_load(pattern, bits);\n")
        text.append("  endtask\n\n")

    text.append("  task automatic check_load(input int pattern, input string bits);\n")
    text.append("    sample_cells();\n")
    text.append("    for (int i = 0; i < FLOPS; i++) begin\n")
    text.append("      if (bits[i] == \"X\") continue;\n")
    text.append("      if (cell_state[i] !== value(bits[i])) begin\n")
    text.append("        load_errors++;\n")
    text.append("        mismatch(pattern, \"load\", flop_name[i], bits[i], cell_state[i]);\n")
    text.append("      end\n")
    text.append("    end\n")
    text.append("  endtask\n\n")

    text.append("  task automatic compare_outputs(input int pattern, input string bits);\n")
    text.append("    if (bits == \"-\") return;\n")
    text.append("    for (int i = 0; i < OUTPUTS; i++) begin\n")
    text.append("      if (bits[i] == \"X\") continue;\n")
    text.append("      output_bits++;\n")
    text.append("      if (seen[i] !== value(bits[i])) mismatch(pattern, \"output\", output_name[i], bits[i], seen[i]);\n")
    text.append("    end\n")
    text.append("  endtask\n\n")

    text.append("  task automatic compare_flops(input int pattern, input string bits);\n")
    text.append("    sample_chain();\n")
    text.append("    for (int i = 0; i < FLOPS; i++) begin\n")
    text.append("      if (bits[i] == \"X\") continue;\n")
    text.append("      flop_bits++;\n")
    text.append("      if (chain_state[i] !== value(bits[i])) mismatch(pattern, \"flop\", flop_name[i], bits[i], chain_state[i]);\n")
    text.append("    end\n")
    text.append("  endtask\n\n")

    text.append("  task automatic capture(input int clock);\n")
    text.append(f"    #{half / 2};\n")
    text.append("    if (clock == 0) core_clk = 1'b1;\n")
    text.append("    else apb_clk = 1'b1;\n")
    text.append(f"    #{half};\n")
    text.append("    core_clk = 1'b0;\n    apb_clk = 1'b0;\n")
    text.append(f"    #{half / 2};\n")
    text.append("  endtask\n\n")

    text.append("  // one shift cycle, both clocks together\n")
    text.append("  task automatic shift_pulse();\n")
    text.append(f"    #{half / 2};\n")
    text.append("    core_clk = 1'b1;\n    apb_clk = 1'b1;\n")
    text.append(f"    #{half};\n")
    text.append("    core_clk = 1'b0;\n    apb_clk = 1'b0;\n")
    text.append(f"    #{half / 2};\n")
    text.append("  endtask\n\n")

    if parallel:
        text.append("  // every scan flop loaded in place, one capture pulse, every flop compared\n")
        text.append("  task automatic run_parallel(input int fd, input int first, input int last);\n")
        text.append("    int index, clock;\n")
        text.append("    string stimulus, loads, outputs, unloads;\n")
        text.append("    while (read_pattern(fd, index, clock, stimulus, loads, outputs, unloads)) begin\n")
        text.append("      if (index < first || (last >= 0 && index > last)) continue;\n")
        text.append("      apply(stimulus, 1'b0);\n")
        text.append("      #1;\n")
        text.append("      load(index, loads);\n")
        text.append(f"      #{half};\n")
        text.append("      compare_outputs(index, outputs);\n")
        text.append("      capture(clock);\n")
        text.append("      compare_flops(index, unloads);\n")
        text.append("      patterns++;\n")
        text.append("      if (errors > MISMATCH_STOP) begin\n")
        text.append("        $display(\"ERROR stopped after pattern %0d with %0d mismatches\", index, errors);\n")
        text.append("        break;\n")
        text.append("      end\n")
        text.append("    end\n")
        text.append("  endtask\n\n")

    else:
        text.append("  // Patterns shift in through the chains while the one before shifts out. Every chain takes LONGEST\n")
        text.append("  // cycles, so the bits of a shorter chain that leave it past its length are not compared.\n")
        text.append("  task automatic run_serial(input int fd);\n")
        text.append("    int index, clock, previous;\n")
        text.append("    bit more, have_previous;\n")
        text.append("    string stimulus, loads, outputs, unloads, previous_unloads;\n")
        text.append("    logic expected, data;\n")
        text.append("    int flop;\n")
        text.append("    have_previous = 0;\n")
        text.append("    drive[SCAN_EN] = 1'b1;\n")
        text.append("    do begin\n")
        text.append("      more = read_pattern(fd, index, clock, stimulus, loads, outputs, unloads);\n")
        text.append("      for (int cycle = 0; cycle < LONGEST; cycle++) begin\n")
        text.append("        for (int chain = 0; chain < CHAINS; chain++) begin\n")
        text.append("          if (have_previous && cycle < LENGTH[chain]) begin\n")
        text.append("            flop = START[chain] + LENGTH[chain] - 1 - cycle;\n")
        text.append("            if (previous_unloads[flop] != \"X\") begin\n")
        text.append("              expected = value(previous_unloads[flop]) ^ OUT[flop];\n")
        text.append("              shifted_bits++;\n")
        text.append("              if (seen[SCAN_OUT[chain]] !== expected) begin\n")
        text.append("                errors++;\n")
        text.append("                $display(\"ERROR pattern %0d scan_out[%0d] shift %0d (flop %s): expected %b, seen %b\",\n")
        text.append("                         previous, chain, cycle, flop_name[flop], expected, seen[SCAN_OUT[chain]]);\n")
        text.append("              end\n")
        text.append("            end\n")
        text.append("          end\n")
        text.append("          data = 1'b0;\n")
        text.append("          if (more && LONGEST - 1 - cycle < LENGTH[chain]) begin\n")
        text.append("            flop = START[chain] + LONGEST - 1 - cycle;\n")
        text.append("            if (loads[flop] != \"X\") data = value(loads[flop]) ^ INTO[flop];\n")
        text.append("          end\n")
        text.append("          drive[SCAN_IN[chain]] = data;\n")
        text.append("        end\n")
        text.append("        shift_pulse();\n")
        text.append("      end\n")
        text.append("      if (!more) break;\n")
        text.append("      check_load(index, loads);\n")
        text.append("      apply(stimulus, 1'b1);\n")
        text.append("      drive[SCAN_EN] = value(stimulus[SCAN_EN]);\n")
        text.append(f"      #{half};\n")
        text.append("      compare_outputs(index, outputs);\n")
        text.append("      capture(clock);\n")
        text.append("      drive[SCAN_EN] = 1'b1;\n")
        text.append("      previous = index;\n")
        text.append("      previous_unloads = unloads;\n")
        text.append("      have_previous = 1;\n")
        text.append("      patterns++;\n")
        text.append("    end while (1);\n")
        text.append("  endtask\n\n")

    text.append("  function automatic bit read_pattern(input int fd, output int index, output int clock, output string stimulus,\n")
    text.append("                                      output string loads, output string outputs, output string unloads);\n")
    text.append("    string word;\n")
    text.append("    if ($fscanf(fd, \"%s\", word) != 1) begin\n")
    text.append("      $error(\"PATTERNS FAIL: the pattern data ends without its end line\");\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    if (word == \"end\") return 0;\n")
    text.append("    index = word.atoi();\n")
    text.append("    if ($fscanf(fd, \"%d %s %s %s %s\", clock, stimulus, loads, outputs, unloads) != 5\n")
    text.append("        || stimulus.len() != INPUTS || loads.len() != FLOPS || unloads.len() != FLOPS\n")
    text.append("        || (outputs != \"-\" && outputs.len() != OUTPUTS)) begin\n")
    text.append("      $error(\"PATTERNS FAIL: pattern data after pattern %0d cannot be read\", index);\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    return 1;\n")
    text.append("  endfunction\n\n")

    mode = "parallel" if parallel else "serial"
    text.append("  initial begin\n")
    text.append("    string data;\n")
    text.append("    int fd, flops, inputs, outputs, first, last;\n")
    text.append("    errors = 0;\n    load_errors = 0;\n    output_bits = 0;\n    flop_bits = 0;\n    shifted_bits = 0;\n    patterns = 0;\n")
    text.append("    core_clk = 1'b0;\n    apb_clk = 1'b0;\n    drive = '0;\n")
    text.append("    if (!$value$plusargs(\"data=%s\", data)) begin\n")
    text.append("      $error(\"PATTERNS FAIL: no +data= file\");\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    fd = $fopen(data, \"r\");\n")
    text.append("    if (fd == 0) begin\n")
    text.append("      $error(\"PATTERNS FAIL: cannot open %s\", data);\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    if ($fscanf(fd, \"patterns flops %d inputs %d outputs %d\", flops, inputs, outputs) != 3\n")
    text.append("        || flops != FLOPS || inputs != INPUTS || outputs != OUTPUTS) begin\n")
    text.append("      $error(\"PATTERNS FAIL: %s was not written for this testbench\", data);\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    #1;\n")
    if parallel:
        text.append("    if (!$value$plusargs(\"first=%d\", first)) first = 0;\n")
        text.append("    if (!$value$plusargs(\"last=%d\", last)) last = -1;\n")
        text.append("    run_parallel(fd, first, last);\n")
    else:
        text.append("    run_serial(fd);\n")
    text.append("    if (patterns == 0) begin\n")
    text.append("      errors++;\n")
    text.append("      $display(\"ERROR no pattern was run\");\n")
    text.append("    end\n")
    text.append("    if (errors == 0)\n")
    text.append(f"      $display(\"PATTERNS PASS {mode}: %0d patterns, %0d bits compared (%0d output, %0d flop, %0d shifted out)\",\n")
    text.append("               patterns, output_bits + flop_bits + shifted_bits, output_bits, flop_bits, shifted_bits);\n")
    text.append("    else\n")
    text.append(f"      $error(\"PATTERNS FAIL {mode}: %0d mismatches (%0d on load) in %0d patterns, %0d bits compared (%0d output, %0d flop, %0d shifted out)\",\n")
    text.append("             errors, load_errors, patterns, output_bits + flop_bits + shifted_bits, output_bits, flop_bits, shifted_bits);\n")
    text.append("    $finish;\n")
    text.append("  end\n\n")
    text.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("".join(text))


def serial_sample(patterns, count):
    """The first pattern and patterns spread evenly over the file, count of each capture clock."""
    by_clock = {clock: [] for clock in CLOCKS}
    for index, clock, *_ in patterns.patterns():
        by_clock[clock].append(index)
    chosen = set()
    for clock, indices in by_clock.items():
        if len(indices) < count:
            raise PatternError(f"{patterns.path}: {len(indices)} patterns capture on {clock}, the serial check needs {count}")
        step = len(indices) / count
        picks = [indices[int(step * slot)] for slot in range(count)]
        chosen.update(picks)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--clock", action="append", default=[], help="CLOCK:FIRST-LAST, the chains on that clock")
    parser.add_argument("--count", type=int, default=17)
    parser.add_argument("--patterns", action="append", default=[], help="pattern file for the parallel check")
    parser.add_argument("--serial", action="append", default=[], help="pattern file for the serial check")
    parser.add_argument("--serial-per-clock", type=int, default=SERIAL_PER_CLOCK)
    parser.add_argument("--include", type=int, action="append", default=[], help="pattern that the serial sample must hold")
    parser.add_argument("--runs", type=int, default=1, help="parallel runs that share each file's patterns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        clocks = scan_bench.expected_clocks(arguments.clock, arguments.count)
        design = Design(arguments.netlist, arguments.top, arguments.flow_home, clocks)
        os.makedirs(arguments.out, exist_ok=True)
        write_bench(design, os.path.join(arguments.out, "parallel_tb.sv"), True)
        write_bench(design, os.path.join(arguments.out, "serial_tb.sv"), False)
        print(f"pattern bench: {len(design.flops)} scan flops on {len(design.chains)} chains, "
              f"{len(design.inputs)} inputs, {len(design.outputs)} outputs")
        for path in arguments.patterns:
            patterns = PatternFile(path)
            name = os.path.splitext(os.path.basename(path))[0]
            differences = design.match_chains(patterns)
            written = convert(design, patterns, os.path.join(arguments.out, f"{name}.parallel.dat"))
            with open(os.path.join(arguments.out, f"{name}.slices"), "w") as handle:
                for run in range(arguments.runs):
                    first = len(written) * run // arguments.runs
                    last = len(written) * (run + 1) // arguments.runs - 1
                    if last >= first:
                        handle.write(f"{written[first][0]} {written[last][0]}\n")
            counts = {clock: sum(1 for _, item in written if item == clock) for clock in CLOCKS}
            print(f"pattern bench: {name} ({patterns.treatment}): {len(written)} patterns, "
                  + ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCKS)
                  + f", {len(patterns.inputs)} inputs set, {len(patterns.holds)} held, {len(patterns.outputs)} outputs measured"
                  + (f", chain order differs from the trace in {len(differences)} places" if differences else ""))
        for path in arguments.serial:
            patterns = PatternFile(path)
            name = os.path.splitext(os.path.basename(path))[0]
            problems = design.match_chains(patterns)
            report = os.path.join(arguments.out, f"{name}.serial.problems")
            data = os.path.join(arguments.out, f"{name}.serial.dat")
            for stale in (report, data):
                if os.path.exists(stale):
                    os.remove(stale)
            if not problems:
                try:
                    sample = serial_sample(patterns, arguments.serial_per_clock) | set(arguments.include)
                except PatternError as error:
                    problems = [str(error)]
            if problems:
                # the parallel data stays usable, and the serial check fails on this report
                with open(report, "w") as handle:
                    handle.write("".join(f"{line}\n" for line in problems))
                print(f"pattern bench: {name}: no serial data written, {len(problems)} problems, such as {problems[0]}")
                continue
            written = convert(design, patterns, data, sample)
            missing = sorted(sample - {index for index, _ in written})
            if missing:
                raise PatternError(f"{path}: no pattern {missing[0]}")
            counts = {clock: sum(1 for _, item in written if item == clock) for clock in CLOCKS}
            print(f"pattern bench: {name} serial sample of {len(written)} patterns ("
                  + ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCKS)
                  + f"): {' '.join(str(index) for index, _ in written)}")
    except (PatternError, scan_bench.ChainError, netlist.NetlistError) as error:
        print(f"pattern bench: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
