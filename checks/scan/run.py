#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: a pattern through every chain, out after exactly its length."""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))

from netlist import KIT_FILES, PROJECT_MODELS, STDCELL, Netlist, flavour_wrappers, read_cell_ports, read_netlist

BENCH = "checks/scan/scan_tb.sv"
MARGIN = 64


class ChainError(Exception):
    pass


# chains

class Design(Netlist):
    # back from a net to an input port, counting scan flip-flops and inversions
    def trace(self, module_name, net, path=""):
        drivers = self.drivers[module_name]
        flops, inverted, seen = [], 0, set()
        while True:
            if net in seen:
                raise ChainError(f"loop at {path}{net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"{path}{net} has no driver")
            if driver[0] == "port":
                return flops, inverted, net
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("const:"):
                    raise ChainError(f"{path} chain tied to a constant")
                continue
            _, name, master, pin_bit, pins = driver
            cell = self.base(master)
            if master in self.modules:
                inner, inner_inverted, start = self.trace(master, pin_bit, f"{path}{name}/")
                flops += inner
                inverted ^= inner_inverted
                port = re.match(r"^(\w+)", start).group(1)
                bits = dict(zip(self.modules[master].bits(port), pins.get(port, [])))
                if start not in bits:
                    raise ChainError(f"{path}{name}/{start} is not connected")
                net = bits[start]
            elif cell.startswith("SDF"):
                flops.append(f"{path}{name}")
                inverted ^= pin_bit == "QN"
                net = pins["SI"][0]
            elif cell.startswith(("BUF", "HB")):
                net = pins["A"][0]
            elif cell.startswith(("INV", "CKINV")):
                inverted ^= 1
                net = pins["A"][0]
            elif cell not in self.cells:
                raise ChainError(f"{path}{name} ({master}) has no netlist or cell model")
            else:
                raise ChainError(f"{path}{name} ({master}) is on the chain")
            if net.startswith("const:"):
                raise ChainError(f"{path}{name} takes its chain input from a constant")

    def scan_flops(self, module_name, path=""):
        flops = []
        for master, name, _ in self.modules[module_name].instances:
            if master in self.modules:
                flops += self.scan_flops(master, f"{path}{name}/")
            elif self.base(master).startswith("SDF"):
                flops.append(f"{path}{name}")
        return flops

    def plain_flops(self, module_name):
        count = 0
        for master, _, _ in self.modules[module_name].instances:
            if master in self.modules:
                count += self.plain_flops(master)
            elif re.match(r"^DFF", self.base(master)):
                count += 1
        return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its hardened blocks")
    parser.add_argument("--chains", type=int, required=True, help="number of chains at the level's scan ports")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--build", help="folder for the bench build and logs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.netlists = [str(pathlib.Path(path).resolve()) for path in args.netlists]
    if args.build:
        build = pathlib.Path(args.build).resolve()
    else:
        build = ROOT / "build/checks/scan" / pathlib.Path(args.netlists[0]).stem

    os.chdir(ROOT)
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / STDCELL
    for path in args.netlists + [BENCH] + PROJECT_MODELS + [str(kit / name) for name in KIT_FILES]:
        if not pathlib.Path(path).is_file():
            print(f"scan: {path} is missing")
            print("SCAN FAIL")
            return 1

    modules = read_netlist(args.netlists)
    placed = {master for module in modules.values() for master, _, _ in module.instances}
    top = args.top or next(name for name in modules if name not in placed)
    cells = read_cell_ports([kit / name for name in KIT_FILES] + PROJECT_MODELS)
    design = Design(modules, cells)
    build.mkdir(parents=True, exist_ok=True)
    failed = False

    # chains from the netlist
    top_module = modules[top]
    ports = len(top_module.bits("scan_out")) if "scan_out" in top_module.direction else 0
    if ports != args.chains:
        print(f"scan: {top} has {ports} scan outputs, not {args.chains}")
        print("SCAN FAIL")
        return 1
    chains = []
    on_chain = set()
    for chain in range(args.chains):
        try:
            flops, inverted, start = design.trace(top, f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                raise ChainError(f"starts at {start}")
            chains.append((len(flops), inverted, None))
            on_chain.update(flops)
        except ChainError as error:
            chains.append((0, 0, str(error)))
    scan_flops = design.scan_flops(top)
    if any(error for _, _, error in chains):
        off_chain = "uncounted"
    else:
        off_chain = len(set(scan_flops) - on_chain)
        failed = off_chain > 0
    print(f"{top}: {len(scan_flops)} scan flip-flops, {off_chain} on no chain, "
          f"{design.plain_flops(top)} flip-flops without scan")

    # stimulus
    longest = max(length for length, _, _ in chains)
    cycles = longest + MARGIN
    rng = random.Random(args.seed)
    pattern = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(args.chains)]
    digits = (args.chains + 3) // 4
    with open(build / "pattern.hex", "w") as out:
        for k in range(cycles):
            word = sum(pattern[c][k] << c for c in range(args.chains))
            out.write(f"{word:0{digits}x}\n")

    # bench build and run
    missing = flavour_wrappers(modules, cells, build / "flavours.v")
    if missing:
        print(f"scan: no cell model for {', '.join(missing)}")
        print("SCAN FAIL")
        return 1
    defines = [f"+define+SCAN_TOP={top}", f"+define+SCAN_CHAINS={args.chains}", f"+define+SCAN_CYCLES={cycles}"]
    if "reg_clk" in top_module.direction:
        defines.append("+define+SCAN_REG_CLOCK")
    sources = [BENCH] + args.netlists + PROJECT_MODELS + [str(build / "flavours.v")]
    libraries = [f"-v {kit / name}" for name in KIT_FILES]
    (build / "files.f").write_text("\n".join(defines + sources + libraries) + "\n")
    log = build / "sim.log"
    result = subprocess.run(["bash", "tools/sim.sh", "gates", str(build / "files.f"), "scan_tb", str(args.seed), str(log),
                             f"+pattern={build / 'pattern.hex'}"])
    text = log.read_text(errors="replace") if log.exists() else ""
    outputs = {}
    for k, bits in re.findall(r"^OUT (\d+) ([01xXzZ]+)$", text, re.M):
        outputs[int(k)] = bits[::-1]
    widths = {len(bits) for bits in outputs.values()}
    if result.returncode != 0 or "SHIFT DONE" not in text or len(outputs) != cycles or widths != {args.chains}:
        print("\n".join(text.splitlines()[-20:]))
        print(f"scan: the shift simulation did not finish (exit {result.returncode}), see {log}")
        print("SCAN FAIL")
        return 1

    # each chain against its pattern
    for chain, (length, inverted, error) in enumerate(chains):
        if error:
            print(f"chain {chain}: broken in the netlist, {error}: FAIL")
            failed = True
            continue
        seen = [int(outputs[k][chain]) if outputs[k][chain] in "01" else None for k in range(1, cycles + 1)]

        def matches(delay, flip):
            return all(seen[k - 1] == pattern[chain][k - delay] ^ flip for k in range(delay, cycles + 1))

        polarity = "inverted" if inverted else "not inverted"
        if length > 0 and matches(length, inverted):
            print(f"chain {chain}: {length} flip-flops, {polarity}, out after {length} cycles: pass")
            continue
        found = [(d, f) for d in range(1, cycles - MARGIN // 2 + 1) for f in (0, 1) if matches(d, f)]
        if found:
            delay, flip = found[0]
            what = f"out after {delay} cycles{', inverted' if flip else ''}"
        else:
            what = "the pattern never came out"
        print(f"chain {chain}: {length} flip-flops, {polarity}, {what}: FAIL")
        failed = True

    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
