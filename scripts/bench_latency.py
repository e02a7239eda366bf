#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE latency_cycles (\S+)\s*$")
REPORT_KEY = "bench_latency_cycles"


def from_log(path):
    value = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = FIGURE.match(line.strip())
            if match:
                value = match.group(1)
    return value


def from_report(node):
    if isinstance(node, dict):
        for key, item in node.items():
            if key == REPORT_KEY and not isinstance(item, (dict, list)):
                return item
            if isinstance(item, dict) and item.get("name") == REPORT_KEY and "value" in item:
                return item["value"]
            found = from_report(item)
            if found is not None:
                return found
    elif isinstance(node, list):
        for item in node:
            found = from_report(item)
            if found is not None:
                return found
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", default=[], help="bench log or pattern; the newest with the figure counts")
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json")
    parser.add_argument("--cycles", type=int, required=True)
    arguments = parser.parse_args()

    readings = []
    for pattern in arguments.log:
        for path in glob.glob(pattern, recursive=True):
            value = from_log(path)
            if value is not None:
                readings.append((os.path.getmtime(path), path, value))
    for path in arguments.report:
        if not os.path.isfile(path):
            continue
        try:
            with open(path) as handle:
                value = from_report(json.load(handle))
        except json.JSONDecodeError as error:
            print(f"latency: {path} is not JSON: {error}", file=sys.stderr)
            return 1
        if value is not None:
            readings.append((os.path.getmtime(path), path, str(value)))

    if not readings:
        print(f"latency: no bench log or report gives the figure latency_cycles ({' '.join(arguments.log + arguments.report)})",
              file=sys.stderr)
        return 1
    _, path, value = max(readings)
    print(f"FIGURE latency_cycles {value} ({path})")
    try:
        cycles = float(value)
    except ValueError:
        print(f"latency: unreadable figure {value!r} in {path}", file=sys.stderr)
        return 1
    if cycles != arguments.cycles:
        print(f"latency: {value} cycles from rename to prediction, expected {arguments.cycles}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
