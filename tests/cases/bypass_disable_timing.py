#!/usr/bin/env python3
"""Copy the twice-patched source with one deliberate test bug in bypass_disable: the bit taken one cycle early
or late, or the new condition of the S6 lane gate changed (the window flag left out, the window flag inverted, or
the bit ignored)."""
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


CONDITION = "    assign allowed = s6_valid & ~(bypass_disable & ~s6_window);"

CHANGED = {
    "window_ignored": "    assign allowed = s6_valid & ~bypass_disable;",
    "window_inverted": "    assign allowed = s6_valid & ~(bypass_disable & s6_window);",
    "bit_ignored": "    assign allowed = s6_valid;",
}


def plant(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        print(f"bypass_disable case: {path} does not hold the changed lines once")
        return False
    path.write_text(text.replace(old, new))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("src")
    parser.add_argument("out")
    parser.add_argument("--take", choices=sorted(TAKEN) + sorted(CHANGED), required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for part in ("rtl", "model", "tb"):
        shutil.copytree(pathlib.Path(args.src) / part, out / part)
    if args.take in TAKEN:
        if not plant(out / "rtl" / "fv_core_control.sv", DELAY, TAKEN[args.take]):
            return 1
        print(f"bypass_disable case: {out} takes bypass_disable one cycle {args.take}")
    else:
        if not plant(out / "rtl" / "fv_crossbar.sv", CONDITION, CHANGED[args.take]):
            return 1
        print(f"bypass_disable case: {out} has the lane gate condition {CHANGED[args.take].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
