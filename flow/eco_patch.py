#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from two synthesized netlists
# ============================================================================
"""Compares the synthesized netlists before and after an RTL change and
writes the cells that the layout needs, as calls of the ECO stage's procs.

    eco_patch.py OLD.v NEW.v PATCH.tcl [--report REPORT]

Both netlists are simulated with the same random values at their registers,
ports and macro outputs, which the two share by name. A register whose next
state differs, or that only the new netlist has, is a changed register. Its
fan-in cone is taken from the new netlist up to nets whose values an old
net already has, and those old nets are named by the cell and pin that
drive them, since the layout keeps the synthesized cell names. The old
cells that fed only the changed registers are listed for removal.
"""

import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

BLOCK = 512
BLOCKS = [("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 4), ("or", 4), ("and", 5), ("or", 5),
          ("and", 1), ("and", 2), ("or", 2)]
WORDS = BLOCK * len(BLOCKS)
MASK = (1 << WORDS) - 1

LIBERTY_GROUPS = ["AO_RVT_TT_nldm_211120", "OA_RVT_TT_nldm_211120", "SIMPLE_RVT_TT_nldm_211120",
                  "INVBUF_RVT_TT_nldm_220122", "SEQ_RVT_TT_nldm_220123"]

# Cells whose outputs are taken as free values: flip-flops, clock gates,
# memories and the hardened partition.
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile|wfs_part)")
CONSTANT = {"TIEHIx1_ASAP7_75t_R": MASK, "TIELOx1_ASAP7_75t_R": 0}
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)$")


def family(master):
    """A cell's name without its drive and threshold."""
    return re.sub(r"x\d+\w*$", "", master)


