#!/usr/bin/env python3
"""Copy the hand-off views into one folder and write its manifest.

Usage: manifest.py VIEWS --out FOLDER

VIEWS has a line for each file: level, kind, source, make stage, and the
stage's digest (or, for an SDC, the comparison of its port times).
"""
import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")

SRAM_ESTIMATE = ("the clock arrivals in its port budgets were measured in a session that times the SRAMs "
                 "(fakeram7_64x256, fakeram7_64x28) by their typical-only Liberty at every corner, "
                 "with a 10% derate, so they are estimates")


def fail(message):
    sys.exit(f"handoff: {message}")


def copy(source, target):
    digest = hashlib.sha256()
    size = 0
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while block := reader.read(1 << 22):
            digest.update(block)
            writer.write(block)
            size += len(block)
    return digest.hexdigest(), size


def check(level, kind, source, run):
    text = source.read_bytes() if kind in ("lef", "sdc", "liberty") else b""
    if kind == "lef":
        for pattern in (rb"MACRO\s+" + level.encode(), rb"USE\s+POWER", rb"USE\s+GROUND", rb"\bOBS\b", rb"\bPIN\s+\S+"):
            if not re.search(pattern, text):
                fail(f"{source} has no {pattern.decode()}")
    if kind == "liberty" and not re.search(rb"cell\s*\(\s*\"?" + level.encode(), text):
        fail(f"{source} has no cell {level}")
    if kind == "sdc":
        if re.search(rb"signoff|at_mean_arrival|mean_clock_arrival|^\s*source\b", text, re.MULTILINE):
            fail(f"{source} still depends on the sign-off helper")
        lines = run.read_text().splitlines() if run.is_file() else []
        if not lines or lines[-1] != "PASS":
            fail(f"{source}: its port times differ from the original's ({run})")
        return lines[-2]
    if kind == "gds" and level == "mce_top":
        with open(source, "rb") as reader:
            if b"mce_tile" not in reader.read():
                fail(f"{source} holds no mce_tile")
    return None


def corner_of(name):
    for corner in CORNERS:
        if re.search(rf"[._]{corner}\.", name):
            return corner
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    root = pathlib.Path.cwd()
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                            check=True).stdout.strip()
    out = pathlib.Path(arguments.out)
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)

    entries = []
    for number, line in enumerate(pathlib.Path(arguments.views).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{arguments.views}:{number}: unreadable line {line!r}")
        level, kind, source, stage, run = fields
        source, run = pathlib.Path(source), pathlib.Path(run)
        if not source.is_file() or source.stat().st_size == 0:
            fail(f"{source} is missing or empty")
        result = check(level, kind, source, run)

        target = staging / level / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.exists():
            fail(f"two views are named {level}/{source.name}")
        sha256, size = copy(source, target)

        entry = {"file": f"{level}/{source.name}", "level": level, "kind": kind, "sha256": sha256, "bytes": size,
                 "source": str(source), "stage": stage}
        built_here = (root / source).resolve().is_relative_to((root / "build").resolve())
        if kind == "sdc":
            entry["mode"] = source.name.split(".")[1]
            entry["check"] = result
            entry["port_times"] = str(run)
        else:
            entry["stage_digest"] = run.read_text().strip() if run.is_file() else None
            if not built_here:
                entry["note"] = "read from another build as it stood; its commit is not known here"
        if corner_of(source.name):
            entry["corner"] = corner_of(source.name)
        entry["estimate"] = SRAM_ESTIMATE if (level, kind) == ("mce_top", "sdc") else None
        entries.append(entry)

    manifest = {
        "commit": commit,
        "made_by": "make handoff",
        "notes": [
            "Each SDC holds for its own corner: its port budgets count from the routed clock arrival at that corner.",
            "The partition holds no SRAM, so its Liberty and SDC do not rest on the SRAMs' typical-only model.",
            "A stage digest is the one that make keeps of the stage's inputs: the same digest means the same inputs.",
            "The top's scan netlist is the routed netlist of the last stage of its ECO (spot), with the chains as placement stitched them.",
        ],
        "views": entries,
    }
    (staging / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"handoff: {len(entries)} views in {out}, commit {commit}")


if __name__ == "__main__":
    main()
