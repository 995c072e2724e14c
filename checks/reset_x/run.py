#!/usr/bin/env python3
"""Four-state simulation of mce_top from an unknown start: no control output may be unknown after reset."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MODELS = ["models/DFFASRHQNx1_ASAP7_75t_R.sv", "models/fakeram7_64x256.sv", "models/fakeram7_64x28.sv"]
BENCH = "checks/reset_x/reset_x_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="folder for the file list and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a copy of an RTL file that stands in for the file of the same name")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve() if args.build else ROOT / "build/checks/reset_x"
    replacements = [str(pathlib.Path(path).resolve()) for path in args.replace]

    os.chdir(ROOT)
    build.mkdir(parents=True, exist_ok=True)
    kit_cells = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / KIT_CELLS

    # file list, with any replaced unit
    sources = {path.name: str(path) for path in sorted(pathlib.Path("rtl").glob("*.sv"))}
    for replacement in replacements:
        name = pathlib.Path(replacement).name
        if name not in sources:
            print(f"reset_x: {replacement} replaces no file of rtl/")
            print("RESET X FAIL")
            return 1
        sources[name] = replacement
        print(f"reset_x: {name} replaced by {replacement}")
    for path in MODELS + [BENCH, kit_cells]:
        if not pathlib.Path(path).is_file():
            print(f"reset_x: {path} is missing")
            print("RESET X FAIL")
            return 1
    lines = list(sources.values()) + MODELS + [BENCH, f"-v {kit_cells}"]
    file_list = build / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    # run
    log = build / "sim.log"
    result = subprocess.run(["bash", "tools/sim.sh", "rtl", str(file_list), "reset_x_tb", str(args.seed), str(log)])
    text = log.read_text(errors="replace") if log.exists() else ""

    unknown = re.findall(r"^\S*ERROR\S*\s+\S+ (.+) is unknown at (.+)$", text, re.M)
    for name, time in unknown:
        print(f"unknown: {name} (first at {time})")
    for line in text.splitlines():
        if line.startswith(("checked ", "stream_data ", "flush_ready ")):
            print(line)

    passed = result.returncode == 0 and "\nRESET X PASS" in text and "RESET X FAIL" not in text and not unknown
    if not passed:
        if "RESET X" not in text:
            print("\n".join(text.splitlines()[-20:]))
            print(f"reset_x: the simulation did not finish (exit {result.returncode}), see {log}")
        print("RESET X FAIL")
        return 1
    print("RESET X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
