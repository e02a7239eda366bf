#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import netlist
import scan_bench

FLAVOUR = "_ASAP7_75t_L"
GATES = [
    ("nand2", "NAND2x1", ["A", "B"]),
    ("nand2", "NAND2x1", ["A", "B"]),
    ("nor2", "NOR2x1", ["A", "B"]),
    ("nor2", "NOR2x1", ["A", "B"]),
    ("inv", "INVx1", ["A"]),
    ("inv", "INVx1", ["A"]),
    ("buf", "BUFx2", ["A"]),
    ("aoi22", "AOI22x1", ["A1", "A2", "B1", "B2"]),
    ("oai22", "OAI22x1", ["A1", "A2", "B1", "B2"]),
    ("xor2", "XOR2x1", ["A", "B"]),
]


def written(module, bit):
    """A bit name as the netlist writes it: a vector bit as name[i], anything else escaped where needed."""
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.vectors:
        return f"{scan_bench.escaped(match.group(1)).strip()}[{match.group(2)}]"
    return scan_bench.escaped(bit)


def spare_group(group):
    prefix = f"spare_g{group:02d}"
    wires = [f"{prefix}_low", f"{prefix}_high"]
    lines = [f" TIELOx1{FLAVOUR} {prefix}_tielo (.L({prefix}_low));",
             f" TIEHIx1{FLAVOUR} {prefix}_tiehi (.H({prefix}_high));"]
    used = {}
    for position, (kind, cell, inputs) in enumerate(GATES):
        number = used.get(kind, 0)
        used[kind] = number + 1
        pins = [f".{pin}({wires[(position + index) % 2]})" for index, pin in enumerate(inputs)]
        # alternate an empty output connection with an omitted one, since a netlist writer may do either
        if position % 2 == 0:
            pins.append(".Y()")
        lines.append(f" {cell}{FLAVOUR} {prefix}_{kind}_{number} ({', '.join(pins)});")
    lines.append(f" SDFHx1{FLAVOUR} {prefix}_flop (.CLK({prefix}_low), .D({prefix}_low), .QN(), "
                 f".SE({prefix}_low), .SI({prefix}_high));")
    return wires, lines


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with spare cell groups and chain-end flops added, "
                                                 "as an ECO adds them, or with one flop left on no chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fersmite_vp")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--groups", type=int, default=0, help="spare groups of ten gates and one scan flop")
    parser.add_argument("--extend", type=int, action="append", default=[],
                        help="chain that gets one more functional scan flop at its end, once per use")
    parser.add_argument("--loose", help="name of a clocked scan flop to add on no chain")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        cells = netlist.flavour_cells(netlist.kit_cells(arguments.flow_home))
        module = netlist.top_module(netlist.parse(text), arguments.top)
        nets = netlist.Nets(module, cells)
        chains = {index: scan_bench.trace(nets, index)[0] for index in set(arguments.extend) | {0}}
    except (netlist.NetlistError, scan_bench.ChainError) as error:
        print(f"spare cells: {error}", file=sys.stderr)
        return 1

    def pin_net(instance, pin):
        return written(module, nets.pins_of[instance][pin][-1])

    # new groups are numbered after the netlist's own, whose spares may be in use
    first_group = max((int(number) + 1 for number in re.findall(r"\bspare_g(\d+)_", text)), default=0)
    wires = []
    lines = []
    for group in range(first_group, first_group + arguments.groups):
        group_wires, group_lines = spare_group(group)
        wires += group_wires
        lines += group_lines

    # each added flop takes the clock, data and enable nets of the chain's last flop
    for chain in sorted(set(arguments.extend)):
        count = arguments.extend.count(chain)
        port = f"scan_out[{chain}]"
        driver = re.compile(r"\.(\w+)\(" + re.escape(port) + r"\)")
        found = list(driver.finditer(text))
        if len(found) != 1:
            print(f"spare cells: {len(found)} cell pins drive {port}", file=sys.stderr)
            return 1
        head = f"eco_chain{chain}_tail0"
        text = text[:found[0].start()] + f".{found[0].group(1)}({head})" + text[found[0].end():]
        last = chains[chain][-1]
        for number in range(count):
            scan_input = f"eco_chain{chain}_tail{number}"
            output = f"eco_chain{chain}_tail{number + 1}" if number + 1 < count else port
            wires.append(scan_input)
            lines.append(f" SDFHx1{FLAVOUR} eco_chain{chain}_flop{number} (.CLK({pin_net(last, 'CLK')}), "
                         f".D({pin_net(last, 'D')}), .QN({output}), .SE({pin_net(last, 'SE')}), .SI({scan_input}));")

    if arguments.loose:
        last = chains[0][-1]
        low = f"{arguments.loose}_low"
        wires.append(low)
        lines.append(f" TIELOx1{FLAVOUR} {arguments.loose}_tielo (.L({low}));")
        lines.append(f" SDFHx1{FLAVOUR} {arguments.loose} (.CLK({pin_net(last, 'CLK')}), .D({pin_net(last, 'D')}), "
                     f".QN(), .SE({pin_net(last, 'SE')}), .SI({low}));")

    # declarations go after the module's own, ahead of every instance
    start = re.search(r"(?m)^module\s+" + re.escape(arguments.top) + r"\b", text).start()
    end = text.index("endmodule", start)
    declarations = list(re.finditer(r"(?m)^\s*(wire|input|output)\b[^;]*;\n", text[start:end]))
    split = start + declarations[-1].end()
    text = (text[:split] + "".join(f" wire {wire};\n" for wire in wires) + text[split:end]
            + "\n".join(lines) + "\n" + text[end:])

    with open(arguments.out, "w") as handle:
        handle.write(f"// generated by tests/cases/spare_cells.py from {arguments.netlist}: {arguments.groups} spare "
                     f"groups, chains extended {arguments.extend or 'none'}, loose flop {arguments.loose or 'none'}\n")
        handle.write(text)
    print(f"spare cells: {arguments.groups} spare groups of {len(GATES)} gates and one scan flop, "
          f"{len(arguments.extend)} flops added at chain ends, loose flop {arguments.loose or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
