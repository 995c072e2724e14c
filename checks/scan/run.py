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
STDCELL = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PROJECT_MODELS = ["models/DFFASRHQNx1_ASAP7_75t_R.sv", "models/fakeram7_64x256.sv", "models/fakeram7_64x28.sv"]
BENCH = "checks/scan/scan_tb.sv"
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")
MARGIN = 64


class ChainError(Exception):
    pass


# netlist reading

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [s.strip() for s in text.split(";")]


def bit_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def split_top(text):
    parts, depth, start = [], 0, 0
    for i, ch in enumerate(text):
        if ch in "({":
            depth += 1
        elif ch in ")}":
            depth -= 1
        elif ch == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [p.strip() for p in parts if p.strip()]


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.ranges = {}
        self.direction = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expr):
        expr = expr.strip()
        if not expr:
            return []
        if expr.startswith("{"):
            bits = []
            for part in split_top(expr[1:-1]):
                bits += self.expand(part)
            return bits
        if re.match(r"^\d*'[bhd]", expr):
            size, value = re.match(r"^(\d*)'[bhd](\w+)", expr).groups()
            return [f"const:{value}"] * int(size or 1)
        if expr.startswith("\\"):
            return [bit_name(expr)]
        match = re.match(r"^(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expr)
        if match:
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        if re.match(r"^\w+\s*\[\s*\d+\s*\]$", expr):
            return [bit_name(expr)]
        return self.bits(expr)


def read_netlist(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(pathlib.Path(path).read_text()):
            head = statement.split(None, 1)[0] if statement else ""
            if head == "module":
                match = re.match(r"module\s+(\S+)\s*\((.*)\)", statement, re.S)
                module = Module(match.group(1), [bit_name(p) for p in split_top(match.group(2))])
                modules[module.name] = module
                continue
            if module is None or not statement:
                continue
            if head == "endmodule" or statement.startswith("endmodule"):
                module = None
                continue
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                for name in split_top(match.group(5)):
                    name = bit_name(name)
                    if match.group(2):
                        module.ranges[name] = (int(match.group(3)), int(match.group(4)))
                    if head != "wire":
                        module.direction[name] = head
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for lhs, rhs in zip(module.expand(left), module.expand(right)):
                    module.assigns.append((lhs, rhs))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                continue
            pins = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                pins[pin] = module.expand(expr)
            module.instances.append((match.group(1), bit_name(match.group(2)), pins))
    return modules


def read_cell_ports(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", pathlib.Path(path).read_text())
        for name, ports, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            direction = {}
            for kind, names in re.findall(r"\b(input|output)\b(?:\s+(?:logic|wire|reg))?(?:\s*\[[^]]*\])?\s+([^;]*);", body):
                for port in names.split(","):
                    direction[port.strip()] = kind
            order = [p.strip().split()[-1] for p in ports.split(",") if p.strip()]
            if not direction:
                for declaration in ports.split(","):
                    words = declaration.replace("[", " [").split()
                    if words and words[0] in ("input", "output"):
                        direction[words[-1]] = words[0]
            cells[name] = (order, direction)
    return cells


# chains

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for name, kind in module.direction.items():
                if kind == "input":
                    for bit in module.bits(name):
                        drivers[bit] = ("port", bit)
            for lhs, rhs in module.assigns:
                drivers[lhs] = ("assign", rhs)
            for master, name, pins in module.instances:
                for pin, nets in pins.items():
                    for pin_bit, net in zip(self.pin_bits(master, pin), nets):
                        if self.pin_direction(master, pin) == "output":
                            drivers[net] = ("cell", name, master, pin_bit, pins)
            self.drivers[module.name] = drivers

    def base(self, master):
        match = FLAVOUR.match(master)
        return f"{match.group(1)}_ASAP7_75t_R" if match else master

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        cell = self.cells.get(self.base(master))
        return cell[1].get(pin) if cell else None

    def pin_bits(self, master, pin):
        if master in self.modules:
            return self.modules[master].bits(pin)
        return [pin]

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


# simulation

def flavour_wrappers(modules, cells, path):
    used = {master for module in modules.values() for master, _, _ in module.instances}
    missing, lines = [], []
    for master in sorted(used):
        if master in modules or master in cells:
            continue
        match = FLAVOUR.match(master)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base not in cells:
            missing.append(master)
            continue
        order, _ = cells[base]
        lines.append(f"module {master} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {cells[base][1][port]} {port};")
        lines.append(f"  {base} u_cell ({', '.join(f'.{p}({p})' for p in order)});")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return missing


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
