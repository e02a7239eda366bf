#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

import netlist
import pattern_bench
import scan_bench

CLOCKS = pattern_bench.CLOCKS
RESETS = ("core_rst_n", "apb_rst_n")
SHIFT_PERIOD_NS = 10
SETTLE_NS = 10
SERIAL_PER_CLOCK = 8
MISMATCH_STOP = 100000


class AtspeedError(Exception):
    pass


def read_mask(path):
    """Masked flops of the mask list, each with its reason."""
    if not os.path.isfile(path):
        raise AtspeedError(f"no mask list at {path}")
    masked = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2:
                raise AtspeedError(f"{path}:{number}: '{line.strip()[:80]}' gives no reason")
            if words[0] in masked:
                raise AtspeedError(f"{path}:{number}: {words[0]} is listed twice")
            masked[words[0]] = " ".join(words[1:])
    return masked


class AtspeedFile(pattern_bench.PatternFile):
    """Header of an at-speed pattern file; patterns() reads the patterns one at a time."""

    HEADER = (pattern_bench.PatternFile.HEADER - {"output"}) | {"period", "mask"}

    def __init__(self, path):
        self.periods = {}
        self.masks = []
        super().__init__(path)

    def header_line(self, words, number):
        keyword = words[0]
        if keyword == "treatment":
            if len(words) != 2 or words[1] != "atspeed":
                self.fail(number, f"treatment '{' '.join(words[1:])}', an at-speed file has treatment atspeed")
            self.treatment = "atspeed"
        elif keyword == "period":
            if len(words) != 3 or words[1] not in CLOCKS or not words[2].isdigit() or int(words[2]) == 0:
                self.fail(number, f"cannot parse '{' '.join(words)[:80]}'")
            self.periods[words[1]] = int(words[2])
        elif keyword == "mask":
            if len(words) != 2:
                self.fail(number, f"cannot parse '{' '.join(words)[:80]}'")
            self.masks.append(words[1])
        else:
            super().header_line(words, number)

    def check_header(self):
        super().check_header()
        if self.controls["scan_en"] != "0":
            raise AtspeedError(f"{self.path}: scan_en is {self.controls['scan_en']} between the pulses, the protocol holds it at 0")
        for name in RESETS:
            if self.holds.get(name) != "1":
                raise AtspeedError(f"{self.path}: {name} is not held at 1")
        for clock in CLOCKS:
            if clock not in self.periods:
                raise AtspeedError(f"{self.path}: no period line for {clock}")
        if len(set(self.masks)) != len(self.masks):
            raise AtspeedError(f"{self.path}: a mask line is repeated")
        listed = set(self.order)
        for name in self.masks:
            if name not in listed:
                raise AtspeedError(f"{self.path}: masked flop {name} stands on no flop line")
        self.masked_places = sorted(self.order.index(name) for name in self.masks)

    def patterns(self):
        """Yields (index, clock, in, load, launch, unload) with every length and character checked."""
        sizes = {"in": len(self.inputs), "load": len(self.order), "launch": len(self.order), "unload": len(self.order)}
        expected = 0
        current = None
        number = self.first_line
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
                    if not pattern_bench.BITS.match(value) or len(value) != sizes[keyword]:
                        self.fail(number, f"{keyword} of pattern {current['index']} has {len(value)} characters "
                                          f"or a character other than 0, 1 and X, {sizes[keyword]} expected")
                    if keyword == "in" and "X" in value:
                        self.fail(number, f"in line of pattern {current['index']} holds an X")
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
        for place in self.masked_places:
            if current["unload"][place] != "X":
                self.fail(number, f"pattern {current['index']} expects {current['unload'][place]} at masked flop "
                                  f"{self.order[place]}, where the unload line must hold X")
        return (current["index"], current["clock"], current["in"], current["load"], current["launch"],
                current["unload"])


