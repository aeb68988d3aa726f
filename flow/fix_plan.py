#!/usr/bin/env python3
# ============================================================================
# fix_plan.py : spare choice and cone check of the dropped-count fix
# ============================================================================
"""Plans the metal-only fix of the dropped-frame count on the routed top.

    fix_plan.py FIX.json NETLIST DEF --plan PLAN.tcl --report REPORT
                --taken TAKEN.csv [--reach UM]

The cut is named in FIX.json by the routed netlist's own names. The count's
increment enable reaches the registers' next-state logic through the named
pins, which take the enable gated by "count is not 255" from one spare
AO22: enable AND (bits 0 to 6 not all set) OR enable AND (bit 7 clear).
Every name is checked against the netlist, and the registers' next state
before and after the edit is compared over every count and every value of
the cone's other inputs.
"""

import argparse
import csv
import itertools
import json
import math
import os
import re
import sys
from collections import defaultdict

from eco_patch import Netlist, cell_functions

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist, places and cell functions
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Each cell's RVT master and pins, by name."""
    return {name: [master, dict(pins)] for name, (master, pins) in Netlist(path).cells.items()}


def connectivity(instances):
    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, list) or not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def read_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places, spares = {}, []
    for match in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        if re.fullmatch(r"spare_g\d+_\w+", name):
            spares.append({"name": name, "cell": match.group(2), "x_um": places[name][0], "y_um": places[name][1]})
    return places, spares


def read_functions(platform):
    """Output functions of the kit's cells, compiled once. The low bit of
    the bitwise expression is the cell's output."""
    return {cell: {pin: compile(expression, cell, "eval") for pin, expression in pins.items()}
            for cell, pins in cell_functions(platform).items()}


