# Structural netlist reader

import glob
import os
import re
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable netlist text near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)
    if position != len(text):
        raise ValueError(f"unreadable netlist text near: {text[position:position + 40]!r}")


def export(odb, target):
    # Write the netlist of a database, without its physical-only cells
    if os.path.exists(target) and os.path.getmtime(target) >= os.path.getmtime(odb):
        return target
    script = target + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\n")
        handle.write("set physical {}\n")
        handle.write("foreach master [[ord::get_db] getLibs] { foreach cell [$master getMasters] {\n")
        handle.write("  if {[$cell isFiller] || [$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} { lappend physical [$cell getName] } } }\n")
        handle.write(f"write_verilog -remove_cells $physical {target}.tmp\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(target + ".tmp"):
        raise RuntimeError(f"openroad could not write the netlist of {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    os.rename(target + ".tmp", target)
    return target


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.direction.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.index < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [constant_bits(value)]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module):
        cell = self.take()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(text):
    if "'" not in text:
        return "1'b0" if int(text) == 0 else "1'b1"
    digits = text.split("'")[1][1:].replace("_", "").lower()
    if digits.strip("0") == "":
        return "1'b0"
    if digits in ("1",):
        return "1'b1"
    return "1'bx"


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def lef_files(extra=()):
    found = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    found += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")))
    return found + list(extra)


def pin_directions(paths):
    # Read pin directions of every cell and macro from LEF
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Flat:
    """Nets of a netlist flattened from its top, each bit a string, instances as leaf cells."""

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions
        self.cells = []
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.top = modules[top]
        self.unknown = set()
        self.flatten(self.top, "", {})

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def flatten(self, module, prefix, outside):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                target_net = self.resolve(net_of(target))
                source_net = self.resolve(net_of(source))
                if target_net != source_net:
                    self.aliases[target_net] = source_net

        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    for formal, actual in zip(child.bits(pin), bits):
                        mapping[formal] = net_of(actual)
                self.flatten(child, path + "/", mapping)
                continue
            directions = self.directions.get(cell)
            if directions is None:
                self.unknown.add(cell)
                directions = {}
            index = len(self.cells)
            connected = {}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    if len(bits) > 1:
                        for offset, bit in enumerate(reversed(bits)):
                            connected[f"{pin}[{offset}]"] = net_of(bit)
                    continue
                connected[pin] = net_of(bits[0])
            self.cells.append((cell, path, connected))
            for pin, net in connected.items():
                base = pin.split("[")[0]
                if directions.get(base, "input") == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))

        # Fold aliases once the whole level is read
        if prefix == "":
            self.loads = merge(self.loads, self.resolve)
            self.drivers = merge(self.drivers, self.resolve)
            self.cells = [(cell, path, {pin: self.resolve(net) for pin, net in pins.items()})
                          for cell, path, pins in self.cells]


def merge(table, resolve):
    merged = {}
    for net, entries in table.items():
        merged.setdefault(resolve(net), []).extend(entries)
    return merged