def check_mask(design, patterns, mask_path):
    """The mask list must name scan flops on the chains, and exactly the file's mask lines."""
    masked = read_mask(mask_path)
    known = set(design.names)
    strangers = [name for name in masked if name not in known]
    if strangers:
        raise AtspeedError(f"{mask_path}: {strangers[0]} is not a scan flop on a chain of the netlist"
                           + (f", and {len(strangers) - 1} more names are not" if len(strangers) > 1 else ""))
    listed = set(patterns.masks)
    if listed != set(masked):
        missing = sorted(set(masked) - listed)
        extra = sorted(listed - set(masked))
        raise AtspeedError(f"{patterns.path}: the mask lines differ from {mask_path}: "
                           f"{len(missing)} listed flops not masked in the file{' (' + missing[0] + ')' if missing else ''}, "
                           f"{len(extra)} masked in the file but not listed{' (' + extra[0] + ')' if extra else ''}")
    return masked


def convert(design, patterns, path, select=None):
    """Writes the patterns in the testbench's order, masked flops as X; returns [(index, clock)]."""
    places = design.placement(patterns)
    sources = design.stimulus(patterns)
    masked = set(patterns.masks)
    kept = [where if patterns.order[where] not in masked else None for where in places]
    written = []
    with open(path, "w") as handle:
        handle.write(f"atspeed flops {len(design.flops)} inputs {len(design.inputs)} "
                     + " ".join(f"{clock} {patterns.periods[clock]}" for clock in CLOCKS) + "\n")
        for index, clock, stimulus, load, launch, unload in patterns.patterns():
            if select is not None and index not in select:
                continue
            inputs = "".join(stimulus[where] if kind == "in" else where for kind, where in sources)
            loads = "".join(load[where] for where in places)
            launches = "".join("X" if where is None else launch[where] for where in kept)
            unloads = "".join("X" if where is None else unload[where] for where in kept)
            handle.write(f"{index} {CLOCKS.index(clock)} {inputs} {loads} {launches} {unloads}\n")
            written.append((index, clock))
        handle.write("end\n")
    return written


def write_slices(data, written, size):
    """Cuts the written patterns into runs of at most size patterns, each with a data file of its own, because
    a run's memory grows with each in-place load (about 12 MB a pattern) and a run that skips to its first
    pattern reads all the lines before it."""
    stem = data[:-len(".dat")] if data.endswith(".dat") else data
    with open(data) as source, open(f"{stem}.slices", "w") as slices:
        header = source.readline()
        for number, start in enumerate(range(0, len(written), size), 1):
            part = written[start:start + size]
            with open(f"{stem}.{number}.dat", "w") as handle:
                handle.write(header)
                for _ in part:
                    handle.write(source.readline())
                handle.write("end\n")
            slices.write(f"{part[0][0]} {part[-1][0]}\n")


def connections(design):
    top = design.top
    lines = []
    for port in top.ports:
        if port in CLOCKS:
            lines.append(f"    .{port}({port})")
            continue
        bits = top.port_bits(port)
        if top.direction[port] == "input":
            indices = [design.inputs.index(bit) for bit in bits]
            vector = "drive"
        else:
            indices = [design.outputs.index(bit) for bit in bits]
            vector = "seen"
        if top.width[port] is None:
            lines.append(f"    .{port}({vector}[{indices[0]}])")
        elif indices == list(range(indices[0], indices[-1] - 1, -1)):
            lines.append(f"    .{port}({vector}[{indices[0]}:{indices[-1]}])")
        else:
            lines.append(f"    .{port}({{{', '.join(f'{vector}[{index}]' for index in indices)}}})")
    return f"  {top.name} dut (\n" + ",\n".join(lines) + "\n  );\n\n"


