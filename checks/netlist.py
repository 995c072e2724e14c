"""Reading of a routed netlist and the kit's cell models for the four-state gate-level checks."""

import pathlib
import re

STDCELL = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PROJECT_MODELS = ["models/DFFASRHQNx1_ASAP7_75t_R.sv", "models/fakeram7_64x256.sv", "models/fakeram7_64x28.sv"]
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")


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


# drivers of each net

class Netlist:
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


# LVT and SLVT cells around the RVT models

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
