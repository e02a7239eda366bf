#!/usr/bin/env python3
"""Setup slack of the S4 endpoints as sign-off's timing step found it, from the table that the step writes
for one mode and corner (timing/MODE/CORNER/sta.tsv of a sign-off run), one pin a line into OUT (pin, 0,
setup slack in ps), the format that scripts/eco_s4.py reads.

Sign-off times each corner in a session of its own and times the inputs of a gate one by one. The router's
timer times inputs that carry one signal as switching together, and on the ECO database it gave up to 9.7 ps
less on S4 endpoints whose paths the ECO did not touch, so the sign-off figures are read from sign-off's table.
"""
import argparse
import re
import sys

S4 = re.compile(r"^u_predict\.u_aligner\.s5_\S*/D$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sta.tsv of sign-off's timing step")
    parser.add_argument("out")
    args = parser.parse_args()
    slacks = {}
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) < 6:
                raise SystemExit(f"{args.table}:{number}: a setup slack row without an endpoint")
            pin = fields[5]
            if not S4.match(pin):
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise SystemExit(f"{args.table}:{number}: no slack in '{fields[4]}'")
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise SystemExit(f"{args.table}: no setup slack of an S4 endpoint")
    with open(args.out, "w") as out:
        for pin in sorted(slacks):
            out.write(f"{pin} 0 {slacks[pin]:.3f}\n")
    print(f"s4 sign-off: {len(slacks)} endpoints from {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
