#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure: utilization, channels, SLVT share, port clocks."""

import argparse
import os
import pathlib
import re
import statistics
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SRAMS = ("fakeram7_64x256", "fakeram7_64x28")
CORNERS = {"slow": "SS", "fast": "FF"}
PERIOD_PS = 888.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = {"fill": re.compile(r"^FILLER"), "tap": re.compile(r"^TAPCELL"), "decap": re.compile(r"^DECAP")}

# the specification's targets; the port window is the one sign-off holds each level to on ASAP7
LIMITS = {
    "utilization_pct": 58.0,
    "channel_um": 12.0,
    "slvt_pct": 35.0,
    "port_window_ps": max(0.05 * PERIOD_PS, 30.0),
}


class CannotCompute(Exception):
    pass


class Results:
    def __init__(self):
        self.failed = 0

    def line(self, name, limit, figure, passed):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:22} {limit:30} {figure}")

    def cannot(self, name, limit, reason):
        self.line(name, limit, f"not computed: {reason}", False)


def need(path, what):
    path = pathlib.Path(path) if path else None
    if path is None or not path.is_file():
        raise CannotCompute(f"no {what} at {path}")
    return path


# LEF and DEF reading

def read_lefs(paths, masters=None, sites=None):
    masters, sites = masters if masters is not None else {}, sites if sites is not None else {}
    for path in paths:
        macro = site = None
        with open(need(path, "LEF")) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": (0.0, 0.0)}
                elif macro:
                    if words[0] == "CLASS" and not masters[macro]["class"]:
                        masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif words[0] == "SIZE":
                        masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "SITE":
                    site = words[1]
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
    return masters, sites