# ----------------------------------------------------------------------------
# Cone evaluation
# ----------------------------------------------------------------------------
class Cone:
    """Logic between the leaves and the registers' D pins, evaluated by value."""

    def __init__(self, instances, functions, registers, stop):
        self.instances, self.functions, self.registers = instances, functions, registers
        self.drivers, _ = connectivity(instances)
        self.stop = stop

    def value(self, net, leaves, memo):
        if net in memo:
            return memo[net]
        if net in leaves:
            return leaves[net]
        if net in self.stop:
            raise KeyError(net)
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        function = self.functions[cell][pin]
        inputs = {p: self.value(n, leaves, memo) for p, n in pins.items() if p not in OUTPUTS}
        memo[net] = bool(eval(function, {}, {p: int(v) for p, v in inputs.items()}) & 1)
        return memo[net]

    def next_state(self, count, leaves):
        values = dict(leaves)
        for bit, register in enumerate(self.registers):
            values[self.instances[register][1]["QN"]] = not (count >> bit) & 1
        memo = {}
        return sum(self.value(self.instances[register][1]["D"], values, memo) << bit
                   for bit, register in enumerate(self.registers))

    def support(self, net, seen=None):
        """Nets of the cone that stand at a register output or a stop."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net in self.stop or net not in self.drivers:
            return {net}
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        if pin not in self.functions.get(cell, {}) or "DFF" in cell or "SDF" in cell:
            return {net}
        found = set()
        for p, n in pins.items():
            if p not in OUTPUTS:
                found |= self.support(n, seen)
        return found


def reached_from(instances, targets):
    """Nets that the target nets reach through logic, short of registers."""
    _, loads = connectivity(instances)
    reached, frontier = set(), list(targets)
    while frontier:
        net = frontier.pop()
        for name, _ in loads.get(net, []):
            cell, pins = instances[name]
            if "DFF" in cell or "SDF" in cell:
                continue
            for pin, out in pins.items():
                if pin in OUTPUTS and out not in reached:
                    reached.add(out)
                    frontier.append(out)
    return reached


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fix")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--taken", required=True)
    parser.add_argument("--reach", type=float, default=35.0)
    args = parser.parse_args()

    fix = json.load(open(args.fix))
    instances = read_netlist(args.netlist)
    drivers, loads = connectivity(instances)
    places, spares = read_places(args.def_file)
    functions = read_functions(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    lines = []

    # Registers of the count
    registers = [fix["registers"].format(bit=bit) for bit in range(fix["width"])]
    for register in registers:
        if register not in instances or "QN" not in instances[register][1]:
            fail(f"no count register {register} with a QN output in {args.netlist}")
    inverted = [instances[register][1]["QN"] for register in registers]
    lines.append(f"count registers      {len(registers)}, {registers[0]} to {registers[-1]}")

    # Enable net and the pins that it feeds
    enable = fix["enable"]["net"]
    source = fix["enable"]["source"]
    driver = drivers.get(enable)
    if driver is None or instances[driver[0]][0].split("_")[0] not in ("INVx1", "INVx2", "INVxp67", "INVxp33", "INVx3"):
        fail(f"{enable} is not driven by an inverter")
    if instances[driver[0]][1]["A"] != instances[source][1]["QN"]:
        fail(f"{enable} is not the inverted output of {source}")
    cut_pins = []
    for item in fix["enable"]["pins"]:
        inst, pin = item.split("/")
        if instances.get(inst, [None, {}])[1].get(pin) != enable:
            fail(f"{item} is not on {enable}")
        cut_pins.append((inst, pin))
    lines.append(f"enable               {enable} ({source} through {driver[0]}), cut at {' '.join(fix['enable']['pins'])}")

    # The cut pins' gates feed only the count's next state
    for inst, pin in cut_pins:
        output = [n for p, n in instances[inst][1].items() if p in OUTPUTS][0]
        frontier, reached = [output], set()
        while frontier:
            net = frontier.pop()
            for name, p in loads.get(net, []):
                cell, pins = instances[name]
                if name in registers:
                    if p != "D":
                        fail(f"{inst} reaches {name}/{p}")
                    reached.add(name)
                    continue
                if "DFF" in cell or "SDF" in cell:
                    fail(f"{inst} reaches the register {name}, outside the count")
                frontier += [n for q, n in pins.items() if q in OUTPUTS]
        lines.append(f"cut gate {inst:<12}  feeds only the count's next state ({len(reached)} registers)")

    # Bits 0 to 6 not all set
    low = fix["low_bits_clear"]
    cone = Cone(instances, functions, registers, set())
    support = cone.support(low)
    if support != set(inverted[:-1]):
        fail(f"{low} reads {sorted(support)}, not the QN outputs of bits 0 to 6")
    for values in itertools.product([False, True], repeat=len(inverted) - 1):
        leaves = dict(zip(inverted[:-1], values))
        if cone.value(low, leaves, {}) != any(values):
            fail(f"{low} is not the OR of the QN outputs of bits 0 to 6")
    lines.append(f"bits 0 to 6 not set  {low}, the OR of {' '.join(inverted[:-1])} (all 128 values)")

    # Spares within reach of the count's registers
    groups = defaultdict(list)
    for row in spares:
        groups[row["name"].split("_")[1]].append(row)
    centre = (sum(places[r][0] for r in registers) / len(registers), sum(places[r][1] for r in registers) / len(registers))
    by_kind = defaultdict(int)
    near_groups = []
    for group, rows in sorted(groups.items()):
        x = sum(float(r["x_um"]) for r in rows) / len(rows)
        y = sum(float(r["y_um"]) for r in rows) / len(rows)
        distance = math.hypot(x - centre[0], y - centre[1])
        if distance <= args.reach:
            near_groups.append((distance, group))
            for row in rows:
                by_kind[row["name"].split("_", 2)[2]] += 1
    lines.append(f"registers' centre    ({centre[0]:.2f}, {centre[1]:.2f}) um")
    lines.append(f"groups within {args.reach:g} um  " + ", ".join(f"{g} ({d:.1f} um)" for d, g in sorted(near_groups)))
    lines.append("untaken spares there " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))

    # The spare closest to the pins that it joins
    kind = fix["cell"]["kind"]
    roles = {"enable": enable, "low_bits_clear": low, "top_bit_clear": inverted[-1]}
    ends = [drivers[enable][0], drivers[low][0], drivers[inverted[-1]][0]] + [inst for inst, _ in cut_pins]
    choices = []
    for row in spares:
        if row["name"].split("_", 2)[2] != kind:
            continue
        x, y = float(row["x_um"]), float(row["y_um"])
        wire = sum(abs(x - places[e][0]) + abs(y - places[e][1]) for e in ends)
        choices.append((wire, row["name"], row))
    if not choices:
        fail(f"no spare {kind}")
    wire, taken, row = min(choices)
    group = taken.split("_")[1]
    distance = math.hypot(float(row["x_um"]) - centre[0], float(row["y_um"]) - centre[1])
    tie = f"spare_{group}_{'hi' if kind in ('nand2', 'and2') else 'lo'}"
    lines.append(f"taken                {taken} ({row['cell']}), group {group}, {distance:.2f} um from the registers' centre, "
                 f"{wire:.1f} um to its pins' cells")

    # Next state before and after, over every count and every other input
    after = {name: [cell, dict(pins)] for name, (cell, pins) in instances.items()}
    net = fix["cell"]["net"]
    for inst, pin in cut_pins:
        after[inst][1][pin] = net
    cell_pins = after[taken][1]
    for pin, role in fix["cell"]["pins"].items():
        if cell_pins.get(pin) != tie:
            fail(f"{taken}/{pin} is not on {tie}")
        cell_pins[pin] = roles[role]
    output = next(iter(functions[row["cell"]]))
    if cell_pins.get(output):
        fail(f"{taken}/{output} already drives {cell_pins[output]}")
    cell_pins[output] = net

    targets = set(inverted)
    tracked = (reached_from(instances, targets) | reached_from(after, targets)) - targets
    cone_before = Cone(instances, functions, registers, set())
    cone_after = Cone(after, functions, registers, set())
    leaves = set()
    for c in (cone_before, cone_after):
        for register in registers:
            frontier = [c.instances[register][1]["D"]]
            seen = set()
            while frontier:
                n = frontier.pop()
                if n in seen:
                    continue
                seen.add(n)
                if n in targets:
                    continue
                if n not in tracked:
                    leaves.add(n)
                    continue
                name, p = c.drivers[n]
                frontier += [m for q, m in c.instances[name][1].items() if q not in OUTPUTS]

    # Buffered copies of one signal would read as independent inputs, so a
    # leaf is traced back through its driver wherever that adds no input.
    changed_set = True
    while changed_set:
        changed_set = False
        for leaf in sorted(leaves):
            if leaf not in drivers:
                continue
            name, pin = drivers[leaf]
            cell, pins = instances[name]
            if "DFF" in cell or "SDF" in cell or pin not in functions.get(cell, {}):
                continue
            inputs = {n for p, n in pins.items() if p not in OUTPUTS} - targets
            if len((leaves - {leaf}) | inputs) <= len(leaves):
                leaves = (leaves - {leaf}) | inputs
                changed_set = True
                break
    leaves = sorted(leaves)
    if len(leaves) > 16:
        fail(f"the count's cone has {len(leaves)} other inputs, too many to enumerate")
    modes = defaultdict(int)
    for values in itertools.product([False, True], repeat=len(leaves)):
        assignment = dict(zip(leaves, values))
        before_254 = cone_before.next_state(254, assignment)
        mode = {255: "increment", 254: "hold", 0: "clear"}.get(before_254)
        if mode is None:
            fail(f"at 254 the released logic goes to {before_254} for {assignment}")
        modes[mode] += 1
        for count in range(256):
            old = cone_before.next_state(count, assignment)
            new = cone_after.next_state(count, assignment)
            if count == 255:
                expected = 0 if mode == "clear" else 255
            else:
                expected = old
            if new != expected:
                fail(f"count {count}, {mode}: next state {new} after the fix, {expected} expected ({assignment})")
    lines.append(f"next state           {len(leaves)} other inputs ({' '.join(leaves)}), "
                 f"{2 ** len(leaves) * 256} cases: as released below 255, "
                 f"255 held where it incremented, cleared where it cleared "
                 f"({modes['increment']} increment, {modes['hold']} hold, {modes['clear']} clear)")

    # Plan and lists
    changed = [net, enable, low, inverted[-1], tie]
    with open(args.plan, "w") as plan:
        plan.write("# Written by flow/fix_plan.py from " + args.fix + "\n")
        plan.write(f"fix_take {taken} {tie}\n")
        plan.write(f"fix_net {net}\n")
        for pin, role in sorted(fix["cell"]["pins"].items()):
            plan.write(f"fix_connect {taken} {pin} {roles[role]}\n")
        plan.write(f"fix_connect {taken} {output} {net}\n")
        for inst, pin in cut_pins:
            plan.write(f"fix_connect {inst} {pin} {net}\n")
        plan.write(f"fix_route {' '.join(changed)}\n")
    with open(args.taken, "w") as out:
        writer = csv.writer(out)
        writer.writerow(["name", "cell", "kind", "group", "distance_um"])
        writer.writerow([taken, row["cell"], kind, group, f"{distance:.2f}"])
    lines.append(f"nets to route        {len(changed)}: {' '.join(changed)}")
    with open(args.report, "w") as report:
        report.write("Dropped-count fix: cut, spares and next state\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("PASS  cut checked, one spare taken")


if __name__ == "__main__":
    main()
