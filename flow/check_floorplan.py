#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import subprocess
import sys
import tomllib
from collections import defaultdict


def tcl_list(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path, overrides):
    script = "source {%s}\nforeach name [info globals] { if {[array exists $name]} continue; " \
             "puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n" % path
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)
    for override in overrides:
        name, value = override.split("=", 1)
        settings[name] = value
    return settings


def read_lefs(paths):
    masters, layers, sites = {}, [], {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and macro is None and re.fullmatch(r"M\d+", words[1]):
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and macro is None and "site" in locals():
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is not None:
                    if words[0] == "CLASS" and not macro["class"]:
                        macro["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif words[0] == "DIRECTION" and pin:
                        macro["pins"][pin]["direction"] = words[1]
                    elif words[0] == "USE" and pin:
                        macro["pins"][pin]["use"] = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                        macro = None
    return masters, layers, sites


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "blockages": []}
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, columns, rows, step_x, step_y = match.groups()
        design["rows"].append((site, int(x), int(y), int(columns), int(rows), int(step_x), int(step_y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        direction = re.search(r"DIRECTION (\S+)", rest)
        use = re.search(r"USE (\S+)", rest)
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name] = {
            "net": net,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layers": {layer[0] for layer in layers},
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
        design["nets"][net].append(("PIN", name))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in re.split(r";\s*\n", section):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        net, rest = match.groups()
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0]):
            if instance != "PIN":
                design["nets"][net].append((instance.replace("\\", ""), pin))
    design["components"] = {name.replace("\\", ""): value for name, value in design["components"].items()}

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for statement in blockages.group(1).split(";"):
            if "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    design["blockages"].append(tuple(int(value) for value in box))
    return design


def box_of(component, master, units):
    width, height = (round(size * units) for size in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def layer_index(layers, name):
    return layers.index(name) if name in layers else -1


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, text, examples=()):
        if examples:
            text += ": " + ", ".join(str(example) for example in list(examples)[:3])
        print(f"{'PASS' if passed else 'FAIL'}  {name:14} {text}")
        self.failed += not passed


def check(args):
    settings = read_settings(args.settings, args.set)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    masters, layers, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    checks = Checks()

    components = design["components"]
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    checks.report("views", not unknown, f"{len(unknown)} masters without a LEF view", unknown)

    # utilization
    row_area = 0.0
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        width, height = sites[site]
        row_area += columns * rows * width * height
    cell_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                    for component in components.values()
                    if component["master"] in masters and masters[component["master"]]["class"].startswith("CORE"))
    utilization = 100.0 * cell_area / row_area if row_area else 100.0
    target = float(settings["target_utilization"])
    checks.report("utilization", utilization <= target,
                  f"{utilization:.1f}% of the rows are taken by cells and taps (at most {target:g}% before the clock tree)")

    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    checks.report("placed", not unplaced, f"{len(unplaced)} cells are not placed", unplaced)

    # keep-outs round macros, and placement blockages
    halo = round(float(settings.get("macro_halo", "0")) * units)
    macros = {name: component for name, component in components.items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    cells = {name: box_of(component, masters[component["master"]], units) for name, component in components.items()
             if masters.get(component["master"], {}).get("class", "").startswith("CORE")}
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                for box in (box_of(component, masters[component["master"]], units) for component in macros.values())]
    keepouts += design["blockages"]
    intruders = [name for name, box in cells.items()
                 if any(box[0] < keep[2] and keep[0] < box[2] and box[1] < keep[3] and keep[1] < box[3] for keep in keepouts)]
    checks.report("keep-outs", not intruders,
                  f"{len(intruders)} cells inside the {len(keepouts)} keep-outs of macros and blockages", intruders)

    # macro orientation
    allowed = tcl_list(settings["macro_orientations"])
    names = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
    allowed = {names.get(orientation, orientation) for orientation in allowed}
    turned = [name for name, component in macros.items() if component["orient"] not in allowed]
    checks.report("orientation", not turned, f"{len(turned)} of {len(macros)} macros not in {' '.join(sorted(allowed))}", turned)

    # pin sides and layers
    left, bottom, right, top = design["die"]
    edges = {"north": lambda pin: pin["y"] >= top - units, "south": lambda pin: pin["y"] <= bottom + units,
             "east": lambda pin: pin["x"] >= right - units, "west": lambda pin: pin["x"] <= left + units}
    sides = tcl_list(settings["pin_edge"])
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    astray = [name for name, pin in signal_pins.items()
              if pin["x"] is None or not any(edges[side](pin) for side in sides)]
    checks.report("pin sides", not astray, f"{len(astray)} of {len(signal_pins)} signal pins off the {' and '.join(sides)} edge", astray)
    pin_layers = set(tcl_list(settings["pin_layer"]))
    wrong = [name for name, pin in signal_pins.items() if not pin["layers"] <= pin_layers]
    checks.report("pin layers", not wrong, f"{len(wrong)} signal pins off {' '.join(sorted(pin_layers))}", wrong)
    supply_layer = settings["grid_pin_layer"]
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    checks.report("supply pins", bool(supplies) and all(pin["layers"] == {supply_layer} for pin in supplies.values()),
                  f"{len(supplies)} supply pins, all on {supply_layer}")

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    highest = {"signal": settings["signal_layers"].split("-")[1], "clock": settings["clock_layers"].split("-")[1]}
    highest["pins"] = max(pin_layers, key=lambda name: layer_index(layers, name))
    over = {kind: layer for kind, layer in highest.items() if layer_index(layers, layer) > layer_index(layers, top_layer)}
    checks.report("layers", not over, f"signal {highest['signal']}, clock {highest['clock']}, pins {highest['pins']}, "
                  f"against the top layer {top_layer}", [f"{kind} on {layer}" for kind, layer in over.items()])

    # scan chains
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                continue
            master = masters.get(components.get(instance, {}).get("master"), {})
            if master.get("pins", {}).get(pin, {}).get("direction") != "OUTPUT":
                loads[net].append((instance, pin))
    outputs = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            master = masters.get(components.get(instance, {}).get("master"), {})
            if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                outputs[(instance, pin)] = net
    port_nets = {pin["net"]: name for name, pin in design["pins"].items()}

    def next_stop(net):
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_nets and port_nets[net].startswith("scan_out"):
                found.append(("PIN", port_nets[net]))
            for instance, pin in loads[net]:
                master = components[instance]["master"]
                if pin == "SI":
                    found.append((instance, pin))
                elif re.match(r"(BUF|INV|HB)", master) and (instance, "Y") in outputs:
                    queue.append(outputs[(instance, "Y")])
        return found

    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain = [name for name, component in components.items()
             if re.match(r"DFF[HL]Q", component["master"]) or re.match(r"DLL|DHL", component["master"])]
    checks.report("scan cells", not plain, f"{len(flops)} scan flip-flops, {len(plain)} plain ones left", plain)

    chains = int(settings["scan_chains"])
    longest = int(settings["scan_chain_length"])
    on_chain = defaultdict(int)
    lengths, faults = [], []
    for chain in range(chains):
        port = design["pins"].get(f"scan_in[{chain}]")
        if not port:
            faults.append(f"scan_in[{chain}] is missing")
            continue
        net, length = port["net"], 0
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                faults.append(f"chain {chain} forks or breaks after {length} flip-flops ({len(stops)} ways on)")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {pin}")
                break
            length += 1
            on_chain[instance] += 1
            if on_chain[instance] > 1 or length > len(flops):
                faults.append(f"chain {chain} runs through {instance} twice")
                break
            net = outputs.get((instance, "QN")) or outputs.get((instance, "Q"))
            if net is None:
                faults.append(f"chain {chain} stops at {instance}, whose output drives nothing")
                break
        lengths.append(length)
    missed = flops - set(on_chain)
    checks.report("chains", not faults and not missed,
                  f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops, "
                  f"{len(missed)} scan flip-flops on none", faults + sorted(missed))
    checks.report("chain length", max(lengths, default=0) <= longest, f"longest chain {max(lengths, default=0)} (at most {longest})")

    # threshold voltages
    logic = [component["master"] for component in components.values()
             if masters.get(component["master"], {}).get("class", "") == "CORE"]
    share = 100.0 * sum(master.endswith("_SL") for master in logic) / max(len(logic), 1)
    slvt_limit = float(settings["slvt_limit"])
    checks.report("slvt", share <= slvt_limit, f"{share:.1f}% of {len(logic)} cells are SLVT (at most {slvt_limit:g}%)")

    return checks.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("settings")
    parser.add_argument("limits")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    failed = check(parser.parse_args())
    print(f"{'FLOORPLAN FAIL' if failed else 'FLOORPLAN PASS'}: {failed} checks failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
