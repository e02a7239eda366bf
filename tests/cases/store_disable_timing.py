#!/usr/bin/env python3
"""Copy the patched source with store_disable taken one cycle early or late."""
import argparse
import pathlib
import shutil
import sys

REGISTER = """  always_ff @(posedge core_clk) begin
    store_disable <= ctrl_copy[7];
  end"""

TAKEN = {
    "early": "  assign store_disable = ctrl_copy[7];",
    "late": """  logic store_disable_early;
  always_ff @(posedge core_clk) begin
    store_disable_early <= ctrl_copy[7];
    store_disable <= store_disable_early;
  end""",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("src")
    parser.add_argument("out")
    parser.add_argument("--take", choices=sorted(TAKEN), required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for part in ("rtl", "model", "tb"):
        shutil.copytree(pathlib.Path(args.src) / part, out / part)
    control = out / "rtl" / "fv_core_control.sv"
    text = control.read_text()
    if text.count(REGISTER) != 1:
        print(f"store_disable timing: {control} does not hold the store_disable register once")
        return 1
    control.write_text(text.replace(REGISTER, TAKEN[args.take]))
    print(f"store_disable timing: {out} takes store_disable one cycle {args.take}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
