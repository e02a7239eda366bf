#!/usr/bin/env python3
"""Setup slack of the S4 endpoints before and after the ECO."""
import argparse
import re
import sys

S4 = re.compile(r"^u_predict\.u_aligner\.s5_\S*/D$")


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and S4.match(fields[0].replace("\\", "")):
                slacks[fields[0].replace("\\", "")] = float(fields[2])
    if not slacks:
        raise SystemExit(f"{path}: no S4 endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tag", default="", help="named in each printed line")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        print(f"eco s4{args.tag}: {len(missing)} S4 endpoints in one file only, such as {missing[0]}")
        return 1
    losses = sorted(((before[pin] - after[pin], pin) for pin in before), reverse=True)
    lost = [(loss, pin) for loss, pin in losses if loss > 0]
    print(f"eco s4{args.tag}: {len(before)} endpoints, {len(lost)} lose setup slack, at most "
          f"{max([0.0] + [loss for loss, _ in lost]):.3f} ps; worst slack {min(before.values()):.2f} ps before, "
          f"{min(after.values()):.2f} ps after")
    for loss, pin in lost[:5]:
        print(f"eco s4{args.tag}: {pin} {before[pin]:.2f} -> {after[pin]:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
