#!/usr/bin/env python3
"""Unit bench of the tile partition: blocks from the reference model, through mce_tile in the simulator.

With --mutants, each one-line fault of the file is put into a copy of the RTL, and the checks that its
entry names must fail on it."""

import argparse
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from mce_model import (  # noqa: E402
    EDGE, PLANE, RAW, UNIFORM, Config, code_block, pack_plane, pixels_row, predict,
)

RTL = ["mce_tile.sv", "mce_tile_reduce.sv", "mce_tile_sums.sv", "mce_tile_fit.sv", "mce_tile_predict.sv",
       "mce_tile_choose.sv", "mce_tile_code.sv", "mce_tile_frag.sv", "mce_tile_pack.sv", "mce_clock_gate.sv"]
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"
SIM_TIMEOUT_S = 300
SCENARIOS = ["rate", "stall", "random", "reset"]
MISUSES = {
    "take_without_header": ["take_needs_header"],
    "request_without_block": ["request_needs_taken_header"],
    "release_without_block": ["release_needs_taken_header"],
    "request_before_take": ["request_needs_taken_header"],
    "double_take": ["take_needs_header"],
    "word_past_block": ["request_within_length", "request_within_block"],
    "row_without_row_zero": ["rows_start_at_zero"],
    "rows_apart": ["rows_follow"],
    "block_without_buffer": ["row_zero_has_buffer"],
    "blocks_too_close": ["blocks_sixteen_apart"],
}
MAX_BLOCKS = 4096


# blocks

def color(channels):
    return sum((value % 256) << 8 * c for c, value in enumerate(channels))


def random_plane(rng, steepness):
    return [(rng.randrange(256), rng.randint(-steepness, steepness), rng.randint(-steepness, steepness))
            for _ in range(4)]


def plane_block(rng, plane, noise):
    colors = []
    for y in range(4):
        for x in range(4):
            colors.append(color([predict(plane[c], x, y) + rng.randint(-noise, noise) for c in range(4)]))
    return colors


def pixels_from(colors, seconds=None, masks=None):
    pixels = []
    for p, first in enumerate(colors):
        samples = [first] * 4
        if seconds and seconds[p] is not None:
            for s in range(1, 4):
                if masks[p] >> s & 1:
                    samples[s] = seconds[p]
        pixels.append(tuple(samples))
    return pixels


def two_color(rng, colors, count):
    seconds = [None] * 16
    masks = [0] * 16
    for p in rng.sample(range(16), count):
        second = rng.getrandbits(32)
        if second == colors[p]:
            second ^= 1
        seconds[p] = second
        masks[p] = rng.randrange(1, 8) << 1
    return pixels_from(colors, seconds, masks)


def make_block(rng, kind):
    if kind == "uniform":
        return pixels_from([rng.getrandbits(32)] * 16)
    if kind == "plane":
        return pixels_from(plane_block(rng, random_plane(rng, rng.choice([0, 4, 40, 300, 511])), rng.choice([0, 1, 3, 9])))
    if kind == "noise":
        return pixels_from([rng.getrandbits(32) for _ in range(16)])
    if kind == "steep":
        # extreme corners drive the origin fitter into saturation
        values = [rng.choice([0, 255]) for _ in range(16)]
        return pixels_from([color([v, 255 - v, v, rng.randrange(256)]) for v in values])
    if kind == "edge":
        colors = plane_block(rng, random_plane(rng, 30), rng.choice([0, 2, 20]))
        return two_color(rng, colors, rng.randint(1, 16))
    if kind == "edge_full":
        return two_color(rng, [rng.getrandbits(32) for _ in range(16)], 16)
    if kind == "flat_edge":
        # equal colors 0 with one two-color pixel is not uniform
        return two_color(rng, [rng.getrandbits(32)] * 16, 1)
    if kind == "raw":
        pixels = make_block(rng, rng.choice(["plane", "edge", "uniform"]))
        p = rng.randrange(16)
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        base = pixels[p][0]
        while len({base, a, b}) < 3:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        samples = [base, a, b, rng.choice([base, a, b])]
        pixels[p] = tuple(samples[:1] + rng.sample(samples[1:], 3))
        return pixels
    raise ValueError(kind)


