#!/usr/bin/env python3

import argparse
import os
import re
import sys

import netlist

# fail bit i is distance bank i below 16 and confidence bank i - 16 above
TABLES = {
    "distance": ("fakeram7_256x34", 16, 0),
    "confidence": ("fakeram7_256x32", 4, 16),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stuck", default="confidence:2", help="TABLE:BANK of the macro with a stuck bit")
    parser.add_argument("--instance", default="dut", help="the design's instance name in the testbench")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        top = netlist.top_module(netlist.read(arguments.netlist), arguments.top)
    except netlist.NetlistError as error:
        print(f"mbist: {error}", file=sys.stderr)
        return 1

    # the bank is the last number in the instance name, as the floorplan reads it
    found = {}
    for table, (cell, count, first_bit) in TABLES.items():
        banks = {}
        for master, instance, _ in top.instances:
            if master != cell:
                continue
            number = re.search(r"(\d+)\D*$", instance)
            if not number:
                print(f"mbist: no bank number in {instance}", file=sys.stderr)
                return 1
            banks.setdefault(int(number.group(1)), []).append(instance)
        if sorted(banks) != list(range(count)) or any(len(names) != 1 for names in banks.values()):
            print(f"mbist: {table} macros found for banks {sorted(banks)}, expected one each of 0 to {count - 1}",
                  file=sys.stderr)
            return 1
        for bank, names in banks.items():
            found[(table, bank)] = (names[0], first_bit + bank)

    table, _, bank = arguments.stuck.partition(":")
    if (table, int(bank or -1)) not in found:
        print(f"mbist: no macro {arguments.stuck}", file=sys.stderr)
        return 1
    instance, fail_bit = found[(table, int(bank))]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "clean.args"), "w") as handle:
        handle.write("+expect_fail=00000\n")
    with open(os.path.join(arguments.out, "stuck.args"), "w") as handle:
        handle.write(f"+stuck_macro={arguments.instance}.{instance.strip()}\n")
        handle.write(f"+expect_fail={1 << fail_bit:05x}\n")
    print(f"mbist: {len(found)} macros, {table} bank {bank} ({instance.strip()}) stuck, fail bit {fail_bit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
