#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a layout netlist
# ============================================================================
"""Traces every scan chain of a netlist and writes its length and inversions.

    scan_chains.py part NETLIST TABLE [--def DEF] [--break COPY] [--unchain COPY]
    scan_chains.py top  NETLIST TABLE --part-table TABLE [--def DEF] [--unchain COPY]

Exits 1 when a chain cannot be traced, when a scan flip-flop is on no chain
or on another clock, or when the DEF's chains differ from the netlist's.
Spare flip-flops (named spare_) stay off the chains with their inputs tied,
their outputs open and their clock from clk, and their count is printed.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import read_def  # noqa: E402

CHAINS = {"part": range(0, 4), "top": range(0, 20)}
OWN_CHAINS = {"part": range(0, 4), "top": range(16, 20)}
PART_CHAINS = 4
CLOCK = "clk"

# Repair can put long strings of inverters on a chain link where its flip-flop
# also drives a wide load (18 were seen at the top).
SEARCH_DEPTH = 64

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_")
TIE = re.compile(r"TIE(HI|LO)x\d+_ASAP7_75t_")
SPARE = "spare_"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
CONSTANT = re.compile(r"(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)")
NAME = re.compile(r"[A-Za-z_]\w*(\[\d+(?::\d+)?\])?")


def bits(expression, widths):
    """The single-bit nets of a connection, most significant first."""
    items = []
    text = expression.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    position = 0
    while position < len(text):
        if text[position] in " \t\n,":
            position += 1
            continue
        if text[position] == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[position:end])
            position = end
            continue
        constant = CONSTANT.match(text, position)
        if constant:
            count = int(constant.group(1)) if constant.group(1) else 32
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"), base)
            items += [f"1'b{(value >> i) & 1}" for i in reversed(range(count))]
            position = constant.end()
            continue
        name = NAME.match(text, position)
        if not name:
            raise TraceError(f"unreadable connection near {text[position:position + 40]!r}")
        item = name.group(0)
        position = name.end()
        select = re.match(r"(\w+)\[(\d+):(\d+)\]$", item)
        if select:
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            items += [f"{select.group(1)}[{i}]" for i in range(high, low + step, step)]
        elif widths.get(item, 1) > 1:
            items += [f"{item}[{i}]" for i in reversed(range(widths[item]))]
        else:
            items.append(item)
    return items


def connections(body):
    """Pin and connection text of an instance's port list."""
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        open_at = body.index("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 0
        position = open_at
        while True:
            character = body[position]
            if character == "\\":
                while not body[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        pins[pin] = body[open_at + 1:position]
        position += 1


def read_netlist(text, name):
    """Instances of one module, with one entry a pin bit and the span of their text."""
    start = re.search(rf"^module {name}\b", text, flags=re.M)
    if not start:
        raise TraceError(f"no module {name}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    widths = {}
    outputs = set()
    for kind, low, high, net in re.findall(
            r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, flags=re.M):
        widths[net] = abs(int(low) - int(high)) + 1 if low else 1
        if kind == "output":
            outputs.add(net)

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(body):
        master, instance = match.group(1), match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, value in connections(match.group(3)).items():
            nets = bits(value, widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        instances[instance] = {"master": master, "pins": pins,
                               "span": (start.start() + match.start(3), start.start() + match.end(3))}
    ends = {}
    for index in range(32):
        ends[("in", index)] = f"scan_in[{index}]"
        ends[("out", index)] = f"scan_out[{index}]"
    return {"instances": instances, "ends": ends, "outputs": outputs}


def read_layout(path):
    """The same view of a DEF, whose names carry no escapes."""
    layout = read_def(path)
    instances = {name: {"master": component["master"], "pins": {}}
                 for name, component in layout["components"].items()}
    ends = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                found = re.match(r"scan_(in|out)\[(\d+)\]$", pin)
                if found:
                    ends[(found.group(1), int(found.group(2)))] = net
            elif instance in instances:
                instances[instance]["pins"][pin] = net
    return {"instances": instances, "ends": ends}


def index_design(design):
    readers = {}
    drivers = {}
    for instance, cell in design["instances"].items():
        for pin, net in cell["pins"].items():
            if cell["master"] != "wfs_part" and pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
            else:
                readers.setdefault(net, []).append((instance, pin))
    design["readers"] = readers
    design["drivers"] = drivers


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def next_link(design, net, end, part_table):
    """The next element of a chain from net: (kind, name, inversions, flip-flops, out net)."""
    hits = []
    frontier = [(net, 0)]
    visited = set()
    for _ in range(SEARCH_DEPTH):
        following = []
        for current, inversions in frontier:
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                hits.append(("end", end, inversions, 0, current))
            for instance, pin in design["readers"].get(current, []):
                cell = design["instances"][instance]
                master = cell["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    hits.append(("flop", instance, inversions + 1, 1, cell["pins"].get("QN")))
                elif master == "wfs_part" and pin.startswith("scan_in["):
                    chain = int(pin[8:-1])
                    length, chain_inversions = part_table[chain]
                    hits.append(("part", f"{instance}.scan_out[{chain}]", inversions + chain_inversions,
                                 length, cell["pins"].get(f"scan_out[{chain}]")))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = cell["pins"].get("Y")
                    if output:
                        following.append((output, inversions + bool(INVERTER.match(master))))
        if hits or not following:
            break
        frontier = following
    if len(hits) != 1:
        where = ", ".join(hit[1] for hit in hits[:3]) or "nothing"
        raise TraceError(f"net {net} leads to {len(hits)} chain elements ({where})")
    return hits[0]


def trace(design, level, part_table):
    """Length, inversions and flip-flops of every chain."""
    chains = {}
    for index in CHAINS[level]:
        net = design["ends"].get(("in", index))
        end = design["ends"].get(("out", index))
        if net is None or end is None:
            raise TraceError(f"no scan_in or scan_out pin of chain {index}")
        length = 0
        inversions = 0
        members = []
        while True:
            kind, name, link_inversions, flops, out = next_link(design, net, end, part_table)
            inversions += link_inversions
            length += flops
            if kind == "end":
                break
            if kind == "flop":
                members.append(name)
            if out is None or length > 100000:
                raise TraceError(f"chain {index} stops at {name}")
            net = out
        chains[index] = {"length": length, "inversions": inversions, "members": members}
    return chains


def clock_root(design, net):
    """The port or net at the root of a clock pin, through buffers and clock gates."""
    for _ in range(SEARCH_DEPTH):
        driver = design["drivers"].get(net)
        if driver is None:
            return net
        cell = design["instances"][driver[0]]
        master = cell["master"]
        if CLOCK_GATE.match(master):
            net = cell["pins"].get("CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = cell["pins"].get("A")
        else:
            return f"{driver[0]}/{driver[1]}"
    return net


def spare_faults(design, name):
    """Reasons that a spare flip-flop off the chains is not left as a spare."""
    pins = design["instances"][name]["pins"]
    faults = []
    for pin in ("D", "SE", "SI"):
        net = pins.get(pin)
        driver = design["drivers"].get(net)
        if net not in ("1'b0", "1'b1") and not (driver and TIE.match(design["instances"][driver[0]]["master"])):
            faults.append(f"{pin} not tied")
    for pin in ("Q", "QN"):
        net = pins.get(pin)
        if net and (design["readers"].get(net) or net.split("[")[0] in design["outputs"]):
            faults.append(f"{pin} read")
    root = clock_root(design, pins.get("CLK"))
    if root != CLOCK:
        faults.append(f"clock from {root or 'nothing'}")
    return faults


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
def rewire(text, instances, edits):
    """The netlist text with the SI pin of each instance on a new net."""
    pieces = []
    cursor = 0
    for instance, net in sorted(edits, key=lambda edit: instances[edit[0]]["span"][0]):
        begin, finish = instances[instance]["span"]
        body = text[begin:finish]
        replacement = f".SI({net} )" if net.startswith("\\") else f".SI({net})"
        changed = re.sub(r"\.SI\((?:\\\S+ |[^)]*)\)", lambda _: replacement, body, count=1)
        if changed == body:
            raise TraceError(f"no SI pin on {instance}")
        pieces += [text[cursor:begin], changed]
        cursor = finish
    pieces.append(text[cursor:])
    return "".join(pieces)


def break_chains(text, design, chains, level):
    """Three faults in the level's own chains: one cut, one short of a flip-flop, two swapped."""
    cut, short, first, second = list(OWN_CHAINS[level])
    instances = design["instances"]
    edits = []

    # Cut: a flip-flop halfway along takes a constant scan input
    victim = chains[cut]["members"][len(chains[cut]["members"]) // 2]
    edits.append((victim, "1'b0"))

    # Short: a flip-flop halfway along takes the scan input of the one before it
    members = chains[short]["members"]
    middle = len(members) // 2
    edits.append((members[middle], instances[members[middle - 1]]["pins"]["SI"]))

    # Swap: the last flip-flops of two chains trade scan inputs
    last_first = chains[first]["members"][-1]
    last_second = chains[second]["members"][-1]
    edits.append((last_first, instances[last_second]["pins"]["SI"]))
    edits.append((last_second, instances[last_first]["pins"]["SI"]))

    print(f"broken copy: chain {cut} cut at {victim}, chain {short} short of {members[middle - 1]}, "
          f"chains {first} and {second} swapped before their last flip-flops")
    return rewire(text, instances, edits)


def unchain(text, design, chains, level):
    """One flip-flop halfway along the level's first own chain taken off it.

    Its successor takes its scan input and its own SI is tied low, so the
    chain still traces and the flip-flop is on none."""
    chain = OWN_CHAINS[level][0]
    members = chains[chain]["members"]
    if len(members) < 3:
        raise TraceError(f"chain {chain} is too short to take a flip-flop off")
    victim, successor = members[len(members) // 2], members[len(members) // 2 + 1]
    instances = design["instances"]
    edits = [(victim, "1'b0"), (successor, instances[victim]["pins"]["SI"])]
    print(f"unchained copy: {victim} off chain {chain}, {successor} takes its scan input")
    return rewire(text, instances, edits)


def read_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0].isdigit():
            table[int(words[0])] = (int(words[1]), int(words[2]))
    if sorted(table) != list(range(PART_CHAINS)):
        raise TraceError(f"{path} does not hold chains 0 to {PART_CHAINS - 1}")
    return table


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("part", "top"))
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("--part-table")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--break", dest="broken")
    parser.add_argument("--unchain")
    args = parser.parse_args()

    failures = []
    try:
        text = Path(args.netlist).read_text()
        top = "wfs_part" if args.level == "part" else "wfs_top"
        design = read_netlist(text, top)
        index_design(design)
        part_table = read_table(args.part_table) if args.level == "top" else {}
        chains = trace(design, args.level, part_table)

        # Every scan flip-flop of the level on exactly one chain, on clk,
        # but for the spare ones, which stay off the chains
        flops = {name for name, cell in design["instances"].items() if SCAN_FLOP.match(cell["master"])}
        on_chains = [name for chain in chains.values() for name in chain["members"]]
        members = set(on_chains)
        spares = sorted(name for name in flops - members if name.lstrip("\\").startswith(SPARE))
        strays = sorted(flops - members - set(spares))
        if len(on_chains) != len(members) or strays:
            failures.append(f"{len(flops)} scan flip-flops, {len(members)} of them on the chains"
                            + (f", {len(strays)} on none and not spare (first: {strays[0]})" if strays else ""))
        print(f"scan flip-flops of {top}: {len(flops)}, {len(members)} on the chains")
        if spares:
            faulty = [(name, spare_faults(design, name)) for name in spares]
            faulty = [(name, faults) for name, faults in faulty if faults]
            print(f"spare flip-flops off the chains: {len(spares)}, "
                  + (f"{len(faulty)} of them not left as spares" if faulty else "accepted by name"))
            if faulty:
                failures.append(f"spare flip-flop {faulty[0][0]} off the chains: {', '.join(faulty[0][1])}"
                                + (f" ({len(faulty) - 1} more)" if len(faulty) > 1 else ""))
        chained = sorted(name for name in members if name.lstrip("\\").startswith(SPARE))
        if chained:
            failures.append(f"{len(chained)} spare flip-flops on the chains (first: {chained[0]})")
        for index, chain in chains.items():
            foreign = [name for name in chain["members"]
                       if clock_root(design, design["instances"][name]["pins"].get("CLK")) != CLOCK]
            if foreign:
                failures.append(f"chain {index} holds {len(foreign)} flip-flops off {CLOCK} (first: {foreign[0]})")

        layout_chains = {}
        if args.layout:
            layout = read_layout(args.layout)
            index_design(layout)
            layout_chains = trace(layout, args.level, part_table)

        lines = []
        print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'polarity':<9}  DEF")
        for index, chain in chains.items():
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            from_layout = layout_chains.get(index)
            if from_layout and (from_layout["length"], from_layout["inversions"]) != \
                    (chain["length"], chain["inversions"]):
                failures.append(f"chain {index} holds {chain['length']} flip-flops and {chain['inversions']} "
                                f"inversions, in the DEF {from_layout['length']} and {from_layout['inversions']}")
            print(f"{index:>5}  {chain['length']:>6}  {chain['inversions']:>10}  {polarity:<9}  "
                  f"{from_layout['length'] if from_layout else '-'}")
            lines.append(f"{index} {chain['length']} {chain['inversions']}")
        if not failures:
            Path(args.table).write_text("\n".join(lines) + "\n")

        if args.broken:
            if args.level != "part":
                raise TraceError("a broken copy is made of the partition only")
            Path(args.broken).write_text(break_chains(text, design, chains, args.level))
        if args.unchain:
            Path(args.unchain).write_text(unchain(text, design, chains, args.level))
    except (OSError, TraceError, KeyError, IndexError, ValueError, AttributeError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    if failures:
        Path(args.table).unlink(missing_ok=True)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"scan chains: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
