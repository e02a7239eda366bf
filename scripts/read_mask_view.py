#!/usr/bin/env python3
"""Read the hand-off at-speed mask list back against the constraints' list, the netlist and the pattern file."""
import argparse
import os
import sys

import netlist
import scan_bench


def mask_entries(path):
    """(instance, reason) of each line that is not a comment, and the lines without a reason."""
    entries = []
    problems = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            problems.append(f"{path} line {number}: {words[0]} has no reason")
            continue
        entries.append((words[0], words[1]))
    return entries, problems


def pattern_masks(path):
    masks = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("pattern "):
                break
            if line.startswith("mask "):
                masks.append(line.split()[1])
    return masks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mask", help="mask list of the hand-off")
    parser.add_argument("constraints", help="mask list that the constraints read")
    parser.add_argument("report")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--patterns", required=True, help="at-speed pattern file")
    parser.add_argument("--top", default="fersmite_vp")
    arguments = parser.parse_args()

    lines = []
    failures = 0

    def verdict(ok, line):
        nonlocal failures
        lines.append(("readback PASS " if ok else "readback FAIL ") + line)
        print(lines[-1])
        failures += not ok

    missing = [path for path in (arguments.mask, arguments.constraints, arguments.netlist, arguments.patterns)
               if not os.path.isfile(path)]
    if missing:
        verdict(False, f"missing {' '.join(missing)}")
    else:
        entries, problems = mask_entries(arguments.mask)
        source, source_problems = mask_entries(arguments.constraints)
        names = [name for name, _ in entries]
        verdict(not problems and not source_problems,
                f"{len(problems) + len(source_problems)} mask lines not understood {(problems + source_problems)[:2]}")

        extra = [name for name in names if name not in {item for item, _ in source}]
        absent = [name for name, _ in source if name not in set(names)]
        same = open(arguments.mask).read() == open(arguments.constraints).read()
        verdict(same and not extra and not absent,
                f"{len(names)} masked flops in {arguments.mask}, {len(source)} in {arguments.constraints}, "
                f"{len(extra)} extra {extra[:3]}, {len(absent)} missing {absent[:3]}"
                + ("" if same else ", the files differ"))

        top = netlist.top_module(netlist.read(arguments.netlist), arguments.top)
        flops = {scan_bench.plain(instance) for cell, instance, _ in top.instances if scan_bench.SCAN_FLOP.match(cell)}
        strangers = [name for name in names if name not in flops]
        verdict(not strangers, f"{len(names)} masked flops, {len(strangers)} not scan flops of {arguments.netlist} "
                               f"{strangers[:3]}")

        masks = pattern_masks(arguments.patterns)
        verdict(sorted(masks) == sorted(names) and len(set(masks)) == len(masks),
                f"{len(masks)} mask lines in {arguments.patterns}, {len(names)} in {arguments.mask}, "
                f"{len(set(names) - set(masks))} only in the list {sorted(set(names) - set(masks))[:3]}, "
                f"{len(set(masks) - set(names))} only in the pattern file {sorted(set(masks) - set(names))[:3]}")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
