#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--period", type=float, help="clk_core period in ns")
    parser.add_argument("--sdc", help="functional constraints of the layout")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for name in ("rtl", "tb"):
        shutil.copytree(name, args.out / name)
    shutil.copy("design.json", args.out / "design.json")

    for patch in args.patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(args.out)],
                                    stdin=stream)
        if result.returncode:
            sys.exit(f"{patch} does not apply")

    design_file = args.out / "design.json"
    design = json.loads(design_file.read_text())
    local = lambda name: f"{args.out}/{name}" if name.startswith(("rtl/", "tb/")) else name
    design["files"] = [local(name) for name in design["files"]]
    design["bench"]["files"] = [local(name) for name in design["bench"]["files"]]
    if args.period is not None:
        core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"][0]
        core["period_ns"] = core["target_ns"] = args.period
    if args.sdc:
        design["flow"]["sdc"] = [args.sdc]
    design_file.write_text(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
