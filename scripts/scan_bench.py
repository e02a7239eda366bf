#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
SPARE_PREFIX = "spare_"
PATTERN_BITS = 64
SHIFT_PERIOD_NS = 10


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def next_stage(nets, net, chain):
    """Follows buffers and inverters from a net to the scan inputs and scan outputs that it reaches."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in nets.loads.get(current, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            cell = nets.cell_of[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((instance, pin, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = nets.net(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + bool(INVERTER.match(cell))))
    if len(found) != 1:
        where = ", ".join(f"{plain(item[0])}/{item[1]}" for item in found) or "nothing"
        raise ChainError(f"chain {chain}: net {plain(net)} reaches {where}")
    return found[0]


def clock_source(nets, net, cache):
    trail = []
    while net not in cache:
        trail.append(net)
        drivers = nets.drivers.get(net, [])
        if len(drivers) != 1:
            cache[net] = None
            break
        instance, pin = drivers[0]
        if instance == "port":
            cache[net] = re.sub(r"\[\d+\]$", "", pin)
            break
        cell = nets.cell_of[instance]
        if CLOCK_GATE.match(cell):
            net = nets.net(instance, "CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = nets.net(instance, "A")
        else:
            cache[net] = None
            break
        if net is None:
            break
    result = cache.get(net) if net is not None else None
    for item in trail:
        cache[item] = result
    return result


def trace(nets, chain):
    """Returns the chain's flops in shift order, its total inversions and, for each flop, the inversions from its state to scan_out."""
    flops = []
    stages = []
    net = nets.find(f"scan_in[{chain}]")
    visited = set()
    while True:
        instance, pin, path_inversions = next_stage(nets, net, chain)
        stages.append(path_inversions)
        if instance == "port":
            if pin != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends on {pin}")
            break
        if instance in visited:
            raise ChainError(f"chain {chain} loops at {plain(instance)}")
        visited.add(instance)
        flops.append(instance)
        net = nets.net(instance, "QN")
        if net is None:
            raise ChainError(f"chain {chain}: {plain(instance)} drives nothing")

    # each flop's state leaves through QN, so it adds one inversion to every stage after it
    to_out = []
    remaining = 0
    for position in reversed(range(len(flops))):
        remaining += 1 + stages[position + 1]
        to_out.append(remaining % 2)
    to_out.reverse()
    return flops, sum(stages) + len(flops), to_out


def spare_cells(nets, cells):
    """Spare cells, each named spare_ with every input held by a tie cell and no output load, together with the
    tie cells that hold nothing else; and, for each spare_ cell that breaks the rule, the reason.

    The name alone never makes a spare, so that a forgotten functional flop named spare_ is still reported."""
    spares = set()
    broken = {}
    for instance, cell in nets.cell_of.items():
        if not plain(instance).startswith(SPARE_PREFIX) or TIE_CELL.match(cell):
            continue
        pins = cells.get(cell)
        if pins is None:
            broken[instance] = f"{cell} is no kit cell"
            continue
        reason = None
        for pin, direction in pins.items():
            net = nets.net(instance, pin)
            if direction == "input":
                drivers = nets.drivers.get(net, []) if net else []
                if not drivers:
                    reason = f"input {pin} is not connected to a tie cell"
                elif len(drivers) != 1 or drivers[0][0] == "port" or not TIE_CELL.match(nets.cell_of[drivers[0][0]]):
                    where = "port" if drivers[0][0] == "port" else f"{plain(drivers[0][0])}/{drivers[0][1]}"
                    reason = f"input {pin} is driven by {where}, not by a tie cell"
            elif direction == "output" and net and nets.loads.get(net):
                load, load_pin = nets.loads[net][0]
                reason = f"output {pin} drives {plain(load_pin) if load == 'port' else plain(load) + '/' + load_pin}"
            if reason:
                break
        if reason:
            broken[instance] = reason
        else:
            spares.add(instance)
    for instance, cell in nets.cell_of.items():
        if not TIE_CELL.match(cell):
            continue
        loads = []
        for pin, direction in cells.get(cell, {}).items():
            net = nets.net(instance, pin)
            if direction == "output" and net:
                loads += nets.loads.get(net, [])
        if loads and all(load in spares for load, _ in loads):
            spares.add(instance)
        elif not loads and plain(instance).startswith(SPARE_PREFIX):
            spares.add(instance)
    return spares, broken


