#!/usr/bin/env python3
"""Compare the port times and port paths of two timing sessions, as flow/handoff/ports.tcl writes them.

Usage: compare_ports.py ORIGINAL HANDED_OFF [--tolerance PS]

Each line is a key (the arrival at an input, the required time at an output,
or the worst path from the inputs or to the outputs at one endpoint) and its
times. Both sessions must have the same keys, and each line the same words and
numbers within the tolerance. Exit 1 on any difference.

The default tolerance of 0.01 ps covers the timer's single-precision times,
which differed by up to 0.001 ps between the two sessions of one partition.
"""
import argparse
import math
import pathlib
import re
import sys

NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?|INF|-INF")


def read_lines(path):
    text = pathlib.Path(path).read_text() if pathlib.Path(path).is_file() else ""
    lines = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] in lines:
            sys.exit(f"FAIL  {path}:{number}: unreadable or repeated line {line!r}")
        lines[fields[0]] = fields[1]
    if not any(key.startswith(("arrival ", "required ")) for key in lines):
        sys.exit(f"FAIL  {path}: no port times")
    return lines


def value(word):
    return math.inf if word == "INF" else -math.inf if word == "-INF" else float(word)


def differs(first, second):
    """The largest difference between two texts that agree outside their numbers, or None where the words differ."""
    if NUMBER.sub("#", first) != NUMBER.sub("#", second):
        return None
    largest = 0.0
    for a, b in zip(NUMBER.findall(first), NUMBER.findall(second)):
        a, b = value(a), value(b)
        if a != b:
            largest = max(largest, abs(a - b))
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("handed_off")
    parser.add_argument("--tolerance", type=float, default=0.01)
    arguments = parser.parse_args()

    original = read_lines(arguments.original)
    handed_off = read_lines(arguments.handed_off)
    failures = []
    largest = 0.0
    for key in sorted(set(original) | set(handed_off)):
        if key not in handed_off or key not in original:
            failures.append(f"FAIL  {key}: only in the {'original' if key in original else 'handed-off'} session")
            continue
        gap = differs(original[key], handed_off[key])
        if gap is None or gap > arguments.tolerance:
            failures.append(f"FAIL  {key}: original {original[key]}, handed-off {handed_off[key]}")
        else:
            largest = max(largest, gap)

    for line in failures:
        print(line)
    ports = sum(1 for key in original if key.startswith(("arrival ", "required ")))
    paths = len(original) - ports
    print(f"{ports} ports and {paths} port paths compared, {len(failures)} differ by more than "
          f"{arguments.tolerance} ps; largest difference within it {largest:.6f} ps")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
