#!/usr/bin/env python3
# ============================================================================
# saif_pins.py : net activity carried onto the netlist's cell pins
# ============================================================================
"""Writes the activity of a netlist's cell pins from a SAIF of its nets.

    saif_pins.py NET_SAIF PIN_SAIF NETLIST... --scope PATH --top MODULE
                 [--window-ns FROM TO]

The simulator records the nets of each module and nothing inside the cells,
while OpenSTA's read_saif looks activity up by cell pin alone. Each pin here
takes the activity of the net on it. The memories' ports, which the simulator
does record, must agree with the nets on their pins.
"""

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = set()
        self.ranges = {}
        self.instances = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


class NetlistReader:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise SystemExit(f"saif_pins: {self.path} ends inside a module")
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token != value:
            raise SystemExit(f"saif_pins: {self.path}: '{value}' expected, '{token}' found")

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take()
        return words

    def bits(self, module):
        """The nets of one connection, most significant bit first."""
        if self.peek() == "{":
            self.take()
            bits = []
            while self.peek() != "}":
                bits += self.bits(module)
                if self.peek() == ",":
                    self.take()
            self.take()
            return bits
        if self.peek() == ")":
            return []
        word = self.take()
        if re.match(r"\d+'", word):
            width, value = word.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = bin(int(value[1:].replace("_", ""), base))[2:].zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = plain(word)
        if self.peek() == "[":
            self.take()
            high = low = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def modules(self):
        while self.position < len(self.tokens):
            self.expect("module")
            module = Module(plain(self.take()))
            module.ports = {plain(word) for word in self.until(";") if word not in "(),"}
            while self.peek() != "endmodule":
                word = self.take()
                if word in DECLARATIONS:
                    bounds = None
                    if self.peek() == "[":
                        self.take()
                        high = int(self.take())
                        self.expect(":")
                        low = int(self.take())
                        self.expect("]")
                        bounds = (high, low)
                    for name in self.until(";"):
                        if name != "," and bounds:
                            module.ranges[plain(name)] = bounds
                    continue
                if word == "assign":
                    raise SystemExit(f"saif_pins: {self.path}: {module.name} holds an assign, which is not handled")
                name = plain(self.take())
                self.expect("(")
                pins = []
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    pins.append((pin, self.bits(module)))
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.take()
                self.expect(";")
                module.instances.append((word, name, pins))
            self.take()
            yield module


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
SAIF_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[()]|[^\s()]+')
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """Header fields and the tree of instances, each net with its states."""
    tokens = SAIF_TOKEN.findall(Path(path).read_text())
    position = 0

    def expect(value):
        nonlocal position
        found = tokens[position] if position < len(tokens) else "the end"
        if found != value:
            raise SystemExit(f"saif_pins: {path}: '{value}' expected, '{found}' found")
        position += 1

    def instance(parent):
        nonlocal position
        expect("(")
        expect("INSTANCE")
        if tokens[position].startswith('"'):
            position += 1
        scope = parent.children.setdefault(unescape(tokens[position]), Scope())
        position += 1
        while tokens[position] == "(":
            key = tokens[position + 1]
            if key == "INSTANCE":
                instance(scope)
                continue
            if key not in ("NET", "PORT"):
                raise SystemExit(f"saif_pins: {path}: {key} inside an instance")
            position += 2
            while tokens[position] == "(":
                name = tokens[position + 1]
                position += 2
                states = []
                while tokens[position] == "(":
                    states.append((tokens[position + 1], int(tokens[position + 2])))
                    position += 3
                    expect(")")
                expect(")")
                if key == "NET":
                    scope.nets[unescape(name)] = states
            expect(")")
        expect(")")

    expect("(")
    expect("SAIFILE")
    header = {}
    while tokens[position] == "(" and tokens[position + 1] != "INSTANCE":
        close = tokens.index(")", position)
        header[tokens[position + 1]] = tokens[position + 2:close]
        position = close + 1
    root = Scope()
    instance(root)
    expect(")")
    if position != len(tokens):
        raise SystemExit(f"saif_pins: {path}: text after the end")
    return header, root


def saif_name(name):
    """A name as OpenSTA's reader finds it: brackets escaped, dots not."""
    return re.sub(r"([\[\]\\/])", r"\\\1", name)