def write_bench(design, path, mode, probes=()):
    """mode is inplace or serial; probes are netlist bits whose values before the launch and before the
    capture edge the in-place testbench prints for every pattern."""
    flops = len(design.flops)
    inputs = design.inputs
    outputs = design.outputs
    chains = design.chains
    starts = [sum(len(item["flops"]) for item in chains[:index]) for index in range(len(chains))]
    name = f"atspeed_{mode}_tb"
    array = pattern_bench.array

    text = []
    text.append("// generated by scripts/atspeed_bench.py\n")
    text.append("`timescale 1ns / 1ps\n\n")
    text.append(f"module {name};\n\n")
    text.append(f"  localparam int FLOPS = {flops};\n")
    text.append(f"  localparam int INPUTS = {len(inputs)};\n")
    text.append(f"  localparam int OUTPUTS = {len(outputs)};\n")
    text.append(f"  localparam int CHAINS = {len(chains)};\n")
    text.append(f"  localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};\n")
    text.append(f"  localparam int SCAN_EN = {inputs.index('scan_en')};\n")
    text.append(f"  localparam int MISMATCH_STOP = {MISMATCH_STOP};\n")
    text.append(f"  localparam int PROBES = {len(probes)};\n")
    text.append(f"  localparam int PROBE_BITS = {max(len(probes), 1)};\n")
    text.append(array("int", "LENGTH", [len(chain["flops"]) for chain in chains]))
    text.append(array("int", "START", starts))
    text.append(array("int", "SCAN_IN", [inputs.index(f"scan_in[{index}]") for index in range(len(chains))]))
    text.append(array("int", "SCAN_OUT", [outputs.index(f"scan_out[{index}]") for index in range(len(chains))]))
    text.append(array("bit", "INTO", [bit for chain in chains for bit in chain["into"]]))
    text.append(array("bit", "OUT", [bit for chain in chains for bit in chain["out"]]))
    text.append("\n")
    text.append("  logic core_clk;\n  logic apb_clk;\n")
    text.append("  logic [INPUTS-1:0] drive;\n")
    text.append("  wire [OUTPUTS-1:0] seen;\n")
    text.append("  logic [FLOPS-1:0] load_value;\n")
    text.append("  logic [FLOPS-1:0] cell_state;\n")
    text.append("  logic [FLOPS-1:0] chain_state;\n")
    text.append("  logic [PROBE_BITS-1:0] probe_before;\n")
    text.append("  logic [PROBE_BITS-1:0] probe_after;\n")
    text.append("  string flop_name [FLOPS];\n")
    text.append("  int period_ps [2];\n")
    text.append("  longint errors, load_errors, launch_errors, launch_bits, capture_bits;\n")
    text.append("  int patterns;\n\n")
    text.append(connections(design))

    text.append("  // each flop's QN as the cell shows it\n")
    text.append("  task automatic sample_cells();\n")
    for index, flop in enumerate(design.flops):
        text.append(f"    cell_state[{index}] = {design.state_path(flop)}.QN;\n")
    text.append("  endtask\n\n")
    text.append("  // each flop's QN as its net carries it down the chain\n")
    text.append("  task automatic sample_chain();\n")
    for index, flop in enumerate(design.flops):
        text.append(f"    chain_state[{index}] = {design.output_net(flop)};\n")
    text.append("  endtask\n\n")

    text.append("  task automatic sample_probes(output logic [PROBE_BITS-1:0] values);\n")
    text.append("    values = '0;\n")
    for index, bit in enumerate(probes):
        text.append(f"    values[{index}] = {scan_bench.reference(design.top, bit)};\n")
    text.append("  endtask\n\n")

    text.append("  initial begin\n")
    for index, flop_name in enumerate(design.names):
        text.append(f"    flop_name[{index}] = \"{flop_name}\";\n")
    text.append("  end\n\n")

    if mode == "inplace":
        text.append("  // The kit's scan flop keeps its state in an unnamed UDP, so the state is written through the UDP's\n")
        text.append("  // own table: its data net and its clock net are forced once, to the load and a load clock while\n")
        text.append("  // loading is set and to the cell's own values otherwise, because a force and release for each load\n")
        text.append("  // took nearly twice as long.\n")
        text.append("  logic loading, load_clock;\n")
        text.append("  initial begin\n")
        text.append("    loading = 1'b0;\n")
        text.append("    load_clock = 1'b0;\n")
        for index, flop in enumerate(design.flops):
            path_name = design.state_path(flop)
            text.append(f"    force {path_name}.int_fwire_d = loading ? load_value[{index}]\n"
                        f"      : ({path_name}.int_fwire_0 | {path_name}.int_fwire_1 | {path_name}.int_fwire_2);\n")
            text.append(f"    force {path_name}.delayed_CLK = loading ? load_clock : {path_name}.CLK;\n")
        text.append("  end\n\n")
        text.append("  task automatic load_state();\n")
        text.append("    loading = 1'b1;\n")
        text.append("    #0.01;\n")
        text.append("    load_clock = 1'b1;\n")
        text.append("    #0.01;\n")
        text.append("    loading = 1'b0;\n")
        text.append("    load_clock = 1'b0;\n")
        text.append("    #0.01;\n")
        text.append("  endtask\n\n")

    text.append("  // The faulty netlist copies hold one transition element, which the testbench tells when the launch\n")
    text.append("  // and capture edges come, because a clock of its own would also act at the launch edge.\n")
    text.append("`ifdef ATSPEED_FAULT\n")
    text.append("  task automatic fault_before();\n    dut.atspeed_fault.before_launch();\n  endtask\n")
    text.append("  task automatic fault_start();\n    dut.atspeed_fault.before_capture();\n  endtask\n")
    text.append("  task automatic fault_end();\n    dut.atspeed_fault.after_capture();\n  endtask\n")
    text.append("`else\n")
    text.append("  task automatic fault_before();\n  endtask\n")
    text.append("  task automatic fault_start();\n  endtask\n")
    text.append("  task automatic fault_end();\n  endtask\n")
    text.append("`endif\n\n")

    text.append("  function automatic logic value(input byte character);\n")
    text.append("    return character == \"1\" ? 1'b1 : character == \"0\" ? 1'b0 : 1'bx;\n")
    text.append("  endfunction\n\n")

    text.append("  function automatic real ns(input int ps);\n")
    text.append("    return ps / 1000.0;\n")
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

    text.append("  task automatic compare_launch(input int pattern, input string bits);\n")
    text.append("    sample_chain();\n")
    text.append("    for (int i = 0; i < FLOPS; i++) begin\n")
    text.append("      if (bits[i] == \"X\") continue;\n")
    text.append("      launch_bits++;\n")
    text.append("      if (chain_state[i] !== value(bits[i])) begin\n")
    text.append("        launch_errors++;\n")
    text.append("        mismatch(pattern, \"launch\", flop_name[i], bits[i], chain_state[i]);\n")
    text.append("      end\n")
    text.append("    end\n")
    text.append("  endtask\n\n")

    text.append("  task automatic set_clock(input int clock, input logic level);\n")
    text.append("    if (clock == 0) core_clk = level;\n")
    text.append("    else apb_clk = level;\n")
    text.append("  endtask\n\n")

    text.append("  // launch and capture at the clock's own period, the other clock low\n")
    text.append("  task automatic pulse_pair(input int pattern, input int clock, input string launch);\n")
    text.append("    int high, low;\n")
    text.append("    high = period_ps[clock] / 2;\n")
    text.append("    low = period_ps[clock] - high;\n")
    text.append("    sample_probes(probe_before);\n")
    text.append("    fault_before();\n")
    text.append("    set_clock(clock, 1'b1);\n")
    text.append("    #(ns(high));\n")
    text.append("    set_clock(clock, 1'b0);\n")
    text.append("    #(ns(low / 2));\n")
    text.append("    compare_launch(pattern, launch);\n")
    text.append("    sample_probes(probe_after);\n")
    text.append("    for (int i = 0; i < PROBES; i++) $display(\"PROBE pattern %0d site %0d before %b after %b\", pattern, i, probe_before[i], probe_after[i]);\n")
    text.append("    fault_start();\n")
    text.append("    #(ns(low - low / 2));\n")
    text.append("    set_clock(clock, 1'b1);\n")
    text.append("    #(ns(high / 2));\n")
    text.append("    fault_end();\n")
    text.append("    #(ns(high - high / 2));\n")
    text.append("    set_clock(clock, 1'b0);\n")
    text.append("  endtask\n\n")

    text.append("  // one shift cycle at 100 MHz, both clocks together\n")
    text.append("  task automatic shift_pulse();\n")
    text.append(f"    #{SHIFT_PERIOD_NS / 4};\n")
    text.append("    core_clk = 1'b1;\n    apb_clk = 1'b1;\n")
    text.append(f"    #{SHIFT_PERIOD_NS / 2};\n")
    text.append("    core_clk = 1'b0;\n    apb_clk = 1'b0;\n")
    text.append(f"    #{SHIFT_PERIOD_NS / 4};\n")
    text.append("  endtask\n\n")

    if mode == "inplace":
        text.append("  // every scan flop loaded in place, launch and capture, every flop compared\n")
        text.append("  task automatic run_inplace(input int fd, input int first, input int last);\n")
        text.append("    int index, clock;\n")
        text.append("    string stimulus, loads, launches, unloads;\n")
        text.append("    while (read_pattern(fd, index, clock, stimulus, loads, launches, unloads)) begin\n")
        text.append("      if (index < first || (last >= 0 && index > last)) continue;\n")
        text.append("      apply(stimulus, 1'b0);\n")
        text.append("      #1;\n")
        text.append("      for (int i = 0; i < FLOPS; i++) load_value[i] = value(loads[i]);\n")
        text.append("      load_state();\n")
        text.append("      check_load(index, loads);\n")
        text.append(f"      #{SETTLE_NS};\n")
        text.append("      pulse_pair(index, clock, launches);\n")
        text.append("      #1;\n")
        text.append("      sample_chain();\n")
        text.append("      for (int i = 0; i < FLOPS; i++) begin\n")
        text.append("        if (unloads[i] == \"X\") continue;\n")
        text.append("        capture_bits++;\n")
        text.append("        if (chain_state[i] !== value(unloads[i])) mismatch(index, \"flop\", flop_name[i], unloads[i], chain_state[i]);\n")
        text.append("      end\n")
        text.append("      patterns++;\n")
        text.append("      if (errors > MISMATCH_STOP) begin\n")
        text.append("        $display(\"ERROR stopped after pattern %0d with %0d mismatches\", index, errors);\n")
        text.append("        break;\n")
        text.append("      end\n")
        text.append("    end\n")
        text.append("  endtask\n\n")
    else:
        text.append("  // Each load shifts in while the pattern before unloads. Every chain takes LONGEST cycles, so the\n")
        text.append("  // bits of a shorter chain that leave it past its length are not compared.\n")
        text.append("  task automatic run_serial(input int fd);\n")
        text.append("    int index, clock, previous;\n")
        text.append("    bit more, have_previous;\n")
        text.append("    string stimulus, loads, launches, unloads, previous_unloads;\n")
        text.append("    logic expected, data;\n")
        text.append("    int flop;\n")
        text.append("    have_previous = 0;\n")
        text.append("    drive[SCAN_EN] = 1'b1;\n")
        text.append("    do begin\n")
        text.append("      more = read_pattern(fd, index, clock, stimulus, loads, launches, unloads);\n")
        text.append("      if (more) apply(stimulus, 1'b1);\n")
        text.append("      for (int cycle = 0; cycle < LONGEST; cycle++) begin\n")
        text.append("        for (int chain = 0; chain < CHAINS; chain++) begin\n")
        text.append("          if (have_previous && cycle < LENGTH[chain]) begin\n")
        text.append("            flop = START[chain] + LENGTH[chain] - 1 - cycle;\n")
        text.append("            if (previous_unloads[flop] != \"X\") begin\n")
        text.append("              expected = value(previous_unloads[flop]) ^ OUT[flop];\n")
        text.append("              capture_bits++;\n")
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
        text.append("      drive[SCAN_EN] = 1'b0;\n")
        text.append(f"      #{SETTLE_NS};\n")
        text.append("      pulse_pair(index, clock, launches);\n")
        text.append(f"      #{SHIFT_PERIOD_NS / 2};\n")
        text.append("      drive[SCAN_EN] = 1'b1;\n")
        text.append(f"      #{SHIFT_PERIOD_NS / 2};\n")
        text.append("      previous = index;\n")
        text.append("      previous_unloads = unloads;\n")
        text.append("      have_previous = 1;\n")
        text.append("      patterns++;\n")
        text.append("    end while (1);\n")
        text.append("  endtask\n\n")

    text.append("  function automatic bit read_pattern(input int fd, output int index, output int clock, output string stimulus,\n")
    text.append("                                      output string loads, output string launches, output string unloads);\n")
    text.append("    string word;\n")
    text.append("    if ($fscanf(fd, \"%s\", word) != 1) begin\n")
    text.append("      $error(\"ATSPEED FAIL: the pattern data ends without its end line\");\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    if (word == \"end\") return 0;\n")
    text.append("    index = word.atoi();\n")
    text.append("    if ($fscanf(fd, \"%d %s %s %s %s\", clock, stimulus, loads, launches, unloads) != 5 || clock < 0 || clock > 1\n")
    text.append("        || stimulus.len() != INPUTS || loads.len() != FLOPS || launches.len() != FLOPS || unloads.len() != FLOPS) begin\n")
    text.append("      $error(\"ATSPEED FAIL: pattern data after pattern %0d cannot be read\", index);\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    return 1;\n")
    text.append("  endfunction\n\n")

    label = "in place" if mode == "inplace" else "serial"
    text.append("  initial begin\n")
    text.append("    string data;\n")
    text.append("    int fd, flops, inputs, first, last;\n")
    text.append("    errors = 0;\n    load_errors = 0;\n    launch_errors = 0;\n    launch_bits = 0;\n    capture_bits = 0;\n    patterns = 0;\n")
    text.append("    core_clk = 1'b0;\n    apb_clk = 1'b0;\n    drive = '0;\n")
    text.append("    if (!$value$plusargs(\"data=%s\", data)) begin\n")
    text.append("      $error(\"ATSPEED FAIL: no +data= file\");\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    fd = $fopen(data, \"r\");\n")
    text.append("    if (fd == 0) begin\n")
    text.append("      $error(\"ATSPEED FAIL: cannot open %s\", data);\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append(f"    if ($fscanf(fd, \"atspeed flops %d inputs %d {CLOCKS[0]} %d {CLOCKS[1]} %d\", flops, inputs, period_ps[0], period_ps[1]) != 4\n")
    text.append("        || flops != FLOPS || inputs != INPUTS || period_ps[0] < 2 || period_ps[1] < 2) begin\n")
    text.append("      $error(\"ATSPEED FAIL: %s was not written for this testbench\", data);\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    #1;\n")
    if mode == "inplace":
        text.append("    if (!$value$plusargs(\"first=%d\", first)) first = 0;\n")
        text.append("    if (!$value$plusargs(\"last=%d\", last)) last = -1;\n")
        text.append("    run_inplace(fd, first, last);\n")
    else:
        text.append("    run_serial(fd);\n")
    text.append("    if (patterns == 0) begin\n")
    text.append("      errors++;\n")
    text.append("      $display(\"ERROR no pattern was run\");\n")
    text.append("    end\n")
    text.append("    if (errors == 0)\n")
    text.append(f"      $display(\"ATSPEED PASS {label}: %0d patterns, %0d bits compared (%0d launch, %0d capture)\",\n")
    text.append("               patterns, launch_bits + capture_bits, launch_bits, capture_bits);\n")
    text.append("    else\n")
    text.append(f"      $error(\"ATSPEED FAIL {label}: %0d mismatches (%0d on load, %0d at launch) in %0d patterns, %0d bits compared (%0d launch, %0d capture)\",\n")
    text.append("             errors, load_errors, launch_errors, patterns, launch_bits + capture_bits, launch_bits, capture_bits);\n")
    text.append("    $finish;\n")
    text.append("  end\n\n")
    text.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("".join(text))


FLOP_LINES = ("or (int_fwire_d, int_fwire_2, int_fwire_1, int_fwire_0);",
              "altos_dff (int_fwire_IQN, notifier, delayed_CLK, int_fwire_d, xcr_0);")


def check_flop_models(design, flow_home):
    """The in-place load rebuilds each scan flop's data net from the model's own terms, so every model in use
    must compute it as the kit's SDFH models do."""
    models = {}
    for path in netlist.kit_model_files(flow_home):
        with open(path) as handle:
            for match in re.finditer(r"(?ms)^module\s+(\w+)\b(.*?)^endmodule", handle.read()):
                models[match.group(1)] = " ".join(match.group(2).split())
    for cell in sorted({design.nets.cell_of[flop] for flop in design.flops}):
        name = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", cell)
        text = models.get(name)
        if text is None or not all(line in text for line in FLOP_LINES):
            raise AtspeedError(f"the kit model of {cell} does not form int_fwire_d as the in-place load expects")


def load_design(path, top, flow_home, clock_arguments, chains):
    clocks = scan_bench.expected_clocks(clock_arguments, chains)
    return pattern_bench.Design(path, top, flow_home, clocks)


def write(arguments):
    design = load_design(arguments.netlist, arguments.top, arguments.flow_home, arguments.clock, arguments.count)
    patterns = AtspeedFile(arguments.patterns)
    masked = check_mask(design, patterns, arguments.mask)
    check_flop_models(design, arguments.flow_home)
    for item in arguments.period:
        clock, _, period = item.partition(":")
        if patterns.periods.get(clock) != int(period):
            raise AtspeedError(f"{arguments.patterns}: {clock} pulses at {patterns.periods.get(clock)} ps, "
                               f"its functional period is {period} ps")
    name = os.path.splitext(os.path.basename(arguments.patterns))[0]
    os.makedirs(arguments.out, exist_ok=True)
    write_bench(design, os.path.join(arguments.out, "inplace_tb.sv"), "inplace")
    write_bench(design, os.path.join(arguments.out, "serial_tb.sv"), "serial")
    print(f"atspeed bench: {len(design.flops)} scan flops on {len(design.chains)} chains, {len(design.inputs)} inputs, "
          f"{len(masked)} flops masked by {arguments.mask}")

    differences = design.match_chains(patterns)
    data = os.path.join(arguments.out, f"{name}.inplace.dat")
    written = convert(design, patterns, data)
    write_slices(data, written, arguments.slice)
    counts = collections.Counter(clock for _, clock in written)
    print(f"atspeed bench: {name}: {len(written)} patterns, " + ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCKS)
          + ", periods " + ", ".join(f"{clock} {patterns.periods[clock]} ps" for clock in CLOCKS)
          + f", {len(patterns.inputs)} inputs set, {len(patterns.holds)} held"
          + (f", chain order differs from the trace in {len(differences)} places" if differences else ""))

    report = os.path.join(arguments.out, f"{name}.serial.problems")
    data = os.path.join(arguments.out, f"{name}.serial.dat")
    for stale in (report, data):
        if os.path.exists(stale):
            os.remove(stale)
    problems = differences
    if not problems:
        try:
            sample = pattern_bench.serial_sample(patterns, arguments.serial_per_clock) | set(arguments.include)
        except pattern_bench.PatternError as error:
            problems = [str(error)]
    if problems:
        # the in-place data stays usable, and the serial check fails on this report
        with open(report, "w") as handle:
            handle.write("".join(f"{line}\n" for line in problems))
        print(f"atspeed bench: {name}: no serial data written, {len(problems)} problems, such as {problems[0]}")
        return 0
    chosen = convert(design, patterns, data, sample)
    missing = sorted(sample - {index for index, _ in chosen})
    if missing:
        raise AtspeedError(f"{arguments.patterns}: no pattern {missing[0]}")
    counts = collections.Counter(clock for _, clock in chosen)
    print(f"atspeed bench: {name} serial sample of {len(chosen)} patterns ("
          + ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCKS)
          + f"): {' '.join(str(index) for index, _ in chosen)}")
    return 0


