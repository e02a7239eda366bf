#!/usr/bin/env python3
"""Copy a STIL pattern file with the first strobed scan-out bit of one pattern's unload flipped."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("out")
    parser.add_argument("--pattern", type=int, default=0, help="pattern whose unload is changed")
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    # the unload of pattern N is strobed while pattern N + 1 loads
    load = f'"pattern_{arguments.pattern + 1}": Call "load_unload" {{'
    signal = f'"scan_out[{arguments.chain}]"='
    inside = False
    flipped = None
    with open(arguments.stil) as source, open(arguments.out, "w") as out:
        for line in source:
            text = line.strip()
            if text == load:
                inside = True
            if inside and flipped is None and text.startswith(signal):
                match = re.search(r"[HL]", line[line.index("=") + 1:])
                if match:
                    at = line.index("=") + 1 + match.start()
                    line = line[:at] + {"H": "L", "L": "H"}[line[at]] + line[at + 1:]
                    flipped = at - line.index("=") - 1
                inside = False
            out.write(line)
    if flipped is None:
        sys.exit(f"atspeed_view_flip_unload: no strobed bit of chain {arguments.chain} in the unload of pattern "
                 f"{arguments.pattern}")
    print(f"atspeed_view_flip_unload: pattern {arguments.pattern} chain {arguments.chain}, scan-out bit {flipped} flipped")


if __name__ == "__main__":
    main()
