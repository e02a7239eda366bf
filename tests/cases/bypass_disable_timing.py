#!/usr/bin/env python3
"""Copy the patched source with bypass_disable taken one cycle early or late."""
import argparse
import pathlib
import shutil
import sys

DELAY = """  logic [2:0] bypass_delay;

  always_ff @(posedge core_clk) begin
    bypass_delay <= {bypass_delay[1:0], ctrl_copy[8]};
  end

  assign bypass_disable = bypass_delay[2];"""

TAKEN = {
    "early": """  logic [1:0] bypass_delay;

  always_ff @(posedge core_clk) begin
    bypass_delay <= {bypass_delay[0], ctrl_copy[8]};
  end

  assign bypass_disable = bypass_delay[1];""",
    "late": """  logic [3:0] bypass_delay;

  always_ff @(posedge core_clk) begin
    bypass_delay <= {bypass_delay[2:0], ctrl_copy[8]};
  end

  assign bypass_disable = bypass_delay[3];""",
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
    if text.count(DELAY) != 1:
        print(f"bypass_disable timing: {control} does not hold the bypass_disable delay once")
        return 1
    control.write_text(text.replace(DELAY, TAKEN[args.take]))
    print(f"bypass_disable timing: {out} takes bypass_disable one cycle {args.take}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