KINDS = ["uniform", "plane", "plane", "plane", "noise", "steep", "edge", "edge", "edge_full", "flat_edge", "raw"]


def make_config(rng):
    choice = rng.random()
    if choice < 0.35:
        return 0xFF
    if choice < 0.45:
        return 0xFD
    if choice < 0.55:
        return rng.choice([0x00, 0x01, 0x03, 0x02])
    if choice < 0.75:
        # a single fitter puts its own plane in the header
        return 1 << rng.randrange(2, 8) | rng.getrandbits(2)
    return rng.getrandbits(8)


def make_vectors(count, seed, num_fitters):
    rng = random.Random(seed)
    blocks = []
    previous = None
    for index in range(count):
        pixels = make_block(rng, rng.choice(KINDS))
        rows = [pixels_row(pixels[4 * y:4 * y + 4]) for y in range(4)]
        config = make_config(rng)
        stored_kind = rng.random()
        if stored_kind < 0.3 or previous is None:
            stored = [(rng.randrange(256), rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(4)]
        elif stored_kind < 0.6:
            stored = list(previous)
        else:
            # a plane that fits the block exactly makes the stored candidate win
            values = [[p[0] >> 8 * c & 0xFF for p in pixels] for c in range(4)]
            stored = [(values[c][0], 0, 0) for c in range(4)]
        stored_valid = rng.random() < 0.7
        coded = code_block(rows, Config.from_byte(config), tuple(stored) if stored_valid else None, num_fitters)
        previous = coded.choice.plane
        blocks.append((rows, config, pack_plane(stored), stored_valid, coded))
    return blocks


def expected_words(coded):
    if coded.mode == RAW:
        return 2050, 1, [RAW]
    length = coded.bits.length
    words = -(-length // 256)
    return length, words, [coded.bits.value >> 256 * j & ((1 << 256) - 1) for j in range(words)]


def write_vectors(directory, blocks):
    directory.mkdir(parents=True, exist_ok=True)
    modes = {}
    with open(directory / "rows.hex", "w") as rows_file, open(directory / "meta.hex", "w") as meta_file, \
            open(directory / "head.hex", "w") as head_file, open(directory / "words.hex", "w") as words_file:
        for rows, config, stored, stored_valid, coded in blocks:
            for row in rows:
                rows_file.write(f"{row:0128x}\n")
            meta_file.write(f"{int(stored_valid) << 120 | stored << 8 | config:031x}\n")
            length, words, data = expected_words(coded)
            head = coded.mode << 127 | length << 115 | words << 112 | pack_plane(coded.choice.plane)
            head_file.write(f"{head:033x}\n")
            for j in range(5):
                words_file.write(f"{data[j] if j < len(data) else 0:064x}\n")
            modes[coded.mode] = modes.get(coded.mode, 0) + 1
    return modes


def coverage(blocks):
    sources = {}
    widths = set()
    lengths = set()
    for _, _, _, _, coded in blocks:
        if coded.mode in (PLANE, EDGE):
            widths.update(coded.choice.widths)
            lengths.add(coded.bits.length)
        for source in coded.choice.sources:
            sources[source] = sources.get(source, 0) + 1
    return (", ".join(f"{name} {sources[name]}" for name in sorted(sources)) +
            f"; widths {min(widths)} to {max(widths)}; longest {max(lengths)} bits")


# simulator

def run(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    env=None if env is None else {**os.environ, **env}, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\nTIMEOUT after {timeout} s\n")
            return None
    return result.returncode


def kit_cells():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return str(pathlib.Path(flow) / KIT_CELLS)


def lint(build, rtl, num_fitters):
    command = ["verilator", "--lint-only", "-Wall", "-Wno-SPECIFYIGN", "--timing", "--timescale", "1ps/1ps",
               f"-GNUM_FITTERS={num_fitters}", "tests/tile/lint.vlt"] + [str(rtl / name) for name in RTL] + \
              ["-v", kit_cells(), "--top-module", "mce_tile"]
    return run(command, build / f"lint_{num_fitters}.log") == 0


# the synthesis tool's RTL rules: no latch, loop, undriven or multiply driven net
def rules(build, rtl, num_fitters):
    files = build / "rtl.f"
    files.write_text("".join(f"{rtl / name}\n" for name in RTL))
    env = {"LINT_PARAMETERS": f"NUM_FITTERS={num_fitters}", "LINT_CELLS": kit_cells(),
           "LINT_BLACKBOX": CLOCK_GATE_CELL}
    log = build / f"rules_{num_fitters}.log"
    return run(["bash", "tools/lint.sh", "mce_tile", str(files), str(log.with_suffix(".tool.log"))], log,
               env=env) == 0


# the simulator builds and runs the bench at once; its files list is written here
def bench_files(build, rtl, num_fitters):
    files = build / f"files_{num_fitters}.f"
    files.write_text("".join(f"{line}\n" for line in [str(rtl / name) for name in RTL] +
                             ["tests/tile/tb_mce_tile.sv", f"-v {kit_cells()}"]))
    return files, num_fitters


def simulate(bench, plusargs, seed, threads, log):
    files, num_fitters = bench
    code = run(["bash", "tools/sim.sh", "rtl", str(files), "tb_mce_tile", str(seed), str(log)] + plusargs,
               pathlib.Path(str(log) + ".run"), env={"SIM_PARAMETERS": f"NUM_FITTERS={num_fitters}",
                                                     "SIM_THREADS": str(threads)}, timeout=SIM_TIMEOUT_S)
    text = pathlib.Path(log).read_text(errors="replace") if pathlib.Path(log).exists() else ""
    return code, text


def scenario_run(bench, vectors, scenario, count, seed, threads, log):
    code, text = simulate(bench, [f"+vectors={vectors}", f"+scenario={scenario}", f"+blocks={count}",
                                  f"+seed={seed}"], seed, threads, log)
    result = re.search(r"^RESULT (\w+) .*$", text, re.M)
    latency = re.search(r"^LATENCY.*$", text, re.M)
    failed = code != 0 or result is None or result.group(1) != "PASS" or "BENCH FAIL" in text \
        or not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^ASSERTION FAILED ", text, re.M)
    if code is None:
        line = f"no end within {SIM_TIMEOUT_S} s"
    elif result is None:
        line = f"no RESULT line, exit {code}"
    else:
        line = result.group(0) + ("" if code == 0 else f", exit {code}")
    return not failed, line, (latency.group(0) if latency else "")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, line=""):
        print(f"{'PASS' if ok else 'FAIL'} {name} {line}".rstrip())
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def unit(args, build, tally):
    rtl = ROOT / "rtl"
    count = min(args.blocks, MAX_BLOCKS)
    for position, fitters in enumerate(int(f) for f in args.fitters.split(",")):
        vectors = build / f"vectors_{fitters}"
        blocks = make_vectors(count, args.seed + fitters, fitters)
        modes = write_vectors(vectors, blocks)
        print(f"fitters {fitters}: {count} blocks, modes " +
              ", ".join(f"{name} {modes.get(mode, 0)}" for name, mode in
                        (("uniform", UNIFORM), ("plane", PLANE), ("edge", EDGE), ("raw", RAW))))
        print(f"     channel choices {coverage(blocks)}")
        tally.record(f"lint fitters={fitters}", lint(build, rtl, fitters))
        tally.record(f"synthesis rules fitters={fitters}", rules(build, rtl, fitters))
        bench = bench_files(build, rtl, fitters)
        scenarios = SCENARIOS if position == 0 else ["rate", "random"]
        for scenario in scenarios:
            log = build / f"run_{fitters}_{scenario}.log"
            ok, line, latency = scenario_run(bench, vectors, scenario, count, args.seed, args.threads, log)
            tally.record(f"{scenario} fitters={fitters}", ok, line)
            if latency:
                print(f"     {latency}")

        # every protocol assertion fires on its own misuse
        if position == 0:
            for misuse, names in MISUSES.items():
                log = build / f"misuse_{misuse}.log"
                simulate(bench, [f"+vectors={vectors}", f"+blocks={count}", f"+misuse={misuse}"], args.seed,
                         args.threads, log)
                text = log.read_text(errors="replace") if log.exists() else ""
                fired = re.findall(r"^ASSERTION FAILED \S+\.(\w+)$", text, re.M)
                tally.record(f"assertion on {misuse}", bool(fired) and fired[0] in names,
                             f"fired {fired[0] if fired else 'nothing'}")

        # the bench must see a wrong word
        if position == 0:
            broken = build / "vectors_broken"
            shutil.copytree(vectors, broken, dirs_exist_ok=True)
            lines = (broken / "words.hex").read_text().splitlines()
            target = 5 * (count // 2)
            lines[target] = f"{int(lines[target], 16) ^ 1 << 200:064x}"
            (broken / "words.hex").write_text("\n".join(lines) + "\n")
            ok, line, _ = scenario_run(bench, broken, "rate", count, args.seed, args.threads,
                                       build / "run_broken.log")
            tally.record("bench rejects a corrupted word", not ok, line)


# one-line faults: each must fail every check that its entry names
def mutants(args, build, tally):
    count = min(args.blocks, MAX_BLOCKS)
    entries = json.loads(pathlib.Path(args.mutants).read_text())
    if not entries:
        tally.record("mutants listed", False, f"{args.mutants} lists none")
    for entry in entries:
        name = entry["name"]
        where = build / name
        rtl = where / "rtl"
        if where.exists():
            shutil.rmtree(where)
        shutil.copytree(ROOT / "rtl", rtl)
        source = rtl / entry["file"]
        lines = source.read_text().splitlines(keepends=True)
        found = [k for k, line in enumerate(lines) if line.strip() == entry["old"].strip()]
        if len(found) != 1:
            tally.record(f"{name} applied", False, f"its line stands {len(found)} times in rtl/{entry['file']}")
            continue
        k = found[0]
        indent = lines[k][:len(lines[k]) - len(lines[k].lstrip())]
        lines[k] = indent + entry["new"].strip() + "\n"
        source.write_text("".join(lines))
        print(f"{name}: rtl/{entry['file']} line {k + 1}: {entry['new'].strip()}")
        for fitters in entry["fitters"]:
            for check in entry["caught_by"]:
                if check == "rules":
                    tally.record(f"synthesis rules refuse {name} fitters={fitters}", not rules(where, rtl, fitters))
                elif check == "bench":
                    vectors = where / f"vectors_{fitters}"
                    write_vectors(vectors, make_vectors(count, args.seed + fitters, fitters))
                    bench = bench_files(where, rtl, fitters)
                    results = []
                    for scenario in ["rate", "random"]:
                        ok, line, _ = scenario_run(bench, vectors, scenario, count, args.seed, args.threads,
                                                   where / f"run_{fitters}_{scenario}.log")
                        results.append(ok)
                        print(f"     {scenario}: {line}")
                    tally.record(f"bench catches {name} fitters={fitters}", not all(results),
                                 f"{results.count(False)} of {len(results)} runs fail")
                else:
                    tally.record(f"{name} check {check}", False, "no such check")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--fitters", default="4,2,3,5,6", help="fitter counts to build, the first gets every scenario")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", default=str(ROOT / "build" / "tile"))
    parser.add_argument("--mutants", help="JSON list of one-line faults that must be caught")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    tally = Tally()
    if args.mutants:
        mutants(args, build, tally)
    else:
        unit(args, build, tally)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 and tally.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