VERDICT = re.compile(r"ATSPEED (PASS|FAIL) (in place|serial): (?:(\d+) mismatches \((\d+) on load, (\d+) at launch\) in )?"
                     r"(\d+) patterns, (\d+) bits compared \((\d+) launch, (\d+) capture\)")
MISMATCH = re.compile(r"^ERROR pattern (\d+) (load|launch|flop|scan_out)")


def summary(arguments):
    """Adds up the runs of one part of the check and gives its verdict."""
    with open(arguments.data) as handle:
        expected = sum(1 for line in handle if line.split(maxsplit=1)[0].isdigit())
    problems = []
    totals = collections.Counter()
    kinds = collections.Counter()
    failed_patterns = set()
    for path in arguments.log:
        text = open(path).read() if os.path.isfile(path) else ""
        verdicts = VERDICT.findall(text)
        if len(verdicts) != 1:
            problems.append(f"{path} has {len(verdicts)} verdict lines")
            continue
        _, _, mismatches, _, launch_mismatches, patterns, bits, launch, capture = verdicts[0]
        totals.update(patterns=int(patterns), bits=int(bits), launch=int(launch), capture=int(capture),
                      mismatches=int(mismatches or 0), launch_mismatches=int(launch_mismatches or 0))
        for line in text.splitlines():
            match = MISMATCH.match(line)
            if match:
                kinds[match.group(2)] += 1
                failed_patterns.add(int(match.group(1)))
        if "ERROR stopped after pattern" in text:
            problems.append(f"{path} stopped early on too many mismatches")
    if totals["patterns"] != expected:
        problems.append(f"{totals['patterns']} patterns run of the {expected} in {arguments.data}")
    if totals["mismatches"]:
        problems.append(f"{totals['mismatches']} mismatches in {len(failed_patterns)} patterns ("
                        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    verdict = "FAIL" if problems else "PASS"
    timing = f" in {arguments.seconds} s" if arguments.seconds is not None else ""
    print(f"atspeed: {arguments.name} {verdict}, {totals['patterns']} patterns, {totals['bits']} bits compared "
          f"({totals['launch']} launch, {totals['capture']} capture), {totals['mismatches']} mismatches "
          f"({totals['launch_mismatches']} at launch){timing}, {len(arguments.log)} runs")
    for problem in problems:
        print(f"atspeed: {arguments.name}: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["write", "summary"])
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--clock", action="append", default=[], help="CLOCK:FIRST-LAST, the chains on that clock")
    parser.add_argument("--count", type=int, default=17)
    parser.add_argument("--patterns", help="the at-speed pattern file")
    parser.add_argument("--mask", help="the at-speed mask list")
    parser.add_argument("--period", action="append", default=[], help="CLOCK:PS, the functional period")
    parser.add_argument("--serial-per-clock", type=int, default=SERIAL_PER_CLOCK)
    parser.add_argument("--include", type=int, action="append", default=[], help="pattern that the serial sample must hold")
    parser.add_argument("--slice", type=int, default=200, help="most patterns in one in-place run")
    parser.add_argument("--out")
    parser.add_argument("--name", help="summary: the part of the check")
    parser.add_argument("--data", help="summary: the pattern data that the runs shared")
    parser.add_argument("--log", action="append", default=[])
    parser.add_argument("--seconds", type=int)
    arguments = parser.parse_args()

    try:
        if arguments.command == "summary":
            if not arguments.name or not arguments.data or not arguments.log:
                raise AtspeedError("summary needs --name, --data and --log")
            return summary(arguments)
        for option in ("netlist", "top", "patterns", "mask", "out"):
            if not getattr(arguments, option):
                raise AtspeedError(f"write needs --{option}")
        return write(arguments)
    except (AtspeedError, pattern_bench.PatternError, scan_bench.ChainError, netlist.NetlistError, OSError) as error:
        print(f"atspeed bench: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
