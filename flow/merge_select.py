#!/usr/bin/env python3
# ============================================================================
# merge_select.py : writer's merge select rebuilt by field column
# ============================================================================
"""Rebuild the delay-line writer's read-modify-write select of the top.

Each merge register takes one of eight delay macros' read bits, chosen by the
head beat's group. Synthesis builds that select without regard to where the
macros stand, and its first gates join macros from opposite ends of the field,
so about 1,536 read wires cross the field's middle. Here the select is rebuilt
from the field's columns outward: the two macros of a column (group g in row N
and g + 4 in row S) meet in one gate, the columns of each half next, and only
the two halves' results travel to the register. The registers, the macros and
every other gate stay as synthesis left them, and the gates that no longer
drive anything are removed.

usage: merge_select.py NETLIST_IN NETLIST_OUT REPORT
"""

import collections
import glob
import gzip
import os
import re
import sys

GROUPS = 8
COLUMNS = 4
LANE_BITS = 24
DATA_BITS = 192
MASK_BASE = {"even": 200, "odd": 192}
GROUP_BASE = 224
ENTRIES = 8

CELL = {
    "inv": "INVx1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "and3": "AND3x1_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "or4": "OR4x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
}
PINS = {
    "inv": ["A"],
    "and2": ["A", "B"],
    "and3": ["A", "B", "C"],
    "or2": ["A", "B"],
    "or4": ["A", "B", "C", "D"],
    "ao22": ["A1", "A2", "B1", "B2"],
}

KEPT_TYPES = re.compile(r"DFF|SDF|DHL|DLL|ICG|TIE|fakeram|fakeregfile|wfs_part")


def fail(message):
    print(f"merge_select: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------------
def output_pins():
    platform = os.environ["PLATFORM_DIR"]
    files = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")
    files += os.environ.get("MACRO_LIBS", "").split()
    outputs = collections.defaultdict(set)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not outputs:
        fail("no Liberty files read")
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*\n\s*$|\s*$)", re.S)


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text] if text else []


def read_netlist(path):
    text = open(path).read()
    first = INSTANCE.search(text)
    if not first:
        fail(f"no instances in {path}")
    header = text[: first.start()]
    instances = collections.OrderedDict()
    for match in INSTANCE.finditer(text):
        cell_type, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = [(pin, split_nets(nets)) for pin, nets in CONNECTION.findall(body)]
        if len(pins) != body.count("\n    ."):
            fail(f"pins of {name} not parsed")
        instances[name] = {"type": cell_type, "pins": pins, "text": match.group(0)}
    tail = text[text.rfind("endmodule"):]
    count = len(re.findall(r"^  \S+ (?:\\\S+ |\S+) \($", text, re.M))
    if count != len(instances):
        fail(f"{count} instances in {path}, {len(instances)} parsed")
    return header, instances, tail


def connectivity(instances, outputs):
    driver = {}
    readers = collections.defaultdict(list)
    for name, instance in instances.items():
        out = outputs.get(instance["type"])
        if out is None:
            fail(f"no Liberty cell {instance['type']}")
        for pin, nets in instance["pins"]:
            for net in nets:
                if pin in out:
                    driver[net] = (name, pin)
                else:
                    readers[net].append((name, pin))
    return driver, readers