def read_def(path):
    text = need(path, "DEF").read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not block:
        raise CannotCompute(f"{path} has no units or no components")
    design = {"path": str(path), "units": int(units.group(1)), "components": [], "rows": []}
    for match in re.finditer(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", text, re.M):
        design["rows"].append((match.group(1), int(match.group(2)) * int(match.group(3))))
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", block.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"].append({"name": name.replace("\\", ""), "master": master,
                                     "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None})
    if not design["components"]:
        raise CannotCompute(f"{path} has no components")
    return design


def read_netlist(path):
    text = need(path, "netlist").read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    found = [{"name": name, "master": master, "place": None}
             for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
             if master not in ("module", "input", "output", "inout", "wire", "assign")]
    if not found:
        raise CannotCompute(f"{path} has no instances")
    return {"path": str(path), "components": found}


def read_level(path):
    return read_netlist(path) if str(path).endswith(".v") else read_def(path)


# threshold voltages

def cell_counts(design):
    counts = {"cells": 0, "slvt": 0, "fill": 0, "tap": 0, "decap": 0}
    for component in design["components"]:
        master = component["master"]
        if not STANDARD_CELL.search(master):
            continue
        kind = next((kind for kind, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if kind:
            counts[kind] += 1
            continue
        counts["cells"] += 1
        counts["slvt"] += master.endswith("_SL")
    if not counts["cells"]:
        raise CannotCompute(f"{design['path']} has no standard cells")
    return counts


def slvt_line(results, name, counts, limit, note=""):
    share = 100.0 * counts["slvt"] / counts["cells"]
    left_out = f"{counts['fill']:,} fill, {counts['tap']:,} tap and {counts['decap']:,} decap cells left out"
    results.line(name, f"at most {limit:g}%",
                 f"{share:.1f}% of {counts['cells']:,} cells{note} ({left_out})", share <= limit)


# utilization: cells and taps over the rows, fill and decap (CORE SPACER) left out

def utilization(design, masters, sites):
    row_area = 0.0
    for site, count in design["rows"]:
        if site not in sites:
            raise CannotCompute(f"no LEF gives the site {site}")
        row_area += count * sites[site][0] * sites[site][1]
    if not row_area:
        raise CannotCompute(f"{design['path']} has no rows")
    cell_area = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CannotCompute(f"no LEF gives the master {component['master']}")
        if master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            cell_area += master["size"][0] * master["size"][1]
    return 100.0 * cell_area / row_area, cell_area, row_area


# channels between partitions

def macro_boxes(design, masters):
    boxes = {}
    for component in design["components"]:
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        if component["place"] is None:
            raise CannotCompute(f"{component['name']} is not placed")
        width, height = (round(size * design["units"]) for size in master["size"])
        x, y, orient = component["place"]
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[component["name"]] = (component["master"], (x, y, x + w, y + h))
    return boxes


def channels(macros, tile, units):
    tiles = {name: box for name, (master, box) in macros.items() if master == tile}
    found, overlaps = [], []
    names = sorted(tiles)
    for a in names:
        for b in names:
            if a < b:
                ax0, ay0, ax1, ay1 = tiles[a]
                bx0, by0, bx1, by1 = tiles[b]
                if ax0 < bx1 and bx0 < ax1 and ay0 < by1 and by0 < ay1:
                    overlaps.append(f"{a} and {b}")

    # nearest partition beyond each edge, unless another macro stands in the gap
    for axis in (0, 1):
        across = 1 - axis
        for a in names:
            facing = []
            for b in names:
                low, high = tiles[a], tiles[b]
                if b == a or high[axis] < low[axis + 2]:
                    continue
                start, end = max(low[across], high[across]), min(low[across + 2], high[across + 2])
                if end <= start:
                    continue
                gap = [0, 0, 0, 0]
                gap[axis], gap[axis + 2] = low[axis + 2], high[axis]
                gap[across], gap[across + 2] = start, end
                between = [name for name, (_, box) in macros.items() if name not in (a, b)
                           and box[0] < gap[2] and gap[0] < box[2] and box[1] < gap[3] and gap[1] < box[3]]
                if not between:
                    facing.append((high[axis] - low[axis + 2], b))
            if facing:
                gap, b = min(facing)
                found.append((gap / units, a, b, "east-west" if axis == 0 else "north-south"))
    return found, overlaps


# clock arrival at the registers on either side of each partition boundary

def read_arrivals(path):
    rows = []
    for line in need(path, "arrival table (make check-flat-timing writes it)").read_text().splitlines():
        words = line.split("\t")
        try:
            tile, side, instance, clocks, early, late = words
            rows.append({"tile": tile, "side": side, "instance": instance, "clocks": clocks.split(","),
                         "early": float(early), "late": float(late)})
        except ValueError:
            raise CannotCompute(f"unreadable line in {path}: {line}")
    if not rows:
        raise CannotCompute(f"{path} is empty")
    return rows


def port_clock_lines(results, pattern, limit):
    name_limit = f"within {limit:.1f} ps of the mean"
    for corner, tag in CORNERS.items():
        name = f"port clocks {tag}"
        try:
            rows = [row for row in read_arrivals(pattern.replace("CORNER", corner)) if "clk" in row["clocks"]]
            if not rows:
                raise CannotCompute("no register on clk at a partition port")
            mean = statistics.mean(row["late"] for row in rows)
            worst = max(rows, key=lambda row: abs(row["late"] - mean))
            early = min(row["late"] for row in rows)
            late = max(row["late"] for row in rows)
            results.line(name, name_limit,
                         f"{len(rows):,} registers, mean {mean:.1f} ps, from {early:.1f} to {late:.1f} ps, "
                         f"worst {worst['instance']} at {worst['late'] - mean:+.1f}", abs(worst["late"] - mean) <= limit)
            for tile in sorted({row["tile"] for row in rows}):
                sides = []
                for side in ("top_out", "tile_in", "tile_out", "top_in"):
                    times = [row["late"] for row in rows if row["tile"] == tile and row["side"] == side]
                    sides.append(f"{side} {statistics.mean(times):.1f}" if times else f"{side} none")
                print(f"      {tile} insertion, mean of each side: {', '.join(sides)} ps")
        except CannotCompute as reason:
            results.cannot(name, name_limit, reason)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", help="the routed partition")
    parser.add_argument("--tile-lef", help="the partition's abstract")
    parser.add_argument("--top-def", help="the routed top (a netlist serves for the SLVT count alone)")
    parser.add_argument("--arrivals", help="the flat timing's arrival table, CORNER standing for slow or fast")
    parser.add_argument("--tile", default="mce_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--only", nargs="+", choices=["slvt", "utilization", "channels", "clock"])
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help=", ".join(LIMITS))
    args = parser.parse_args()
    os.chdir(ROOT)
    chosen = set(args.only or ["slvt", "utilization", "channels", "clock"])
    results = Results()

    limits = dict(LIMITS)
    for setting in args.set:
        name, _, value = setting.partition("=")
        if name not in limits:
            parser.error(f"no limit {name}")
        limits[name] = float(value)
        print(f"note: {name} set to {limits[name]:g}")

    levels = {}

    def level(which):
        if which not in levels:
            levels[which] = read_level(args.tile_def if which == "tile" else args.top_def)
        return levels[which]

    # views
    masters, sites = {}, {}
    if chosen & {"utilization", "channels"}:
        try:
            cell_lefs = [KIT / "lef/asap7_tech_1x_201209.lef"] + [KIT / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef"
                                                                   for tag in ("R", "L", "SL")]
            read_lefs(cell_lefs + [KIT / f"lef/{sram}.lef" for sram in SRAMS], masters, sites)
        except CannotCompute as reason:
            for name in sorted(chosen & {"utilization", "channels"}):
                results.cannot(name, "", reason)
            chosen -= {"utilization", "channels"}

    if "slvt" in chosen:
        limit = limits["slvt_pct"]
        counts = {}
        for which in ("tile", "top"):
            try:
                counts[which] = cell_counts(level(which))
                slvt_line(results, f"slvt {which}", counts[which], limit)
            except CannotCompute as reason:
                results.cannot(f"slvt {which}", f"at most {limit:g}%", reason)
        try:
            if len(counts) < 2:
                raise CannotCompute("a level was not counted")
            tiles = sum(component["master"] == args.tile for component in level("top")["components"])
            if tiles != args.tiles:
                raise CannotCompute(f"the top holds {tiles} instances of {args.tile}, {args.tiles} expected")
            whole = {key: counts["top"][key] + tiles * counts["tile"][key] for key in counts["top"]}
            slvt_line(results, "slvt all levels", whole, limit, f" (the top's and {tiles} partitions')")
        except CannotCompute as reason:
            results.cannot("slvt all levels", f"at most {limit:g}%", reason)

    if "utilization" in chosen:
        limit = f"at most {limits['utilization_pct']:g}%"
        try:
            design = level("tile")
            if "rows" not in design:
                raise CannotCompute("a netlist has no rows; give a DEF")
            share, cells, rows = utilization(design, masters, sites)
            results.line("tile utilization", limit, f"{share:.1f}% ({cells:,.1f} of {rows:,.1f} um2 of rows, "
                         "taps counted, fill and decap left out)", share <= limits["utilization_pct"])
        except CannotCompute as reason:
            results.cannot("tile utilization", limit, reason)

    if "channels" in chosen:
        limit = f"at most {limits['channel_um']:g} um"
        try:
            read_lefs([need(args.tile_lef, "partition LEF")], masters, sites)
            design = level("top")
            if "rows" not in design:
                raise CannotCompute("a netlist has no placement; give a DEF")
            macros = macro_boxes(design, masters)
            placed = sum(master == args.tile for master, _ in macros.values())
            if placed != args.tiles:
                raise CannotCompute(f"{placed} instances of {args.tile} placed, {args.tiles} expected")
            found, overlaps = channels(macros, args.tile, design["units"])
            if overlaps:
                results.line("channels", limit, f"partitions overlap: {', '.join(overlaps[:3])}", False)
            elif not found:
                raise CannotCompute("no two partitions face each other")
            else:
                widest = max(found)
                over = [f"{a} to {b} {gap:.3f} um" for gap, a, b, _ in found if gap > limits["channel_um"] + 1e-6]
                figure = f"widest {widest[0]:.3f} um ({widest[3]}, {widest[1]} to {widest[2]}), {len(found)} channels"
                results.line("channels", limit, figure + (f", over: {', '.join(over[:3])}" if over else ""), not over)
                for gap, a, b, direction in sorted(found, key=lambda entry: (entry[1], entry[2])):
                    print(f"      {a} to {b}, {direction}: {gap:.3f} um")
        except CannotCompute as reason:
            results.cannot("channels", limit, reason)

    if "clock" in chosen:
        if args.arrivals:
            port_clock_lines(results, args.arrivals, limits["port_window_ps"])
        else:
            results.cannot("port clocks", "", "no arrival table given")

    partial = " (only " + " ".join(sorted(chosen)) + ")" if args.only else ""
    print(f"TARGETS {'FAIL' if results.failed else 'PASS'}{partial}: {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
