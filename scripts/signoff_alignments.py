#!/usr/bin/env python3
"""Run sign-off's power and drop checks at other alignments of the chip's bump array.

Each alignment is named xDX-yDY-RAIL: the array moved DX and DY um against the die, with RAIL at the moved
site. Its feed points come from scripts/bump_sources.py, and a copy of the sign-off configuration that
differs only in the feed points is run with --only power,ir in a folder of its own, all alignments side by
side. The drop of each rail is read from each run's report and printed; the verdict of each run is not a
verdict of the project, since only the signed-off alignment is judged against the limit. A run whose report
lacks the power figure or either rail's drop fails this script.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

BUMPS = "signoff/fersmite_vp.bumps.toml"


def parse(name):
    match = re.fullmatch(r"x(\d+)-y(\d+)-(VDD|VSS)", name)
    if not match:
        raise SystemExit(f"alignment {name}: expected xDX-yDY-VDD or xDX-yDY-VSS")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("pdn_def")
    parser.add_argument("work_dir")
    parser.add_argument("alignments", nargs="+")
    parser.add_argument("--jobs", type=int, default=4, help="jobs of each sign-off run")
    parser.add_argument("--out-prefix", default="signoff-", help="each run's folder under build/ is this prefix and its name")
    args = parser.parse_args()

    config = pathlib.Path(args.config).read_text()
    if config.count(BUMPS) != 1:
        raise SystemExit(f"{args.config} must include {BUMPS} once")
    runs = []
    for name in args.alignments:
        dx, dy, rail = parse(name)
        folder = pathlib.Path(args.work_dir) / name
        folder.mkdir(parents=True, exist_ok=True)
        bumps = folder / "bumps.toml"
        subprocess.run([sys.executable, "scripts/bump_sources.py", args.pdn_def, str(bumps),
                        "--offset", str(dx), str(dy), "--centre", rail], check=True, stdout=subprocess.DEVNULL)
        # the configuration keeps its file name, which names the locked limits it includes
        copy = folder / pathlib.Path(args.config).name
        copy.write_text(config.replace(BUMPS, str(bumps)))
        out = pathlib.Path("build") / f"{args.out_prefix}{name}"
        log = open(folder / "signoff.log", "w")
        process = subprocess.Popen(["signoff", "run", str(copy), "--only", "power,ir", "-j", str(args.jobs),
                                    "--out", str(out)], stdout=log, stderr=subprocess.STDOUT)
        runs.append((name, out, process, folder / "signoff.log"))

    status = 0
    for name, out, process, log in runs:
        process.wait()
        report = out / "report.json"
        if not report.exists():
            print(f"alignment {name}: no report in {out}, see {log}")
            status = 1
            continue
        data = json.loads(report.read_text())
        power = data.get("figures", {}).get("power_mw")
        drops = {item["name"]: item["text"] for item in data.get("checks", {}).get("ir", {}).get("items", [])}
        if power is None or not {"drop/VDD", "drop/VSS"} <= set(drops):
            print(f"alignment {name}: the report of {out} lacks the power or a rail's drop, see {log}")
            status = 1
            continue
        for rail in ("VDD", "VSS"):
            match = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (.+)$", drops[f"drop/{rail}"])
            if not match:
                print(f"alignment {name}: unparsed drop line: {drops[f'drop/{rail}']}")
                status = 1
                continue
            pct, mv, place = match.groups()
            print(f"alignment {name} {rail} {float(pct):.2f}% ({mv} mV) at {place}; "
                  f"{1.25 * float(pct):.2f}% at 1.25 times the power; power {power:.1f} mW; run {out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