def write_bench(path, top, chains, domains):
    count = len(chains)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    clocks = ", ".join(str(domains.index(chain["clock"])) for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    limit = (longest + PATTERN_BITS + 20) * SHIFT_PERIOD_NS * 2

    inputs = [port for port in top.ports if top.direction[port] == "input"]
    outputs = [port for port in top.ports if top.direction[port] != "input"]
    driven = {"scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_data"}
    for port in inputs:
        if port.endswith("rst_n"):
            driven[port] = "1'b1"
    for domain in domains:
        driven[domain] = domain

    def declaration(port):
        width = top.width[port]
        return f"logic [{width[0]}:{width[1]}] " if width else "logic "

    text = []
    text.append("// generated by scripts/scan_bench.py\n")
    text.append("`timescale 1ns / 1ps\n\n")
    text.append("module scan_tb;\n\n")
    text.append(f"  localparam int CHAINS = {count};\n")
    text.append(f"  localparam int PATTERN_BITS = {PATTERN_BITS};\n")
    text.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    text.append(f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
    text.append(f"  localparam int DOMAIN [CHAINS] = '{{{clocks}}};\n\n")
    for domain in domains:
        text.append(f"  logic {domain};\n")
    text.append(f"  logic [{count - 1}:0] scan_data;\n")
    for port in outputs:
        text.append(f"  {declaration(port)}{port}_seen;\n")
    text.append("  int errors;\n  int checked [CHAINS];\n  int finished;\n\n")

    connections = []
    for port in top.ports:
        if port in driven:
            connections.append(f"    .{port}({driven[port]})")
        elif top.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}({port}_seen)")
    text.append(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n\n")

    text.append("  // both clocks shift at 100 MHz, apart in phase\n")
    for index, domain in enumerate(domains):
        text.append(f"  initial begin\n    {domain} = 1'b0;\n    #{1 + 2.5 * index};\n")
        text.append(f"    forever #{SHIFT_PERIOD_NS / 2} {domain} = ~{domain};\n  end\n\n")

    text.append("  function automatic bit pattern(input int chain, input int cycle);\n")
    text.append("    int unsigned value;\n")
    text.append("    value = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;\n")
    text.append("    value = value ^ (value >> 15);\n")
    text.append("    value = value * 32'h2c1b3c6d;\n")
    text.append("    return value[17];\n")
    text.append("  endfunction\n\n")

    text.append("  task automatic shift(input int domain);\n")
    text.append("    int cycles;\n    bit expected;\n")
    text.append("    cycles = 0;\n")
    text.append("    for (int chain = 0; chain < CHAINS; chain++) begin\n")
    text.append("      if (DOMAIN[chain] == domain) cycles = LENGTH[chain] + PATTERN_BITS > cycles ? LENGTH[chain] + PATTERN_BITS : cycles;\n")
    text.append("    end\n")
    text.append("    for (int cycle = 0; cycle < cycles; cycle++) begin\n")
    for index, domain in enumerate(domains):
        keyword = "if" if index == 0 else "else if"
        text.append(f"      {keyword} (domain == {index}) begin\n        @(posedge {domain});\n        @(negedge {domain});\n      end\n")
    text.append("      for (int chain = 0; chain < CHAINS; chain++) begin\n")
    text.append("        if (DOMAIN[chain] != domain) continue;\n")
    text.append("        if (cycle >= LENGTH[chain] - 1) begin\n")
    text.append("          expected = pattern(chain, cycle - LENGTH[chain] + 1) ^ INVERT[chain];\n")
    text.append("          if (scan_out_seen[chain] !== expected) begin\n")
    text.append("            errors++;\n")
    text.append("            if (errors <= 20) $display(\"ERROR chain %0d shift %0d: scan_out %b expected %b\", chain, cycle + 1, scan_out_seen[chain], expected);\n")
    text.append("          end\n")
    text.append("          checked[chain]++;\n")
    text.append("        end\n")
    text.append("        scan_data[chain] = pattern(chain, cycle + 1);\n")
    text.append("      end\n")
    text.append("    end\n")
    text.append("    finished++;\n")
    text.append("  endtask\n\n")

    text.append("  initial begin\n")
    text.append("    errors = 0;\n    finished = 0;\n")
    text.append("    for (int chain = 0; chain < CHAINS; chain++) begin\n")
    text.append("      checked[chain] = 0;\n")
    text.append("      scan_data[chain] = pattern(chain, 0);\n")
    text.append("    end\n")
    text.append("    fork\n")
    for index in range(len(domains)):
        text.append(f"      shift({index});\n")
    text.append("    join_none\n")
    text.append(f"    fork\n      wait (finished == {len(domains)});\n      #{limit};\n    join_any\n")
    text.append(f"    if (finished != {len(domains)}) begin\n")
    text.append("      $error(\"scan shift timed out\");\n")
    text.append("      $finish;\n")
    text.append("    end\n")
    text.append("    for (int chain = 0; chain < CHAINS; chain++) begin\n")
    text.append("      $display(\"chain %0d: %0d flops, inverting %0d, %0d bits checked\", chain, LENGTH[chain], INVERT[chain], checked[chain]);\n")
    text.append("      if (checked[chain] < PATTERN_BITS) begin\n")
    text.append("        errors++;\n")
    text.append("        $display(\"ERROR chain %0d: only %0d bits checked\", chain, checked[chain]);\n")
    text.append("      end\n")
    text.append("    end\n")
    text.append("    if (errors == 0) $display(\"SCAN PASS\");\n")
    text.append("    else $error(\"SCAN FAIL: %0d mismatches\", errors);\n")
    text.append("    $finish;\n")
    text.append("  end\n\n")
    text.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("".join(text))


IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BYPASS = re.compile(r"^(.*)\.bypass\[(\d+)\]")
MACRO_PINS = {"wd_in", "addr_in", "we_in", "ce_in"}
CAPTURE_PATTERNS = 32
FOLD_WIDTH = 34


def escaped(name):
    return name if IDENTIFIER.match(name) else "\\" + name + " "


def reference(module, bit):
    """Hierarchical name of one netlist bit, as seen from the testbench."""
    if bit.startswith("1'b"):
        return bit
    match = re.match(r"^(.*)(\[\d+\])$", bit)
    if match and match.group(1) in module.vectors:
        name, index = match.groups()
    else:
        name, index = bit, ""
    return f"dut.{escaped(name)}{index}"


def source_of(nets, net):
    """Follows a net back through buffers and inverters to the cell pin or port that drives it."""
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = nets.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance, pin = drivers[0]
        if instance == "port":
            return instance, pin, inversions
        cell = nets.cell_of[instance]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return instance, pin, inversions
        inversions += bool(INVERTER.match(cell))
        net = nets.net(instance, "A")
    return None, None, inversions


def enable_gate(nets, cells, macro):
    """Finds the gate that merges scan_mode into the macro's ce_in.

    The wrapper's fold takes the enable before that gate, which the netlist need not keep as a net, so the
    testbench evaluates a copy of the gate with its scan_mode inputs at their functional value."""
    instance, output, inversions = source_of(nets, nets.net(macro, "ce_in"))
    if instance in (None, "port"):
        raise ChainError(f"{plain(macro)}: ce_in is not driven by a gate")
    cell = nets.cell_of[instance]
    tied = {}
    free = {}
    for pin, connected in nets.pins_of[instance].items():
        if cells.get(cell, {}).get(pin) != "input" or not connected:
            continue
        source, source_pin, source_inversions = source_of(nets, nets.find(connected[-1]))
        if source == "port" and source_pin == "scan_mode":
            tied[pin] = source_inversions % 2
        else:
            free[pin] = connected[-1]
    if not tied or not free:
        raise ChainError(f"{plain(macro)}: the gate {plain(instance)} ({cell}) on ce_in does not take both scan_mode and the enable")
    return {"instance": instance, "cell": cell, "output": output, "invert": inversions % 2, "tied": tied, "free": free}


def find_wrappers(top, nets, cells, chains):
    position = {}
    for index, chain in enumerate(chains):
        for place, flop in enumerate(chain["flops"]):
            position[flop] = (index, place, chain["to_out"][place])

    registers = {}
    for cell, instance, _ in top.instances:
        match = BYPASS.match(instance)
        if match and SCAN_FLOP.match(cell):
            registers.setdefault(match.group(1), {}).setdefault(int(match.group(2)), []).append(instance)

    wrappers = []
    for cell, macro, pins in top.instances:
        if cell in cells or not MACRO_PINS <= set(pins):
            continue
        prefix = macro.rpartition(".")[0]
        width = len(pins["wd_in"])
        if len(pins["addr_in"]) != 8 or len(pins["we_in"]) != 1 or width > FOLD_WIDTH:
            raise ChainError(f"{plain(macro)}: ports are not those of a table macro")
        found = registers.get(prefix, {})
        if sorted(found) != list(range(width)) or any(len(names) != 1 for names in found.values()):
            raise ChainError(f"{plain(prefix)}: bypass bits {sorted(found)} found, expected one each of 0 to {width - 1}")
        bits = []
        for bit in range(width):
            flop = found[bit][0]
            if flop not in position:
                raise ChainError(f"{plain(flop)} is on no chain")
            bits.append((bit,) + position[flop])
        wrappers.append({"prefix": plain(prefix), "macro": macro, "width": width, "bits": bits,
                         "gate": enable_gate(nets, cells, macro)})
    return sorted(wrappers, key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item["prefix"])])


