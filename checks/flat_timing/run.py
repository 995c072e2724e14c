#!/usr/bin/env python3
"""Flat timing of the top with every partition's routed netlist and parasitics, against the top over the partition's views."""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SRAMS = ("fakeram7_64x256", "fakeram7_64x28")
CORNERS = {"slow": ("SS", "SLOW_LIBS"), "fast": ("FF", "FAST_LIBS")}
SKIP_PORTS = "clk rst_n scan_* tile_index*"
LIMITS = {"setup_min_ps": 0.0, "hold_min_ps": 0.0}


class Results:
    def __init__(self):
        self.failed = 0

    def line(self, passed, name, text):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:26} {text}")


def spef_divider(path):
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*DIVIDER"):
                return line.split()[1]
            if line.startswith("*D_NET"):
                break
    return None


def read_summary(path):
    found = {"paths": {}, "unparsed": []}
    if not path.is_file():
        return found
    for line in path.read_text().splitlines():
        words = line.split("\t")
        try:
            if words[0] in ("setup", "hold"):
                found[words[0]] = float(words[1])
            elif words[0] in ("unannotated", "partially", "dangling", "arrivals"):
                found[words[0]] = int(words[1])
            elif words[0] == "tiles":
                found["tiles"] = words[2:]
            elif words[0] == "path":
                found["paths"][(words[1], words[2])] = words[3:]
            elif words[0] == "done":
                found["done"] = True
            elif words[0] not in ("time", "boundary"):
                found["unparsed"].append(line)
        except (IndexError, ValueError):
            found["unparsed"].append(line)
    return found


def session(args, build, style, mode, corner, spefs):
    tag, libs_variable = CORNERS[corner]
    folder = build / f"{style}_{mode}_{tag}"
    folder.mkdir(parents=True, exist_ok=True)
    libraries = os.environ[libs_variable].split() + [str(KIT / f"lib/NLDM/{sram}.lib") for sram in SRAMS]
    if style == "views":
        libraries.append(args.tile_lib.replace("CORNER", corner))
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_TOP": args.top,
        "FLAT_TILE": args.tile,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": spefs["top"] or "",
        "FLAT_TILE_NETLIST": args.tile_netlist if style == "flat" else "",
        "FLAT_TILE_SPEF": spefs["tile"] if style == "flat" else "",
        "FLAT_SDC": f"constraints/{args.top}.{mode}.sdc",
        "FLAT_REPORT": str(folder / "paths.txt"),
        "FLAT_SUMMARY": str(folder / "summary.tsv"),
        "FLAT_ARRIVALS": str(build / f"arrivals_{corner}.tsv") if style == "flat" and mode == "func" else "",
        "FLAT_SKIP_PORTS": SKIP_PORTS,
        "TIMING_THREADS": str(args.threads),
    })
    (folder / "summary.tsv").unlink(missing_ok=True)
    done = subprocess.run(["bash", "tools/timing.sh", "checks/flat_timing/flat.tcl", str(folder / "session.log")],
                          env=environment)
    summary = read_summary(folder / "summary.tsv")
    summary["exit"] = done.returncode
    summary["folder"] = folder
    return summary


def judge_session(results, name, summary, tiles, needs_annotation):
    if summary["exit"] or not summary.get("done"):
        results.line(False, name, f"the timing session stopped (exit {summary['exit']}), see {summary['folder']}/session.log")
        return False
    for line in summary["unparsed"]:
        results.line(False, name, f"unparsed line in the summary: {line}")
    if summary["unparsed"]:
        return False
    found = len(summary.get("tiles", []))
    if found != tiles:
        results.line(False, name, f"{found} instances of the partition found, {tiles} expected")
        return False
    unannotated, partial = summary.get("unannotated"), summary.get("partially")
    if needs_annotation:
        results.line(unannotated == 0 and partial == 0, f"{name} parasitics",
                     f"{unannotated} loaded drivers without parasitics, {partial} partly without"
                     f" ({summary.get('dangling')} drivers without a load, and so without wire, not counted)")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="CORNER stands for slow or fast")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="CORNER stands for slow or fast")
    parser.add_argument("--tile-lib", required=True, help="the partition's timing view, CORNER standing for slow or fast")
    parser.add_argument("--top", default="mce_top")
    parser.add_argument("--tile", default="mce_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help=f"a limit in ps ({', '.join(LIMITS)})")
    parser.add_argument("--develop", action="store_true",
                        help="time the top even without its parasitics; the check still fails")
    parser.add_argument("--build", default="build/checks/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.chdir(ROOT)
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    results = Results()

    limits = dict(LIMITS)
    for setting in args.set:
        name, _, value = setting.partition("=")
        if name not in limits:
            parser.error(f"no limit {name}")
        limits[name] = float(value)
        print(f"note: {name} set to {limits[name]:g} ps")

    # inputs
    missing = False
    for variable in sorted({libs for _, libs in CORNERS.values()}):
        if not os.environ.get(variable):
            results.line(False, "libraries", f"{variable} is not set (run through make)")
            missing = True
    inputs = [("top netlist", args.top_netlist), ("tile netlist", args.tile_netlist)]
    for corner in args.corners:
        inputs += [(f"top parasitics {corner}", args.top_spef.replace("CORNER", corner)),
                   (f"tile parasitics {corner}", args.tile_spef.replace("CORNER", corner)),
                   (f"tile view {corner}", args.tile_lib.replace("CORNER", corner))]
    inputs += [(f"constraints {mode}", f"constraints/{args.top}.{mode}.sdc") for mode in args.modes]
    top_spef_missing = False
    for name, path in inputs:
        present = pathlib.Path(path).is_file()
        if present and "parasitics" in name and spef_divider(path) != "/":
            results.line(False, name, f"{path} does not divide its names with /")
            missing = True
            continue
        if not present:
            results.line(False, name, f"{path} is missing")
            if name.startswith("top parasitics"):
                top_spef_missing = True
            else:
                missing = True
    if missing or (top_spef_missing and not args.develop):
        print("FLAT TIMING FAIL: inputs are missing")
        return 1

    # one session a mode and corner, flat and over the views
    for mode in args.modes:
        for corner in args.corners:
            tag = CORNERS[corner][0]
            top_spef = args.top_spef.replace("CORNER", corner)
            spefs = {"top": top_spef if pathlib.Path(top_spef).is_file() else None,
                     "tile": args.tile_spef.replace("CORNER", corner)}
            flat = session(args, build, "flat", mode, corner, spefs)
            views = session(args, build, "views", mode, corner, spefs)
            usable = judge_session(results, f"flat {mode} {tag}", flat, args.tiles, True)
            usable &= judge_session(results, f"views {mode} {tag}", views, args.tiles, False)
            if not usable:
                continue
            for check in ("setup", "hold"):
                limit = limits[f"{check}_min_ps"]
                difference = flat[check] - views[check]
                results.line(flat[check] >= limit, f"{check} {mode} {tag}",
                             f"flat WNS {flat[check]:.1f} ps, over the views {views[check]:.1f} ps, "
                             f"difference {difference:+.1f} ps (at least {limit:g})")
                for group in ("into", "out_of"):
                    path = flat["paths"].get((check, group))
                    if path and path[0] != "none":
                        print(f"      worst path {group.replace('_', ' ')} the partitions: {float(path[0]):.1f} ps, "
                              f"{path[1]} to {path[2]}")

    if top_spef_missing:
        print("note: the top was timed without its parasitics, so these figures are not flat timing")
    print(f"FLAT TIMING {'FAIL' if results.failed else 'PASS'}: {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
