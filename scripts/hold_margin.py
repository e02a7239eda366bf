#!/usr/bin/env python3
"""Compare each endpoint's hold slack under an estimate or the router's extraction with sign-off's, for the
hold repair margin. Arguments: pairs of slack files from scripts/endpoint_slack.tcl, ESTIMATE:SIGNOFF, one a
mode. Endpoints whose sign-off hold slack is under --under ps are counted; the difference is estimate minus
sign-off, so a positive value is an estimate that reads better than sign-off.
"""
import argparse
import statistics
import sys


def load(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                continue
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", metavar="ESTIMATE:SIGNOFF")
    parser.add_argument("--under", type=float, default=60.0)
    args = parser.parse_args()
    for pair in args.pairs:
        estimate_path, signoff_path = pair.split(":")
        estimate, signoff = load(estimate_path), load(signoff_path)
        shared = [name for name in signoff if name in estimate]
        if len(shared) < 0.95 * len(signoff):
            sys.exit(f"{pair}: only {len(shared)} of {len(signoff)} endpoints in both files")
        differences = sorted(estimate[name] - signoff[name] for name in shared if signoff[name] < args.under)
        if not differences:
            sys.exit(f"{pair}: no endpoint under {args.under} ps")
        count = len(differences)
        print(f"hold margin {estimate_path}: {count} endpoints under {args.under:g} ps at sign-off; estimate minus "
              f"sign-off mean {statistics.mean(differences):+.2f}, 99th percentile {differences[int(0.99 * count)]:+.2f}, "
              f"largest {differences[-1]:+.2f} ps; worst hold {min(estimate.values()):+.2f} ps against "
              f"{min(signoff.values()):+.2f} ps at sign-off")


if __name__ == "__main__":
    main()
