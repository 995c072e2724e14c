#!/usr/bin/env python3
"""Four-state simulation of mce_top from an unknown start: no control output may be unknown after reset."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))

from netlist import KIT_FILES, PROJECT_MODELS, STDCELL, Netlist, flavour_wrappers, read_cell_ports, read_netlist

KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = "checks/reset_x/reset_x_tb.sv"
TOP = "mce_top"
TIMEOUT_S = 1800

# RTL signals that are the output of a register, or its inverse, under another name
ALIASES = {
    "core_rst_n": "u_core_reset_sync.u_second",
    "reg_rst_n_sync": "u_reg_reset_sync.u_second",
    "u_stream_out.slot_free": "u_stream_out.tile_sent",
    "u_stream_out.ev_tile_out": "u_stream_out.tile_sent",
}

# clock gate enables, read at the enable pin of each gate cell that they drive
CLOCK_GATES = {
    "slot_enable": r"g_slot\[\d+\]\.u_gate\.u_icg",
    "channel_enable": r"g_channel\[\d+\]\.u_gate\.u_icg",
    "length_enable": r"u_length_gate\.u_icg",
    "load": r"g_word\[\d+\]\.u_gate\.u_icg",
}

# registers of the release logic that the top's ECO replaced, beyond those of the testbench
RELEASE_REGISTERS = ["u_packer.tile_release", "u_packer.release_valid"]

# combinational in the RTL, so the netlist keeps no net or cell of the name
COMBINATIONAL = {
    "u_feeder.u_flush_in.write_req", "u_feeder.u_flush_in.tiles_staged",
    "u_feeder.u_read_seq.pair_req", "u_feeder.u_read_seq.read_issue", "u_feeder.u_read_seq.cand_read",
    "u_feeder.u_read_seq.tiles_read",
    "u_feeder.u_stage.write_grant", "u_feeder.u_stage.pair_grant", "u_feeder.u_stage.raw_req_ready",
    "u_feeder.u_stage.raw_row_valid",
    "u_feeder.u_plane_store.plane_wr_ready",
    "u_hdr_collect.north_hdr_take", "u_hdr_collect.east_hdr_take", "u_hdr_collect.plane_wr_valid",
    "u_packer.head_pop", "u_packer.north_req_valid", "u_packer.north_req_release", "u_packer.east_req_valid",
    "u_packer.east_req_release", "u_packer.beat_valid", "u_packer.beat_last",
    "u_stream_out.stream_valid_q", "u_stream_out.beat_free",
}

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_PATH = re.compile(r"^(BUF|HB|INV|CKINV)")


def fail(message):
    print(f"reset_x: {message}")
    print("RESET X FAIL")
    return 1


# names that the testbench checks inside the design

def bench_signals(text):
    loops = dict(re.findall(r"for \(genvar (\w+) = 0; \1 < (\d+);", text))
    tiles = re.findall(r"^\s*`TILE_CHECKS\((\w+)\)", text, re.M)
    names = []
    for argument in re.findall(r"expect_known\((.*?),\s*(?:\$isunknown|\w+ !==)", text):
        literal = re.fullmatch(r'"([^"]+)"', argument)
        formatted = re.fullmatch(r'\$sformatf\("([^"]+)", (\w+)\)', argument)
        per_tile = re.fullmatch(r'`"TILE\.([^`]+)`"', argument)
        if literal:
            names.append(literal.group(1))
        elif formatted:
            names += [formatted.group(1).replace("%0d", str(i)) for i in range(int(loops[formatted.group(2)]))]
        elif per_tile:
            names += [f"{tile}.{per_tile.group(1)}" for tile in tiles]
        else:
            raise ValueError(f"cannot read the testbench's check of {argument}")
    return list(dict.fromkeys(names))


# netlist points for each name

def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def reference(module, path, net):
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return f"{path}.{identifier(match.group(1))}[{match.group(2)}]"
    return f"{path}.{identifier(net)}"


def register_base(name):
    name = re.sub(r"\$\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


class Design(Netlist):
    def __init__(self, modules, cells):
        super().__init__(modules, cells)
        self.registers = {}
        for module in modules.values():
            registers = {}
            for master, name, pins in module.instances:
                if master not in modules and REGISTER.match(self.base(master)):
                    registers.setdefault(register_base(name), []).append((name, pins))
            self.registers[module.name] = registers

    def instance(self, module_name, name):
        return next(((master, pins) for master, instance, pins in self.modules[module_name].instances
                     if instance == name), None)

    # back from a clock pin through the tree to an input port
    def clock_port(self, module_name, net):
        drivers = self.drivers[module_name]
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, _, master, _, pins = driver
            base = self.base(master)
            if base.startswith("ICG"):
                net = pins["CLK"][0]
            elif CLOCK_PATH.match(base):
                net = pins["A"][0]
            else:
                return None
        return None

    def register_nets(self, module_name, base):
        nets, clocks = [], set()
        for _, pins in sorted(self.registers[module_name].get(base, [])):
            nets += pins.get("QN", pins.get("Q", []))
            clocks.add(self.clock_port(module_name, pins["CLK"][0]))
        return nets, clocks

    # nets and clock of a name of the testbench, in module_name at path
    def observe(self, module_name, path, name):
        module = self.modules[module_name]
        name = ALIASES.get(name, name)
        nets, clocks = self.register_nets(module_name, name)
        if nets:
            return [reference(module, path, net) for net in nets], clocks

        unit, _, last = name.rpartition(".")
        head, _, rest = name.partition(".")
        found = self.instance(module_name, unit) if unit else None
        if found and found[0] not in self.modules and last in found[1]:
            master, pins = found
            clock = pins.get("clk", pins.get("CLK", [None]))[0]
            return [reference(module, path, net) for net in pins[last]], {self.clock_port(module_name, clock)}

        found = self.instance(module_name, head) if rest else None
        if found and found[0] in self.modules:
            master, pins = found
            block = self.modules[master]
            inner_path = f"{path}.{identifier(head)}"
            outer_clock = self.clock_port(module_name, pins["clk"][0]) if "clk" in pins else None
            if rest in block.direction:
                return [f"{inner_path}.{identifier(rest)}"], {outer_clock}
            gate_unit, _, enable = rest.rpartition(".")
            if enable in CLOCK_GATES:
                gate = re.compile(re.escape(gate_unit) + r"\." + CLOCK_GATES[enable])
                nets = [gate_pins["ENA"][0] for _, instance, gate_pins in block.instances
                        if gate.fullmatch(instance) and "ENA" in gate_pins]
                if nets:
                    return [reference(block, inner_path, net) for net in nets], {outer_clock}
            inner = self.observe(master, inner_path, rest)
            if inner:
                references, clocks = inner
                return references, {outer_clock if clock == "clk" else clock for clock in clocks}
        return None


def netlist_checks(design, names):
    checks = {"clk": [], "reg_clk": []}
    missing, unclocked = [], []
    for name in names:
        found = design.observe(TOP, "dut", name)
        if not found:
            missing.append(name)
            continue
        references, clocks = found
        if len(clocks) != 1 or next(iter(clocks)) not in checks:
            unclocked.append(f"{name} ({', '.join(sorted(str(clock) for clock in clocks))})")
            continue
        checks[next(iter(clocks))].append((name, references))
    return checks, missing, unclocked


def write_include(checks, path):
    lines = []
    for clock, enable in (("clk", "core_checking"), ("reg_clk", "reg_checking")):
        lines += [f"  always @(negedge {clock}) begin", f"    if ({enable}) begin"]
        for name, references in checks[clock]:
            lines.append(f'      expect_known("{name}", $isunknown({{{", ".join(references)}}}));')
        lines += ["    end", "  end", ""]
    path.write_text("\n".join(lines))


# run and verdict

def simulate(step, file_list, seed, log):
    try:
        result = subprocess.run(["bash", "tools/sim.sh", step, str(file_list), "reset_x_tb", str(seed), str(log)],
                                timeout=TIMEOUT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, log.read_text(errors="replace") if log.exists() else ""


# every signal without a condition must have been sampled
def verdict(code, text, log, signals):
    unknown = re.findall(r"^\S*ERROR\S*\s+\S+ (.+) is unknown at (.+)$", text, re.M)
    for name, time in unknown:
        print(f"unknown: {name} (first at {time})")
    for line in text.splitlines():
        if line.startswith(("checked ", "stream_data ", "scan_out ", "flush_ready ")):
            print(line)

    checked = re.search(r"^checked (\d+) signals in (\d+) samples", text, re.M)
    if checked and int(checked.group(1)) < signals:
        print(f"reset_x: {checked.group(1)} signals sampled, at least {signals} expected")
    sampled = checked is not None and int(checked.group(1)) >= signals and int(checked.group(2)) > 0
    passed = code == 0 and "\nRESET X PASS" in text and "RESET X FAIL" not in text and not unknown and sampled
    if not passed:
        if code is None:
            print(f"reset_x: the simulation ran past {TIMEOUT_S} s, see {log}")
        elif "RESET X" not in text:
            print("\n".join(text.splitlines()[-20:]))
            print(f"reset_x: the simulation did not finish (exit {code}), see {log}")
        print("RESET X FAIL")
        return 1
    print("RESET X PASS")
    return 0


def run_rtl(args, build):
    kit_cells = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / KIT_CELLS
    sources = {path.name: str(path) for path in sorted(pathlib.Path("rtl").glob("*.sv"))}
    for replacement in [str(pathlib.Path(path).resolve()) for path in args.replace]:
        name = pathlib.Path(replacement).name
        if name not in sources:
            return fail(f"{replacement} replaces no file of rtl/")
        sources[name] = replacement
        print(f"reset_x: {name} replaced by {replacement}")
    for path in PROJECT_MODELS + [BENCH, kit_cells]:
        if not pathlib.Path(path).is_file():
            return fail(f"{path} is missing")
    try:
        names = bench_signals(pathlib.Path(BENCH).read_text())
    except ValueError as error:
        return fail(error)
    lines = list(sources.values()) + PROJECT_MODELS + [BENCH, f"-v {kit_cells}"]
    file_list = build / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    log = build / "sim.log"
    code, text = simulate("rtl", file_list, args.seed, log)
    return verdict(code, text, log, len([name for name in names if " " not in name]))


def run_netlist(args, build):
    netlists = [str(pathlib.Path(path).resolve()) for path in [args.netlist] + args.block_netlist]
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / STDCELL
    for path in netlists + [BENCH] + PROJECT_MODELS + [str(kit / name) for name in KIT_FILES]:
        if not pathlib.Path(path).is_file():
            return fail(f"{path} is missing")

    modules = read_netlist(netlists)
    if TOP not in modules:
        return fail(f"{args.netlist} has no module {TOP}")
    cells = read_cell_ports([kit / name for name in KIT_FILES] + PROJECT_MODELS)
    design = Design(modules, cells)
    missing = flavour_wrappers(modules, cells, build / "flavours.v")
    if missing:
        return fail(f"no cell model for {', '.join(missing)}")

    # the testbench's signals in the netlist
    try:
        names = bench_signals(pathlib.Path(BENCH).read_text())
    except ValueError as error:
        return fail(error)
    ports = set(modules[TOP].direction)
    outside = [name for name in names if " " in name or name in ports]
    inside = [name for name in names if name not in outside]
    extra = [name for name in RELEASE_REGISTERS if name not in inside]
    checks, absent, unclocked = netlist_checks(design, inside + extra)
    found = [name for signals in checks.values() for name, _ in signals]
    print(f"{len(inside)} signals of the testbench inside {TOP}: {len(found) - len(extra)} found in the netlist, "
          f"{len(absent)} combinational; {len(extra)} more of the release logic")
    unexpected = [name for name in absent if name not in COMBINATIONAL]
    if unexpected:
        return fail(f"not in the netlist: {', '.join(unexpected)}")
    if unclocked:
        return fail(f"no single clock found for {', '.join(unclocked)}")
    write_include(checks, build / "reset_x_netlist.svh")
    with open(build / "signals.txt", "w") as out:
        for clock, signals in checks.items():
            for name, references in signals:
                out.write(f"{name} {clock} {len(references)}\n")
        for name in absent:
            out.write(f"{name} - 0\n")

    defines = ["+define+RESET_X_NETLIST", f"+incdir+{build}"]
    sources = [BENCH] + netlists + PROJECT_MODELS + [str(build / "flavours.v")]
    libraries = [f"-v {kit / name}" for name in KIT_FILES]
    file_list = build / "files.f"
    file_list.write_text("\n".join(defines + sources + libraries) + "\n")

    log = build / "sim.log"
    code, text = simulate("gates", file_list, args.seed, log)
    return verdict(code, text, log, len(found) + len([name for name in outside if " " not in name]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="folder for the file list and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a copy of an RTL file that stands in for the file of the same name")
    parser.add_argument("--netlist", metavar="TOP.v", help="the routed netlist of the top in place of the RTL")
    parser.add_argument("--block-netlist", action="append", default=[], metavar="BLOCK.v",
                        help="netlist of a hardened block that the top's netlist instantiates")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve() if args.build else ROOT / "build/checks/reset_x"

    os.chdir(ROOT)
    build.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        if args.replace:
            return fail("--replace takes RTL files, not a netlist run")
        return run_netlist(args, build)
    if args.block_netlist:
        return fail("--block-netlist needs --netlist")
    return run_rtl(args, build)


if __name__ == "__main__":
    sys.exit(main())