def write_capture_bench(path, top, chains, domains, wrappers, capture_clock):
    count = len(chains)
    longest = max(len(chain["flops"]) for chain in chains)
    observed = sorted((chain, len(chains[chain]["flops"]) - 1 - place, index, bit, invert)
                      for index, wrapper in enumerate(wrappers) for bit, chain, place, invert in wrapper["bits"])
    half = SHIFT_PERIOD_NS / 2
    limit = (longest + 10) * (CAPTURE_PATTERNS + 2) * SHIFT_PERIOD_NS * 2

    def array(kind, name, values):
        return f"  localparam {kind} {name} [{len(values)}] = '{{{', '.join(str(value) for value in values)}}};\n"

    inputs = [port for port in top.ports if top.direction[port] == "input"]
    outputs = [port for port in top.ports if top.direction[port] != "input"]
    driven = {"scan_en": "scan_en", "scan_mode": "1'b1", "scan_in": "scan_data"}
    for port in inputs:
        if port.endswith("rst_n"):
            driven[port] = "1'b1"
    for domain in domains:
        driven[domain] = domain

    def declaration(port):
        width = top.width[port]
        return f"logic [{width[0]}:{width[1]}] " if width else "logic "

    text = []
    text.append("// generated by scripts/scan_bench.py\n")
    text.append("`timescale 1ns / 1ps\n\n")
    text.append("module capture_tb;\n\n")
    text.append(f"  localparam int CHAINS = {count};\n")
    text.append(f"  localparam int LONGEST = {longest};\n")
    text.append(f"  localparam int PATTERNS = {CAPTURE_PATTERNS};\n")
    text.append(f"  localparam int WRAPPERS = {len(wrappers)};\n")
    text.append(f"  localparam int OBSERVED = {len(observed)};\n")
    text.append(array("int", "WIDTH", [wrapper["width"] for wrapper in wrappers]))
    text.append(array("int", "OBSERVE_CHAIN", [item[0] for item in observed]))
    text.append(array("int", "OBSERVE_SHIFT", [item[1] for item in observed]))
    text.append(array("int", "OBSERVE_WRAPPER", [item[2] for item in observed]))
    text.append(array("int", "OBSERVE_BIT", [item[3] for item in observed]))
    text.append(array("bit", "OBSERVE_INVERT", [item[4] for item in observed]))
    text.append("\n")
    for domain in domains:
        text.append(f"  logic {domain};\n")
    text.append("  logic scan_en;\n")
    text.append(f"  logic [{count - 1}:0] scan_data;\n")
    for port in outputs:
        text.append(f"  {declaration(port)}{port}_seen;\n")
    text.append(f"  logic [{FOLD_WIDTH - 1}:0] expected [WRAPPERS];\n")
    text.append(f"  logic [{FOLD_WIDTH - 1}:0] took_low [WRAPPERS];\n")
    text.append(f"  logic [{FOLD_WIDTH - 1}:0] took_high [WRAPPERS];\n")
    text.append("  logic enable_before_gate [WRAPPERS];\n")
    text.append("  string name [WRAPPERS];\n")
    text.append("  string chain_list [WRAPPERS];\n")
    text.append("  int checked [WRAPPERS];\n  int mismatches [WRAPPERS];\n  int enabled [WRAPPERS];\n  int errors;\n\n")

    connections = []
    for port in top.ports:
        if port in driven:
            connections.append(f"    .{port}({driven[port]})")
        elif top.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}({port}_seen)")
    text.append(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n\n")

    text.append("  // copies of the gates on ce_in, with scan_mode at 0\n")
    for index, wrapper in enumerate(wrappers):
        gate = wrapper["gate"]
        pins = [f".{pin}(1'b{value})" for pin, value in sorted(gate["tied"].items())]
        pins += [f".{pin}({reference(top, bit)})" for pin, bit in sorted(gate["free"].items())]
        pins.append(f".{gate['output']}(enable_before_gate[{index}])")
        text.append(f"  {gate['cell']} enable_copy_{index} ({', '.join(pins)});\n")
    text.append("\n")

    text.append("  function automatic bit pattern(input int load, input int chain, input int cycle);\n")
    text.append("    int unsigned value;\n")
    text.append("    value = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b ^ (load + 1) * 32'hc2b2ae35;\n")
    text.append("    value = value ^ (value >> 15);\n")
    text.append("    value = value * 32'h2c1b3c6d;\n")
    text.append("    return value[17];\n")
    text.append("  endfunction\n\n")

    text.append("  // the SRAM wrappers' input fold\n")
    text.append(f"  function automatic logic [{FOLD_WIDTH - 1}:0] fold(input logic [{FOLD_WIDTH - 1}:0] wd, input logic [7:0] addr, input logic we, input logic ce);\n")
    text.append(f"    return wd ^ {{{FOLD_WIDTH - 10}'d0, addr, we, ce}};\n")
    text.append("  endfunction\n\n")

    text.append("  task automatic pulse(input bit both);\n")
    text.append(f"    #{half / 2};\n")
    for domain in domains:
        condition = "" if domain == capture_clock else "if (both) "
        text.append(f"    {condition}{domain} = 1'b1;\n")
    text.append(f"    #{half};\n")
    for domain in domains:
        text.append(f"    {domain} = 1'b0;\n")
    text.append(f"    #{half / 2};\n")
    text.append("  endtask\n\n")

    text.append("  task automatic record(input int wrapper, input string macro, input logic [33:0] wd, input logic [7:0] addr,\n")
    text.append("                        input logic we, input logic ce, input logic macro_ce);\n")
    text.append("    if ($isunknown({wd, addr, we, ce})) begin\n")
    text.append("      errors++;\n")
    text.append("      $display(\"ERROR capture %s: unknown macro input, wd %h addr %h we %b enable %b\", name[wrapper], wd, addr, we, ce);\n")
    text.append("    end\n")
    text.append("    if (macro_ce !== 1'b0) begin\n")
    text.append("      errors++;\n")
    text.append("      $display(\"ERROR capture %s: ce_in of %s is %b in scan_mode\", name[wrapper], macro, macro_ce);\n")
    text.append("    end\n")
    text.append("    expected[wrapper] = fold(wd, addr, we, ce);\n")
    text.append("    if (ce === 1'b1) enabled[wrapper]++;\n")
    text.append("  endtask\n\n")

    text.append("  // expected captures, from the macro inputs as they stand before the capture edge\n")
    text.append("  task automatic sample();\n")
    for index, wrapper in enumerate(wrappers):
        macro = "dut." + escaped(wrapper["macro"])
        enable = f"enable_before_gate[{index}]" + (" ^ 1'b1" if wrapper["gate"]["invert"] else "")
        text.append(f"    record({index}, \"{plain(wrapper['macro'])}\", {macro}.wd_in, {macro}.addr_in, {macro}.we_in, {enable}, {macro}.ce_in);\n")
    text.append("  endtask\n\n")

    text.append("  task automatic shift(input int load, input bit unload);\n")
    text.append("    logic expected_bit;\n")
    text.append("    int wrapper;\n")
    text.append("    for (int cycle = 0; cycle < LONGEST; cycle++) begin\n")
    text.append("      if (unload) begin\n")
    text.append("        for (int i = 0; i < OBSERVED; i++) begin\n")
    text.append("          if (OBSERVE_SHIFT[i] != cycle) continue;\n")
    text.append("          wrapper = OBSERVE_WRAPPER[i];\n")
    text.append("          expected_bit = expected[wrapper][OBSERVE_BIT[i]];\n")
    text.append("          if (expected_bit) took_high[wrapper][OBSERVE_BIT[i]] = 1'b1;\n")
    text.append("          else took_low[wrapper][OBSERVE_BIT[i]] = 1'b1;\n")
    text.append("          checked[wrapper]++;\n")
    text.append("          if (scan_out_seen[OBSERVE_CHAIN[i]] !== (expected_bit ^ OBSERVE_INVERT[i])) begin\n")
    text.append("            mismatches[wrapper]++;\n")
    text.append("            errors++;\n")
    text.append("            if (errors <= 40) $display(\"ERROR capture %0d %s.bypass[%0d] chain %0d shift %0d: scan_out %b expected %b\",\n")
    text.append("                                       load - 1, name[wrapper], OBSERVE_BIT[i], OBSERVE_CHAIN[i], cycle,\n")
    text.append("                                       scan_out_seen[OBSERVE_CHAIN[i]], expected_bit ^ OBSERVE_INVERT[i]);\n")
    text.append("          end\n")
    text.append("        end\n")
    text.append("      end\n")
    text.append("      for (int chain = 0; chain < CHAINS; chain++) scan_data[chain] = pattern(load, chain, cycle);\n")
    text.append("      pulse(1'b1);\n")
    text.append("    end\n")
    text.append("  endtask\n\n")

    text.append("  initial begin\n")
    text.append(f"    logic [{FOLD_WIDTH - 1}:0] one_value;\n")
    text.append("    errors = 0;\n")
    for index, wrapper in enumerate(wrappers):
        chain_names = " ".join(str(item) for item in sorted({bit[1] for bit in wrapper["bits"]}))
        text.append(f"    name[{index}] = \"{wrapper['prefix']}\";\n")
        text.append(f"    chain_list[{index}] = \"{chain_names}\";\n")
    text.append("    for (int i = 0; i < WRAPPERS; i++) begin\n")
    text.append("      checked[i] = 0;\n      mismatches[i] = 0;\n      enabled[i] = 0;\n      took_low[i] = '0;\n      took_high[i] = '0;\n")
    text.append("    end\n")
    for domain in domains:
        text.append(f"    {domain} = 1'b0;\n")
    text.append("    scan_en = 1'b1;\n")
    text.append("    scan_data = '0;\n")
    text.append(f"    #{SHIFT_PERIOD_NS};\n\n")
    text.append("    // each load unloads the capture before it\n")
    text.append("    for (int load = 0; load <= PATTERNS; load++) begin\n")
    text.append("      shift(load, load > 0);\n")
    text.append("      if (load == PATTERNS) break;\n")
    text.append("      scan_en = 1'b0;\n")
    text.append(f"      #{half};\n")
    text.append("      sample();\n")
    text.append(f"      // one capture edge, on {capture_clock} alone\n")
    text.append("      pulse(1'b0);\n")
    text.append("      scan_en = 1'b1;\n")
    text.append(f"      #{half};\n")
    text.append("    end\n\n")

    text.append("    for (int i = 0; i < WRAPPERS; i++) begin\n")
    text.append(f"      one_value = ~(took_low[i] & took_high[i]) & (({FOLD_WIDTH}'d1 << WIDTH[i]) - {FOLD_WIDTH}'d1);\n")
    text.append("      $display(\"bypass %s: %0d bits on chains %s, %0d of %0d captured bits checked, %0d mismatches, %0d bits took both values, one value only %h, enable set in %0d\",\n")
    text.append("               name[i], WIDTH[i], chain_list[i], checked[i], WIDTH[i] * PATTERNS, mismatches[i], WIDTH[i] - $countones(one_value),\n")
    text.append("               one_value, enabled[i]);\n")
    text.append("      if (checked[i] != WIDTH[i] * PATTERNS) begin\n")
    text.append("        errors++;\n")
    text.append("        $display(\"ERROR capture %s: %0d captured bits checked, expected %0d\", name[i], checked[i], WIDTH[i] * PATTERNS);\n")
    text.append("      end\n")
    text.append("    end\n")
    text.append("    if (errors == 0) $display(\"CAPTURE PASS\");\n")
    text.append("    else $error(\"CAPTURE FAIL: %0d errors\", errors);\n")
    text.append("    $finish;\n")
    text.append("  end\n\n")

    text.append("  initial begin\n")
    text.append(f"    #{limit};\n")
    text.append("    $error(\"CAPTURE FAIL: timed out\");\n")
    text.append("    $finish;\n")
    text.append("  end\n\n")
    text.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("".join(text))


def expected_clocks(text, count):
    clocks = {}
    for item in text:
        name, chains = item.split(":")
        for part in chains.split(","):
            first, _, last = part.partition("-")
            for chain in range(int(first), int(last or first) + 1):
                clocks[chain] = name
    if sorted(clocks) != list(range(count)):
        raise ChainError(f"--clock does not cover chains 0 to {count - 1}")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain description written by the flow")
    parser.add_argument("--count", type=int, default=17)
    parser.add_argument("--clock", action="append", default=[], help="CLOCK:FIRST-LAST, the chains on that clock")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--bypass-registers", type=int, help="also write the capture testbench, for this many SRAM wrappers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        described = None
        if not arguments.chains:
            clocks = expected_clocks(arguments.clock, arguments.count)
        else:
            if not os.path.isfile(arguments.chains):
                raise ChainError(f"no chain description at {arguments.chains}")
            with open(arguments.chains) as handle:
                described = {entry["index"]: entry for entry in json.load(handle)["chains"]}
            if sorted(described) != list(range(arguments.count)):
                raise ChainError(f"the chain description lists chains {sorted(described)}")
            clocks = {index: entry["clock"] for index, entry in described.items()}

        cells = netlist.flavour_cells(netlist.kit_cells(arguments.flow_home))
        top = netlist.top_module(netlist.read(arguments.netlist), arguments.top)
        for port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            if port not in top.direction:
                raise ChainError(f"the netlist has no port {port}")
        nets = netlist.Nets(top, cells)

        chains = []
        clock_cache = {}
        for index in range(arguments.count):
            flops, inversions, to_out = trace(nets, index)
            if not flops:
                raise ChainError(f"chain {index} holds no flop")
            sources = {clock_source(nets, nets.net(flop, "CLK"), clock_cache) for flop in flops}
            if sources != {clocks[index]}:
                raise ChainError(f"chain {index} should shift on {clocks[index]}, its flops are clocked by {sorted(map(str, sources))}")
            if described:
                entry = described[index]
                if entry.get("length") != len(flops):
                    raise ChainError(f"chain {index}: {len(flops)} flops in the netlist, {entry.get('length')} described")
                if "flops" in entry and [plain(name) for name in entry["flops"]] != [plain(name) for name in flops]:
                    raise ChainError(f"chain {index}: flop order differs from the description")
            chains.append({"flops": flops, "inversions": inversions, "to_out": to_out, "clock": clocks[index]})

        stitched = {flop for chain in chains for flop in chain["flops"]}
        spares, broken = spare_cells(nets, cells)
        loose = [instance for cell, instance, _ in top.instances
                 if SCAN_FLOP.match(cell) and instance not in stitched and instance not in spares]
        if loose:
            reason = f" ({plain(loose[0])} is named as a spare, but its {broken[loose[0]]})" if loose[0] in broken else ""
            raise ChainError(f"{len(loose)} scan flops are on no chain, such as {plain(loose[0])}{reason}")
        spare_flops = sorted(plain(instance) for cell, instance, _ in top.instances
                             if SCAN_FLOP.match(cell) and instance in spares)

        wrappers = []
        if arguments.bypass_registers is not None:
            wrappers = find_wrappers(top, nets, cells, chains)
            if len(wrappers) != arguments.bypass_registers:
                raise ChainError(f"{len(wrappers)} SRAM wrappers with a bypass register, expected {arguments.bypass_registers}")
            capture_clocks = {chains[bit[1]]["clock"] for wrapper in wrappers for bit in wrapper["bits"]}
            if len(capture_clocks) != 1:
                raise ChainError(f"bypass registers shift on {sorted(capture_clocks)}, expected one clock")
    except (ChainError, netlist.NetlistError) as error:
        print(f"scan: {error}", file=sys.stderr)
        return 1

    domains = sorted({chain["clock"] for chain in chains}, key=lambda name: min(i for i, c in enumerate(chains) if c["clock"] == name))
    os.makedirs(arguments.out, exist_ok=True)
    write_bench(os.path.join(arguments.out, "scan_tb.sv"), top, chains, domains)
    for index, chain in enumerate(chains):
        print(f"scan: chain {index} on {chain['clock']}: {len(chain['flops'])} flops, {chain['inversions']} inversions")
    print(f"scan: {len(spares)} spare cells, {len(spare_flops)} of them spare scan flops on no chain"
          + (": " + " ".join(spare_flops) if spare_flops else ""))
    if wrappers:
        write_capture_bench(os.path.join(arguments.out, "capture_tb.sv"), top, chains, domains, wrappers, capture_clocks.pop())
        gates = sorted({wrapper["gate"]["cell"] for wrapper in wrappers})
        bits = sum(wrapper["width"] for wrapper in wrappers)
        print(f"scan: {len(wrappers)} bypass registers, {bits} bits, enable gates {' '.join(gates)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
