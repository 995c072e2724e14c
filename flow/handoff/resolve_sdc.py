#!/usr/bin/env python3
"""Write an SDC whose port budgets are plain numbers against their clock, for one corner.

Usage: resolve_sdc.py SDC LATENCY --corner NAME -o OUTPUT

LATENCY holds one line for each clock (name, reference pin, early and late
arrival in the SDC's time unit), as flow/handoff/ports.tcl measures them in a
session of that corner on the routed layout.
"""
import argparse
import pathlib
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+([$\[].*)$")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/signoff/|-reference_pin")


def read_latencies(path):
    latencies = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: expected clock, pin, early and late, got {line!r}")
        clock, pin, early, late = fields
        latencies[clock] = (pin, float(early), float(late))
    if not latencies:
        sys.exit(f"{path}: no clock")
    return latencies


def logical_lines(text):
    line = ""
    for part in text.splitlines():
        if part.endswith("\\"):
            line += part[:-1] + " "
            continue
        yield line + part
        line = ""
    if line:
        yield line


# Input delays count from the reference register's late arrival for -max and
# its early arrival for -min, as the timer seeds them. An output delay is
# subtracted from the capture edge, so the arrival is taken off it.
def resolve(kind, side, budget, early, late):
    arrival = late if side == "-max" else early
    return budget + arrival if kind == "set_input_delay" else budget - arrival


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("latency")
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    latencies = read_latencies(arguments.latency)
    references = {}
    propagated = False
    lines = [f"# written by flow/handoff/resolve_sdc.py from {arguments.sdc} for the {arguments.corner} corner",
             "# port delays include the routed clock arrival at each clock's reference register", ""]

    for number, line in enumerate(logical_lines(pathlib.Path(arguments.sdc).read_text()), 1):
        where = f"{arguments.sdc}:{number}"
        if HELPER.match(line):
            continue

        match = REFERENCE.match(line)
        if match:
            indent, variable, clock = match.groups()
            if clock not in latencies:
                sys.exit(f"{where}: no arrival measured for clock {clock}")
            pin, early, late = latencies[clock]
            references[variable] = clock
            if not propagated:
                lines.append(f"{indent}set_propagated_clock [all_clocks]")
                propagated = True
            lines.append(f"{indent}# {clock} reaches {pin} at {early:.6f} early and {late:.6f} late")
            continue

        match = BUDGET.match(line)
        if match:
            indent, kind, variable, side, budget, objects = match.groups()
            if variable not in references:
                sys.exit(f"{where}: ${variable} is not a clock reference")
            try:
                budget = float(budget)
            except ValueError:
                sys.exit(f"{where}: budget {budget!r} is not a number")
            clock = references[variable]
            _, early, late = latencies[clock]
            value = resolve(kind, side, budget, early, late)
            lines.append(f"{indent}{kind} -clock {clock} {side} {value:.6f} {objects}")
            continue

        if LEFTOVER.search(line) or any(re.search(rf"\${variable}\b", line) for variable in references):
            sys.exit(f"{where}: cannot resolve {line.strip()!r}")
        lines.append(line)

    if not references:
        sys.exit(f"{arguments.sdc}: no budget counts from a clock arrival")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