# ----------------------------------------------------------------------------
# Merge registers and their sources
# ----------------------------------------------------------------------------
def register(instances, pattern):
    found = [name for name in instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


def pin_net(instance, pin):
    for name, nets in instance["pins"]:
        if name == pin:
            if len(nets) != 1:
                fail(f"pin {pin} of a {instance['type']} has {len(nets)} nets")
            return nets[0]
    fail(f"no pin {pin} on a {instance['type']}")


def cone_leaves(instances, driver, outputs, net):
    leaves = {}
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net not in driver:
            leaves[net] = None
            continue
        name, pin = driver[net]
        instance = instances[name]
        if KEPT_TYPES.search(instance["type"]):
            leaves[net] = (name, pin)
            continue
        if name in seen:
            continue
        seen.add(name)
        for input_pin, nets in instance["pins"]:
            if input_pin not in outputs[instance["type"]]:
                stack.extend(nets)
    return leaves


def sources(instances, driver):
    rd_ptr = [instances_q(instances, rf"\\u_writer\.rd_ptr\[{bit}\]\$\w+") for bit in range(3)]
    reset_n = instances_q(instances, r"\\u_reset_pipe\.top_rst\$\w+")
    entry = {}
    for name in instances:
        match = re.fullmatch(r"\\u_writer\.g_entry\[(\d)\]\.entry\[(\d+)\]\$\w+", name)
        if match:
            entry[int(match.group(1)), int(match.group(2))] = pin_net(instances[name], "QN")
    return rd_ptr, reset_n, entry


def instances_q(instances, pattern):
    return pin_net(instances[register(instances, pattern)], "QN")


# ----------------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------------
class Builder:
    def __init__(self, taken):
        self.taken = taken
        self.cells = []
        self.nets = []
        self.count = collections.Counter()

    def net(self, name):
        name = f"merge_{name}"
        if name in self.taken:
            fail(f"net {name} exists")
        self.taken.add(name)
        self.nets.append(name)
        return name

    def gate(self, kind, name, inputs):
        output = self.net(name)
        pins = [f".{pin}({net})" for pin, net in zip(PINS[kind], inputs)]
        pins.append(f".Y({output})")
        body = ",\n    ".join(pins)
        self.cells.append(f"  {CELL[kind]} merge_{name}_{kind} (\n    {body}\n  );\n")
        self.count[kind] += 1
        return output

    def mux8(self, name, selects, data):
        terms = [self.gate("ao22", f"{name}_{pair}", [selects[2 * pair], data[2 * pair],
                                                   selects[2 * pair + 1], data[2 * pair + 1]])
                 for pair in range(4)]
        return self.gate("or4", name, terms)


def literal(builder, true, complement, value):
    return true if value else complement


def build(instances, driver, outputs, taken):
    rd_ptr_n, reset_n, entry = sources(instances, driver)
    builder = Builder(taken)

    # Entry decode of the read pointer
    rd_ptr = [builder.gate("inv", f"rd_ptr_{bit}", [rd_ptr_n[bit]]) for bit in range(3)]
    at_entry = []
    for index in range(ENTRIES):
        bits = [literal(builder, rd_ptr[bit], rd_ptr_n[bit], (index >> bit) & 1) for bit in range(3)]
        at_entry.append(builder.gate("and3", f"at_entry_{index}", bits))

    # Head beat fields, complemented like the entries' outputs
    def head_n(field_bit):
        data = []
        for index in range(ENTRIES):
            if (index, field_bit) not in entry:
                fail(f"no entry register {index} bit {field_bit}")
            data.append(entry[index, field_bit])
        return builder.mux8(f"head_{field_bit}", at_entry, data)

    group_n = [head_n(GROUP_BASE + bit) for bit in range(3)]
    group = [builder.gate("inv", f"group_{bit}", [group_n[bit]]) for bit in range(3)]
    at_group = []
    for index in range(GROUPS):
        bits = [literal(builder, group[bit], group_n[bit], (index >> bit) & 1) for bit in range(3)]
        at_group.append(builder.gate("and3", f"at_group_{index}", bits))

    mask = {}
    for side, base in MASK_BASE.items():
        for lane in range(DATA_BITS // LANE_BITS):
            complement = head_n(base + lane)
            mask[side, lane] = (builder.gate("inv", f"mask_{side}_{lane}", [complement]), complement)

    lanes = {}
    for bit in range(DATA_BITS):
        lanes[bit] = builder.gate("inv", f"lane_{bit}", [head_n(bit)])

    # Column selects, then halves, then the merge
    rewired = {}
    for side in ("even", "odd"):
        for bit in range(DATA_BITS):
            name = register(instances, rf"\\u_writer\.wr_data_{side}\[{bit}\]\$\w+")
            leaves = cone_leaves(instances, driver, outputs, pin_net(instances[name], "D"))
            read = {}
            for net, source in leaves.items():
                if source is None:
                    fail(f"{name} reads an undriven net {net}")
                match = re.fullmatch(r"\\u_field\.g_group\[(\d)\]\.u_group\.u_ram_(\w+)\.u_macro", source[0])
                if match:
                    if match.group(2) != side or int(match.group(1)) in read:
                        fail(f"{name} reads {source[0]} twice or from the other side")
                    read[int(match.group(1))] = net
            if sorted(read) != list(range(GROUPS)):
                fail(f"{name} reads groups {sorted(read)}")
            lane = bit // LANE_BITS
            expected = {entry[index, bit] for index in range(ENTRIES)}
            expected |= {entry[index, MASK_BASE[side] + lane] for index in range(ENTRIES)}
            if not expected <= set(leaves):
                fail(f"{name} does not read its lane and mask bits")

            columns = [builder.gate("ao22", f"{side}_{bit}_column_{column}",
                                    [at_group[column], read[column],
                                     at_group[column + COLUMNS], read[column + COLUMNS]])
                       for column in range(COLUMNS)]
            west = builder.gate("or2", f"{side}_{bit}_west", columns[:2])
            east = builder.gate("or2", f"{side}_{bit}_east", columns[2:])
            old = builder.gate("or2", f"{side}_{bit}_old", [west, east])
            mask_true, mask_n = mask[side, lane]
            merged = builder.gate("ao22", f"{side}_{bit}_merged", [mask_true, lanes[bit], mask_n, old])
            rewired[name] = builder.gate("and2", f"{side}_{bit}_next", [merged, reset_n])
    return builder, rewired


# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
def sweep(instances, outputs, port_outputs):
    driver, readers = connectivity(instances, outputs)
    removed = set()
    while True:
        dead = []
        for name, instance in instances.items():
            if name in removed or KEPT_TYPES.search(instance["type"]):
                continue
            out = outputs[instance["type"]]
            used = False
            for pin, nets in instance["pins"]:
                if pin in out:
                    for net in nets:
                        base = net.split("[")[0].strip()
                        if base in port_outputs or any(reader not in removed for reader, _ in readers.get(net, [])):
                            used = True
            if not used:
                dead.append(name)
        if not dead:
            return removed
        removed.update(dead)


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    source, target, report = sys.argv[1:]
    outputs = output_pins()
    header, instances, tail = read_netlist(source)
    driver, _ = connectivity(instances, outputs)

    port_outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", header, re.M):
        port_outputs.update(name.strip() for name in match.group(1).split(","))

    # Gates that synthesis already left unread go with the rest, and are
    # counted apart.
    unread = sweep(instances, outputs, port_outputs)

    taken = set(driver)
    for instance in instances.values():
        for _, nets in instance["pins"]:
            taken.update(nets)
    builder, rewired = build(instances, driver, outputs, taken)

    before = len(instances)
    for name, net in rewired.items():
        instance = instances[name]
        text, count = re.subn(r"\.D\([^)]*\)", f".D({net})", instance["text"])
        if count != 1:
            fail(f"no D pin on {name}")
        instance["text"] = text
        instance["pins"] = [(pin, [net] if pin == "D" else nets) for pin, nets in instance["pins"]]

    new_instances = INSTANCE.finditer("".join(builder.cells))
    for match in new_instances:
        name = match.group(2).strip()
        pins = [(pin, split_nets(nets)) for pin, nets in CONNECTION.findall(match.group(3))]
        instances[name] = {"type": match.group(1), "pins": pins, "text": match.group(0)}
    if len(instances) != before + len(builder.cells):
        fail("new gates were not all parsed")

    removed = sweep(instances, outputs, port_outputs)
    kept = [instance for name, instance in instances.items() if name not in removed]

    used = set()
    for instance in kept:
        for _, nets in instance["pins"]:
            used.update(net.split("[")[0].strip() if not net.startswith("\\") else net for net in nets)
    lines = []
    dropped_wires = 0
    for line in header.splitlines(keepends=True):
        match = re.match(r"^  wire ((?:\\\S+ )|[\w$]+);\n$", line)
        if match and match.group(1).strip() not in used and match.group(1) not in used:
            dropped_wires += 1
            continue
        lines.append(line)
    lines.extend(f"  wire {net};\n" for net in builder.nets)
    lines.extend(instance["text"] for instance in kept)
    lines.append(tail)
    with open(target, "w") as stream:
        stream.write("".join(lines))

    removed_by_type = collections.Counter(instances[name]["type"] for name in removed - unread)
    with open(report, "w") as stream:
        stream.write(f"merge registers rewired  {len(rewired)}\n")
        stream.write(f"gates added              {len(builder.cells)}\n")
        for kind, count in sorted(builder.count.items()):
            stream.write(f"  {CELL[kind]:<24} {count}\n")
        stream.write(f"gates unread after synthesis, removed  {len(unread)}\n")
        stream.write(f"gates unread after the rewiring, removed  {len(removed - unread)}\n")
        for cell_type, count in removed_by_type.most_common():
            stream.write(f"  {cell_type:<24} {count}\n")
        stream.write(f"wires removed            {dropped_wires}\n")
        stream.write(f"instances                {before} before, {len(kept)} after\n")
    print(open(report).read(), end="")


if __name__ == "__main__":
    main()
