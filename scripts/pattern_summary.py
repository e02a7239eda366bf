#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

VERDICT = re.compile(r"PATTERNS (PASS|FAIL) (parallel|serial): (?:(\d+) mismatches \((\d+) on load\) in )?(\d+) patterns, "
                     r"(\d+) bits compared \((\d+) output, (\d+) flop, (\d+) shifted out\)")
MISMATCH = re.compile(r"^ERROR pattern (\d+) (load|output|flop|scan_out)")


def main():
    parser = argparse.ArgumentParser(description="Adds up the runs of one pattern check and gives its verdict.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--data", required=True, help="the pattern data that the runs shared")
    parser.add_argument("--log", action="append", required=True)
    parser.add_argument("--seconds", type=int)
    arguments = parser.parse_args()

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
        verdict, _, mismatches, _, patterns, bits, outputs, flops, shifted = verdicts[0]
        totals.update(patterns=int(patterns), bits=int(bits), outputs=int(outputs), flops=int(flops),
                      shifted=int(shifted), mismatches=int(mismatches or 0))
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
    print(f"patterns: {arguments.name} {verdict}, {totals['patterns']} patterns, {totals['bits']} bits compared "
          f"({totals['outputs']} output, {totals['flops']} flop, {totals['shifted']} shifted out){timing}, "
          f"{len(arguments.log)} runs")
    for problem in problems:
        print(f"patterns: {arguments.name}: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