def rvt(master):
    """The RVT name of a cell, whose function every threshold shares."""
    return FLAVOUR.sub("_ASAP7_75t_R", master)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def cell_functions(platform):
    """Output pin functions of the kit's combinational cells, as Python text."""
    functions = {}
    for group in LIBERTY_GROUPS:
        path = Path(platform) / "lib/NLDM" / f"asap7sc7p5t_{group}.lib"
        if not path.exists():
            path = Path(str(path) + ".gz")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            pins = {}
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                match = re.search(r'\bfunction\s*:\s*"([^"]+)"', body)
                if match and "direction : output" in body:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin] = expression
            if pins:
                functions[name] = pins
    return functions


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if not header or text.count("\nmodule ") + text.startswith("module ") != 1:
            sys.exit(f"eco_patch: {path} must hold one module")
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"eco_patch: {path} holds assignments, which this comparison does not read")

        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        body = text[header.end():]
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                connections[pin] = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")] \
                    if net.startswith("{") else net.strip().lstrip("\\").strip()
            self.cells[name] = (rvt(master), connections)
        if not self.cells:
            sys.exit(f"eco_patch: no cells read from {path}")

    def link(self, functions):
        """Drivers and loads of every single-bit net."""
        for name, (master, connections) in self.cells.items():
            outputs = set(functions.get(master, {}))
            for pin, net in connections.items():
                bits = net if isinstance(net, list) else [net]
                for index, bit in enumerate(bits):
                    key = pin if not isinstance(net, list) else f"{pin}[{len(bits) - 1 - index}]"
                    if not bit:
                        continue
                    if pin in outputs or self.is_output_pin(master, pin):
                        if bit in self.driver:
                            sys.exit(f"eco_patch: net {bit} has two drivers")
                        self.driver[bit] = (name, key)
                    else:
                        self.loads[bit].append((name, key))

    def is_output_pin(self, master, pin):
        if SEQUENTIAL.match(master):
            return pin in ("Q", "QN", "GCLK") or master.startswith(("fakeram", "wfs_part")) and pin not in INPUT_PINS[master]
        return master in CONSTANT and pin in ("H", "L")


INPUT_PINS = {}


def macro_inputs(netlist, lefs):
    """Input pins of the macros, from their LEF views."""
    for lef in lefs:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pins = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                if re.search(r"DIRECTION\s+INPUT", pin_body):
                    pins.add(re.sub(r"\[\d+\]$", "", pin))
            INPUT_PINS[macro] = pins


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def free_value(key, seed=20261227):
    """Random values of one free signal. Each block of 512 vectors has its
    own chance of a one, from 1/32 to 31/32, so that a difference behind a
    wide AND or OR (a counter at its end value, say) is seen too."""
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for block, (kind, depth) in enumerate(BLOCKS):
        word = generator.getrandbits(BLOCK)
        for _ in range(depth - 1):
            other = generator.getrandbits(BLOCK)
            word = word & other if kind == "and" else word | other
        value |= word << (block * BLOCK)
    return value


def simulate(netlist, functions):
    """The value of every net, with free values at registers, ports and macros."""
    values = {}
    for port in netlist.inputs:
        values[port] = free_value(f"port:{port}")
    for net, (name, pin) in netlist.driver.items():
        master = netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            values[net] = free_value(f"cell:{name}:{pin}")
        elif master in CONSTANT:
            values[net] = CONSTANT[master]

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in netlist.driver:
                values[current] = 0
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.cells[name]
            missing = [connections[p] for p in connections if p not in functions[master]
                       and connections[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: values[connections[p]] for p in connections if p not in functions[master]}
            for output, expression in functions[master].items():
                if output in connections:
                    values[connections[output]] = eval(expression, {}, scope) & MASK
            stack.pop()
        return values[net]

    for net in list(netlist.driver):
        evaluate(net)
    for net in list(netlist.loads):
        evaluate(net)
    return values


def register_inputs(netlist):
    """Each register's and macro's data-side input pins with their nets."""
    result = {}
    for name, (master, connections) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in connections.items():
            bits = net if isinstance(net, list) else [net]
            for index, bit in enumerate(bits):
                key = pin if not isinstance(net, list) else f"{pin}[{len(bits) - 1 - index}]"
                if bit and not netlist.is_output_pin(master, pin):
                    result[(name, key)] = bit
    return result


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()

    functions = cell_functions(os.environ["PLATFORM_DIR"])
    macro_inputs(None, args.lef)
    old, new = Netlist(args.old), Netlist(args.new)
    for netlist in (old, new):
        for master, _ in netlist.cells.values():
            if not SEQUENTIAL.match(master) and master not in functions and master not in CONSTANT:
                sys.exit(f"eco_patch: no function for {master}")
            if master.startswith(("fakeram", "wfs_part")) and master not in INPUT_PINS:
                sys.exit(f"eco_patch: no LEF view names the pins of {master}")
        netlist.link(functions)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("eco_patch: the netlists' ports differ, which a layout ECO cannot follow")

    old_values = simulate(old, functions)
    new_values = simulate(new, functions)
    old_inputs = register_inputs(old)
    new_inputs = register_inputs(new)

    # Registers, macros and outputs whose inputs changed
    changed = []
    for key, net in sorted(new_inputs.items()):
        name, pin = key
        if name not in old.cells:
            changed.append((key, net, "new"))
        elif family(old.cells[name][0]) != family(new.cells[name][0]):
            sys.exit(f"eco_patch: {name} is a {old.cells[name][0]} before and a {new.cells[name][0]} after")
        elif key not in old_inputs:
            sys.exit(f"eco_patch: pin {pin} of {name} is connected only after the change")
        elif pin != "CLK" and old_values[old_inputs[key]] != new_values[net]:
            changed.append((key, net, "changed"))
        elif pin == "CLK" and old_inputs[key] != net and old_values[old_inputs[key]] != new_values[net]:
            sys.exit(f"eco_patch: the clock of {name} changed")
    removed_registers = sorted(n for n in old.cells if SEQUENTIAL.match(old.cells[n][0]) and n not in new.cells)
    for port in sorted(new.outputs):
        if old_values.get(port) != new_values.get(port):
            sys.exit(f"eco_patch: output {port} changed outside a register, which this patch does not write")
    if removed_registers:
        sys.exit(f"eco_patch: registers removed by the change: {' '.join(removed_registers)}")

    # Old nets by value; a constant or a port is never taken from here.
    known = {}
    for net, value in old_values.items():
        if net in old.driver and value not in (0, MASK):
            name, pin = old.driver[net]
            known.setdefault(value, (name, pin))

    cells = {}
    nets = {}

    def source(net):
        """How the layout reaches the new netlist's net."""
        if net in new.inputs:
            return ["port", net]
        value = new_values[net]
        name, pin = new.driver[net]
        master = new.cells[name][0]
        if SEQUENTIAL.match(master):
            return ["pin", name, pin]
        if value in known:
            return ["pin", *known[value]]
        if net in nets:
            return ["net", nets[net]]
        if master in CONSTANT:
            sys.exit(f"eco_patch: the cone of a changed register reaches a constant ({net})")
        nets[net] = f"eco_net_{len(nets)}"
        connections = {}
        for cell_pin, cell_net in new.cells[name][1].items():
            if cell_pin in functions[master]:
                connections[cell_pin] = ["net", nets[net]] if cell_net == net else None
            else:
                connections[cell_pin] = source(cell_net)
        cells[name] = (master, connections)
        return ["net", nets[net]]

    new_registers = {}
    reconnect = []
    for (name, pin), net, kind in changed:
        if kind == "new":
            new_registers.setdefault(name, {"master": new.cells[name][0], "pins": {}})
            if pin == "CLK":
                # The clock comes from the same port or clock gate as before.
                if net in new.inputs:
                    new_registers[name]["pins"]["CLK"] = ["port", net]
                else:
                    driver, driver_pin = new.driver[net]
                    if driver not in old.cells or not SEQUENTIAL.match(old.cells[driver][0]):
                        sys.exit(f"eco_patch: the clock of {name} comes from a new cell")
                    new_registers[name]["pins"]["CLK"] = ["pin", driver, driver_pin]
            else:
                new_registers[name]["pins"][pin] = source(net)
        else:
            reconnect.append((name, pin, source(net)))

    # New gates take names of their own, since the synthesized numbering
    # differs between the two netlists.
    names = {name: f"eco_cell_{index}" for index, name in enumerate(sorted(cells))}

    def tcl(item):
        if item[0] == "pin" and item[1] in names:
            item = ["pin", names[item[1]], item[2]]
        return "{" + " ".join(str(part) for part in item) + "}"

    lines = [f"# Written by flow/eco_patch.py from {args.old} and {args.new}."]
    for name, register in sorted(new_registers.items()):
        lines.append(f"eco_register {{{name}}} {register['master']}")
    for name, (master, connections) in sorted(cells.items()):
        pins = " ".join(f"{pin} {tcl(item)}" for pin, item in sorted(connections.items()) if item)
        lines.append(f"eco_cell {names[name]} {master} {{{pins}}}")
    for name, register in sorted(new_registers.items()):
        for pin, item in sorted(register["pins"].items()):
            command = "eco_clock" if pin == "CLK" else "eco_connect"
            lines.append(f"{command} {{{name}}} {pin} {tcl(item)}")
    for name, pin, item in sorted(reconnect):
        lines.append(f"eco_connect {{{name}}} {pin} {tcl(item)}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    summary = [
        f"registers new      {len(new_registers)}",
        f"registers changed  {len(reconnect)}",
        f"cells new          {len(cells)}",
    ]
    summary += [f"new register  {name} ({register['master']})" for name, register in sorted(new_registers.items())]
    summary += [f"changed       {name}/{pin}" for name, pin, _ in sorted(reconnect)]
    summary += [f"new cell      {names[name]} ({master}, {name} in {args.new})" for name, (master, _) in sorted(cells.items())]
    print("\n".join(summary))
    if args.report:
        Path(args.report).write_text("\n".join(summary) + "\n")


if __name__ == "__main__":
    main()