def entry(name, states):
    return f"({saif_name(name)} " + " ".join(f"({state} {value})" for state, value in states) + ")"


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------
class PinWriter:
    def __init__(self, modules, duration):
        self.modules = modules
        self.duration = duration
        self.lines = []
        self.cells = 0
        self.pins = 0
        self.missing = []
        self.memory_pins = 0
        self.memory_differences = []

    def states(self, saif, bit):
        if bit.startswith("1'b"):
            level = bit[-1]
            return [("T0", self.duration if level == "0" else 0), ("T1", self.duration if level == "1" else 0),
                    ("TX", self.duration if level not in "01" else 0), ("TC", 0)]
        return saif.nets.get(bit)

    def walk(self, module, saif, path):
        for cell, name, pins in module.instances:
            if cell in self.modules:
                if name not in saif.children:
                    raise SystemExit(f"saif_pins: the activity has no instance {path}{name}")
                self.lines.append(f"(INSTANCE {saif_name(name)}")
                self.walk(self.modules[cell], saif.children[name], f"{path}{name}/")
                self.lines.append(")")
                continue

            self.cells += 1
            own = saif.children.get(name)
            body = []
            for pin, bits in pins:
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pins += 1
                    states = self.states(saif, bit)
                    if states is None:
                        self.missing.append(f"{path}{name}/{pin_bit} on {bit}")
                        continue
                    body.append(entry(pin_bit, states))

                    # The simulator records a memory model's ports too
                    if own is not None and pin_bit in own.nets:
                        self.memory_pins += 1
                        if own.nets[pin_bit] != states:
                            self.memory_differences.append(f"{path}{name}/{pin_bit} differs from net {bit}")
            if body:
                self.lines += [f"(INSTANCE {saif_name(name)}", "(NET", *body, ")", ")"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("net_saif")
    parser.add_argument("pin_saif")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--scope", required=True, help="instance path of the top module in the SAIF, with /")
    parser.add_argument("--top", required=True)
    parser.add_argument("--window-ns", nargs=2, type=float, metavar=("FROM", "TO"),
                        help="times that the file must span, to 0.1 ns")
    options = parser.parse_args()

    modules = {}
    for netlist in options.netlists:
        for module in NetlistReader(netlist).modules():
            modules[module.name] = module
    if options.top not in modules:
        print(f"saif_pins: no module {options.top} in the netlists")
        return 1

    header, root = read_saif(options.net_saif)
    try:
        scale, unit = header["TIMESCALE"]
        duration = int(header["DURATION"][0])
        span_ns = duration * int(scale) * TIME_UNITS[unit]
    except (KeyError, ValueError):
        print(f"saif_pins: {options.net_saif}: TIMESCALE or DURATION missing or not understood")
        return 1
    print(f"saif_pins: activity over {span_ns:.1f} ns")
    if options.window_ns:
        start, end = options.window_ns
        if abs(span_ns - (end - start)) > 0.1:
            print(f"saif_pins: FAIL activity over {span_ns:.1f} ns, the window from {start} to {end} ns is "
                  f"{end - start:.1f} ns")
            return 1

    scope = root
    for name in options.scope.split("/"):
        if name not in scope.children:
            print(f"saif_pins: {options.net_saif} has no scope {options.scope}")
            return 1
        scope = scope.children[name]

    top = modules[options.top]
    writer = PinWriter(modules, duration)
    writer.walk(top, scope, "")
    ports = [entry(name, states) for name, states in scope.nets.items() if name.split("[")[0] in top.ports]

    levels = options.scope.split("/")
    with open(options.pin_saif, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write(f'(DESIGN "{options.top}")\n(PROGRAM_NAME "saif_pins.py")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {scale} {unit})\n(DURATION {duration})\n")
        for name in levels:
            out.write(f"(INSTANCE {saif_name(name)}\n")
        out.write("\n".join(["(NET", *ports, ")", *writer.lines]) + "\n")
        out.write(")\n" * (len(levels) + 1))

    print(f"saif_pins: {writer.cells} cells, {writer.pins} connected pins, {len(writer.missing)} of them on nets "
          f"without activity, {len(ports)} top ports")
    for pin in writer.missing[:5]:
        print(f"saif_pins: no activity for {pin}")
    print(f"saif_pins: {writer.memory_pins} memory pins checked against the simulator's ports, "
          f"{len(writer.memory_differences)} differ")
    for pin in writer.memory_differences[:5]:
        print(f"saif_pins: FAIL {pin}")
    if writer.memory_differences or not writer.memory_pins:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
