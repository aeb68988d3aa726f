#!/usr/bin/env python3
# ============================================================================
# check_targets.py : placed design against floorplan and scan targets
# ============================================================================
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

    check_targets.py part DEF [--synth NETLIST] [--routed NETLIST] [--makefile Makefile] [--unchain COPY]
    check_targets.py top  DEF [--synth NETLIST] [--routed NETLIST] [--lef LEF] [--makefile Makefile]
                          [--unchain COPY]

Prints one line per item and exits 1 when any item misses or cannot be read.
Spare cells (named spare_) may leave their outputs open and their flip-flops
off the chains, and each such count is printed.
"""

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
PART_UTILISATION = 0.52        # (cells + macros) / core at the floorplan
UTILISATION_TOLERANCE = 0.01
PLACED_UTILISATION_MAX = 0.75  # after repair and scan
MACRO_KEEPOUT = 1.0            # um of every macro edge free of logic
CHAIN_COUNT = {"part": 4, "top": 4}
CHAIN_SPREAD = 0.10            # longest chain over shortest, less one
TOP_LAYER = {"part": "M6", "top": "M7"}
SUPPLY_LAYERS = {"part": {"M1", "M2", "M3", "M4", "M5", "M6"},
                 "top": {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}}
OFF_CHAIN = ("u_reset_sync.", "u_tap.")
SPARE = "spare_"
TIE = re.compile(r"TIE(HI|LO)x\d+_ASAP7_75t_")
WINDOW_PREFIXES = ("win_req_", "win_rsp_")
TOP_SIDES = [("obj_", "west"), ("drv_", "east"), ("clk", "north"), ("rst_n", "north"),
             ("tck", "south"), ("tms", "south"), ("tdi", "south"), ("tdo", "south"),
             ("trst_n", "south"), ("scan_", "south"), ("test_mode", "south")]
MAX_CHANNEL = 12.0
TEST_END = 20.0               # south end of a row-S channel, above the die's south edge
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "wfs_top.limits.toml"
PLAIN_DENSITY = 0.10          # logic share below which a gap is plain

failures = []


def report(ok, item, text):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<22} {text}")
    if not ok:
        failures.append(item)


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def lef_macros(paths):
    """Size and pin-edge of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "outputs": set()}
            elif name and words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"] and len(words) > 1 and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif name and words[:1] == ["CLASS"] and len(words) > 1 and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, flags=re.M)
    core = [min(float(r[0]) for r in rows) / units, min(float(r[1]) for r in rows) / units,
            max(float(r[0]) + int(r[2]) * float(r[3]) for r in rows) / units,
            max(float(r[1]) for r in rows) / units + 0.27]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, flags=re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "xy": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, flags=re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        pins[match.group(1).replace("\\", "")] = {
            "xy": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "layer": layer.group(1) if layer else None,
            "special": "+ SPECIAL" in match.group(3)}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, flags=re.S):
        body = match.group(2).split("+ ROUTED")[0]
        nets[match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", re.search(
        r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, flags=re.M | re.S).group(1)
        if "SPECIALNETS" in text else ""))
    return {"die": die, "core": core, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def is_logic(component, macros):
    """A placed standard cell that is neither fill, decap nor tap."""
    master = component["master"]
    if macros.get(master, {}).get("class") != "CORE" or not component["xy"]:
        return False
    return not re.match(r"(FILLER|DECAP|TAPCELL)", master)


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------
def check_keepouts(design, macros):
    blocks = {name: box(c, macros) for name, c in design["components"].items()
              if macros.get(c["master"], {}).get("class") == "BLOCK" and c["xy"]}
    intruders = []
    for name, component in design["components"].items():
        info = macros.get(component["master"])
        if not info or info["class"] != "CORE" or not component["xy"]:
            continue
        if "TAP" in component["master"].upper():
            continue
        x0, y0, x1, y1 = box(component, macros)
        for block, (bx0, by0, bx1, by1) in blocks.items():
            if x0 < bx1 + MACRO_KEEPOUT and x1 > bx0 - MACRO_KEEPOUT and \
               y0 < by1 + MACRO_KEEPOUT and y1 > by0 - MACRO_KEEPOUT:
                intruders.append(f"{name} at {block}")
                break
    report(not intruders and bool(blocks), "keepouts",
           f"{len(blocks)} macros, {len(intruders)} cells within {MACRO_KEEPOUT} um"
           + (f" (first: {intruders[0]})" if intruders else ""))
    return blocks


def side_of(xy, die, tolerance=0.5):
    x, y = xy
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    return "inside"


def check_pins(design, wanted):
    wrong = []
    signal = {n: p for n, p in design["pins"].items() if not p["special"]}
    for name, pin in signal.items():
        if pin["xy"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(pin["xy"], design["die"])
        if side != wanted(name):
            wrong.append(f"{name} {side}")
    report(not wrong and bool(signal), "pin sides",
           f"{len(signal)} pins, {len(wrong)} off their edge" + (f" (first: {wrong[0]})" if wrong else ""))


def pin_edge(orient):
    """Edge of the kit macros' pins (x = 0 in the LEF) after orientation."""
    return {"N": "west", "FS": "west", "S": "east", "FN": "east"}.get(orient, "other")


def check_layers(design, level, makefile):
    text = Path(makefile).read_text()
    setting = re.search(rf"^{'PART' if level == 'part' else 'TOP'}_ENV\s*=.*?MAX_SIGNAL_LAYER=(M\d+)", text, re.S | re.M)
    found = setting.group(1) if setting else None
    report(found == TOP_LAYER[level], "signal layers", f"flow setting {found}, target {TOP_LAYER[level]}")
    metals = {layer for layer in design["special_layers"] if layer.startswith("M")}
    extra = sorted(metals - SUPPLY_LAYERS[level])
    report(bool(metals) and not extra, "supply layers",
           f"grid on {' '.join(sorted(metals)) or 'nothing'}" + (f", beyond the level: {extra}" if extra else ""))


def is_flop(master):
    return re.match(r"(SDF|DFF|DHL|DLL)", master) is not None


def next_link(net, sinks, driver_net, components, end, design):
    """The next flop on a chain (instance, its output net), or (None, net) for the end pin.

    Scan data may pass through buffers and inverters, and a flop output may also
    feed logic, so the search follows only buffer-like cells until it meets
    exactly one scan input or the chain's output pin."""
    frontier = [net]
    hits = []
    visited = set()
    for _ in range(64):
        following = []
        for current in frontier:
            if current in visited:
                continue
            visited.add(current)
            if ("PIN", end) in design["nets"].get(current, []) and current != net:
                hits.append((None, current))
            for inst, pin in sinks.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SI":
                    outputs = driver_net.get(inst, {})
                    hits.append((inst, outputs.get("QN", outputs.get("Q"))))
                elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", master):
                    output = driver_net.get(inst, {}).get("Y")
                    if output:
                        following.append(output)
        if hits or not following:
            break
        frontier = following
    return hits[0] if len(hits) == 1 and hits[0][1] else None


def check_chains(design, level):
    components = design["components"]
    flops = {n for n, c in components.items() if is_flop(c["master"])}
    plain = sorted(n for n in flops if not components[n]["master"].startswith("SDF")
                   and not n.startswith(OFF_CHAIN))
    report(not plain, "scan flops", f"{len(flops)} flops, {len(plain)} not scan and not exempt"
           + (f" (first: {plain[0]})" if plain else ""))

    # Follow each chain from its scan_in pin through buffers and flops.
    driver_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            driver_net.setdefault(inst, {})[pin] = net
    sinks = {net: [(i, p) for i, p in terminals if i != "PIN"] for net, terminals in design["nets"].items()}
    lengths = []
    broken = []
    members = []
    for index in range(CHAIN_COUNT[level]):
        base = 16 if level == "top" else 0
        start, end = f"scan_in[{base + index}]", f"scan_out[{base + index}]"
        net = start
        length = 0
        seen = set()
        members.append([])
        while True:
            if net in seen or net not in sinks:
                broken.append(f"chain {index} stops at net {net}")
                break
            seen.add(net)
            if ("PIN", end) in design["nets"].get(net, []):
                break
            found = next_link(net, sinks, driver_net, components, end, design)
            if found is None:
                broken.append(f"chain {index} forks or ends at net {net}")
                break
            inst, net = found
            if inst is not None:
                length += 1
                members[-1].append(inst)
                if inst.startswith(OFF_CHAIN + (SPARE,)):
                    broken.append(f"chain {index} holds {inst}, which must stay off the chains")
        lengths.append(length)

    # Scan flops off the chains, the spare ones accepted by name
    on_chains = {inst for chain in members for inst in chain}
    off = sorted(n for n in flops if components[n]["master"].startswith("SDF")
                 and n not in on_chains and not n.startswith(OFF_CHAIN))
    spares = [n for n in off if n.startswith(SPARE)]
    strays = [n for n in off if not n.startswith(SPARE)]
    if strays:
        broken.append(f"scan flops on no chain and not spare: {len(strays)}, first {strays[0]}")
    report(not broken, "chains", f"{CHAIN_COUNT[level]} chains, lengths {lengths}"
           + (f" ({broken[0]})" if broken else ""))
    if spares:
        faults = [(n, spare_faults(n, design, driver_net)) for n in spares]
        faults = [(n, f) for n, f in faults if f]
        report(not faults, "spare flops", f"{len(spares)} off the chains, "
               + (f"{len(faults)} not tied or not open (first: {faults[0][0]}, {', '.join(faults[0][1])})"
                  if faults else "accepted by name"))
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report(spread <= CHAIN_SPREAD, "chain balance", f"spread {spread:.1%}, at most {CHAIN_SPREAD:.0%}")
    else:
        report(False, "chain balance", "a chain is empty")
    return members


def spare_faults(name, design, driver_net):
    """Reasons that a spare flop off the chains is not left as a spare."""
    components = design["components"]
    pins = driver_net.get(name, {})
    faults = []
    for pin in ("D", "SE", "SI"):
        terminals = design["nets"].get(pins.get(pin), [])
        if not any(TIE.match(components.get(inst, {}).get("master", "")) for inst, _ in terminals):
            faults.append(f"{pin} not tied")
    for pin in ("Q", "QN"):
        if len(design["nets"].get(pins.get(pin), [])) > 1:
            faults.append(f"{pin} read")
    if "CLK" not in pins:
        faults.append("CLK open")
    return faults


def unchain_copy(path, copy, members):
    """A copy of the DEF with one flop taken off its chain.

    The flop halfway along the first chain loses its scan input, which its
    successor on the chain takes over."""
    chain = members[0]
    if len(chain) < 3:
        raise ValueError("the first chain is too short to take a flop off")
    victim, successor = chain[len(chain) // 2], chain[len(chain) // 2 + 1]
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;", text, flags=re.M).end()
    finish = text.index("\nEND NETS", start)
    statements = list(re.finditer(r"^\s*- (\S+)(.*?);", text[start:finish], flags=re.M | re.S))

    # Terminals as written, escapes and all
    found = {}
    for statement in statements:
        head = statement.group(2).split("+ ")[0]
        for terminal in re.finditer(r"\( (\S+) SI \)", head):
            inst = terminal.group(1).replace("\\", "")
            if inst in (victim, successor):
                found[inst] = (statement, terminal.group(0))
    if set(found) != {victim, successor}:
        raise ValueError(f"no scan input of {victim} or {successor} in {path}")

    edits = {found[victim][0]: (found[victim][1], " " + found[successor][1]),
             found[successor][0]: (found[successor][1], "")}
    pieces = [text[:start]]
    cursor = start
    for statement in sorted(edits, key=lambda match: match.start()):
        terminal, added = edits[statement]
        begin = start + statement.start()
        body = text[begin:start + statement.end()]
        name_end = body.index(statement.group(1)) + len(statement.group(1))
        changed = body[:name_end] + added + body[name_end:].replace(" " + terminal, "", 1)
        pieces += [text[cursor:begin], changed]
        cursor = start + statement.end()
    pieces.append(text[cursor:])
    Path(copy).write_text("".join(pieces))
    print(f"unchained copy: {victim} off the chain, {successor} takes its scan input")


# ----------------------------------------------------------------------------
# Cell netlist
# ----------------------------------------------------------------------------
def check_unread_cells(netlist, macros, item="unread cells"):
    """Every cell of the netlist drives a net that is read, spare cells aside."""
    text = Path(netlist).read_text()
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, flags=re.M):
        outputs.update(name.strip() for name in declaration.split(","))

    # Synthesis writes a cell's pins one a line and closes it on a line of
    # its own, the router starts with the first pin and ends on the last.
    cells = re.findall(r"^ {1,2}(\w+) (\\\S+ |\S+) \((.*?)(?:\n  )?\);$", text, flags=re.M | re.S)
    if not cells:
        raise ValueError(f"no cells in {netlist}")
    driven = {}
    reads = set()
    for master, name, body in cells:
        if master not in macros:
            raise KeyError(f"cell {master} of {name.strip()} in no LEF")
        pins = re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=,?\s*$)", body, flags=re.M | re.S)
        if len(pins) != len(re.findall(r"(?:^|\n)\s*\.\w+\(", body)):
            raise ValueError(f"pins of {name.strip()} not read")
        nets = {pin: [net.strip() for net in value.strip("{}").split(",") if net.strip()] for pin, value in pins}
        for pin, pin_nets in nets.items():
            if pin in macros[master]["outputs"]:
                driven.setdefault(name.strip(), []).extend(pin_nets)
            else:
                reads.update(pin_nets)

        # The router leaves an open pin out of the netlist, so a cell that
        # lists none of its outputs drives nothing.
        output_pins = {pin.split("[")[0] for pin in macros[master]["outputs"]}
        if output_pins and not output_pins & set(nets):
            driven.setdefault(name.strip(), [])
    unread = [name for name, nets in driven.items()
              if not any(net in reads or net.split("[")[0].strip() in outputs for net in nets)]
    spares = [name for name in unread if name.lstrip("\\").startswith(SPARE)]
    unread = [name for name in unread if name not in spares]
    report(not unread, item,
           f"{len(unread)} of {len(cells)} cells drive no net that is read"
           + (f", such as {', '.join(sorted(unread)[:3])}" if unread else ""))
    if spares:
        report(True, "spare cells", f"{len(spares)} with open outputs, accepted by name")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
def netlist_cell_area(netlist, macros):
    text = Path(netlist).read_text()
    area = 0.0
    for master in re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, flags=re.M):
        width, height = macros[master]["size"]
        area += width * height
    return area


def check_part(design, macros, synth, makefile):
    blocks = check_keepouts(design, macros)
    # Rows stop short of the macros' halos, so the core is the box that
    # holds both the rows and the macros.
    core = design["core"]
    core = [min([core[0]] + [b[0] for b in blocks.values()]), min([core[1]] + [b[1] for b in blocks.values()]),
            max([core[2]] + [b[2] for b in blocks.values()]), max([core[3]] + [b[3] for b in blocks.values()])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in blocks.values())
    if synth:
        start = (netlist_cell_area(synth, macros) + macro_area) / core_area
        report(abs(start - PART_UTILISATION) <= UTILISATION_TOLERANCE, "start utilisation",
               f"{start:.1%} of the core from the synthesized netlist, target {PART_UTILISATION:.0%}")
    placed = sum((b[2] - b[0]) * (b[3] - b[1]) for n, c in design["components"].items()
                 if is_logic(c, macros) for b in [box(c, macros)]) + macro_area
    report(placed / core_area <= PLACED_UTILISATION_MAX, "placed utilisation",
           f"{placed / core_area:.1%} of the core, at most {PLACED_UTILISATION_MAX:.0%}")

    check_pins(design, lambda name: "east" if name.startswith(WINDOW_PREFIXES) else "south")

    centre = (core[0] + core[2]) / 2
    wrong = []
    for name, (x0, y0, x1, y1) in blocks.items():
        facing = "east" if (x0 + x1) / 2 < centre else "west"
        if pin_edge(design["components"][name]["orient"]) != facing:
            wrong.append(name)
    report(bool(blocks) and not wrong, "macro orientation",
           f"{len(blocks)} macros with pins toward the logic" + (f", wrong: {wrong}" if wrong else ""))


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def die_goal():
    """The top's die_area_um2 goal from the locked limits, or None."""
    import tomllib
    limits = tomllib.loads(LIMITS.read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal.get("max")
    return None


def check_top(design, macros):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report(abs(width / height - 2.0) <= 0.05, "aspect", f"{width:.1f} x {height:.1f} um, east-west 2:1")

    def wanted(name):
        for prefix, side in TOP_SIDES:
            if name == prefix or name.startswith(prefix) and prefix.endswith("_"):
                return side
        return "unlisted"

    check_pins(design, wanted)
    blocks = check_keepouts(design, macros)

    # Each group's even and odd delay macros face each other across its channel.
    delay = {n: b for n, b in blocks.items() if design["components"][n]["master"] == "fakeram7_256x256"}
    groups = {}
    for name in delay:
        match = re.search(r"g_group\[(\d+)\].*u_ram_(even|odd)", name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
    wrong = []
    for group, pair in sorted(groups.items()):
        if set(pair) != {"even", "odd"}:
            wrong.append(f"group {group} incomplete")
            continue
        even, odd = delay[pair["even"]], delay[pair["odd"]]
        toward_odd = "east" if odd[0] > even[0] else "west"
        toward_even = "west" if toward_odd == "east" else "east"
        if pin_edge(design["components"][pair["even"]]["orient"]) != toward_odd or \
           pin_edge(design["components"][pair["odd"]]["orient"]) != toward_even:
            wrong.append(f"group {group}")
    report(len(groups) == 8 and not wrong, "macro orientation",
           f"{len(groups)} groups with even and odd macros facing each other" + (f", wrong: {wrong}" if wrong else ""))

    # A gap between neighbouring blocks in one row band is a channel when it is
    # longer than it is wide, and a plain channel when it holds almost no
    # logic; plain channels stay narrow. A gap wider than its facing edges
    # are long is an open area of the top's logic, not a channel.
    logic = [box(c, macros) for c in design["components"].values() if is_logic(c, macros)]
    wide = []
    open_areas = []
    for name, (x0, y0, x1, y1) in blocks.items():
        right = [b for other, b in blocks.items() if other != name and b[0] >= x1
                 and min(y1, b[3]) - max(y0, b[1]) > 0]
        if not right:
            continue
        neighbour = min(right, key=lambda b: b[0])
        gap = neighbour[0] - x1
        low, high = max(y0, neighbour[1]), min(y1, neighbour[3])
        if gap <= MAX_CHANNEL or high <= low:
            continue
        area = sum(max(0.0, min(c[2], neighbour[0]) - max(c[0], x1)) * max(0.0, min(c[3], high) - max(c[1], low))
                   for c in logic)
        density = area / (gap * (high - low))
        if gap > high - low:
            open_areas.append((name, round(gap, 2), round(high - low, 2), f"{density:.0%}"))
        elif density < PLAIN_DENSITY:
            wide.append((name, round(gap, 2), f"{density:.0%}"))
    report(not wide, "channels", f"gaps wider than {MAX_CHANNEL} um hold logic"
           + (f", plain and wide: {wide[:3]}" if wide else "")
           + (f"; open areas (width, length, logic): {open_areas[:3]}" if open_areas else ""))

    # The TAP sits at the south end of a row-S alignment channel, beside the
    # test pins, and the memory test controller in the field band.
    south = [pair for group, pair in groups.items() if group >= 4 and set(pair) == {"even", "odd"}]
    channels = []
    for pair in south:
        even, odd = delay[pair["even"]], delay[pair["odd"]]
        low, high = sorted((even, odd), key=lambda b: b[0])
        channels.append((low[2], 0.0, high[0], min(low[1], high[1]) + TEST_END))
    rows = sorted(delay.values(), key=lambda b: b[1])
    band = (min(b[0] for b in rows), rows[0][3], max(b[2] for b in rows), rows[-1][1]) if rows else None

    def inside(component, area):
        x0, y0, x1, y1 = box(component, macros)
        return area[0] <= x0 and x1 <= area[2] and area[1] <= y0 and y1 <= area[3]

    for prefix, label, areas in (("u_tap.", "test logic", channels), ("u_mbist.", "memory test", [band])):
        cells = [c for n, c in design["components"].items() if n.startswith(prefix) and is_logic(c, macros)]
        home = [a for a in areas if a and cells and all(inside(c, a) for c in cells)]
        report(bool(home), label, f"{len(cells)} cells of {prefix[:-1]}"
               + (" in " + " ".join(f"{v:.1f}" for v in home[0]) if home else ", not all in one place of the plan"))

    # The die against the outline goal of the specification's limits
    goal = die_goal()
    area = width * height
    report(goal is not None and area <= goal, "die area", f"{area:,.0f} um2, goal at most {goal}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("part", "top"))
    parser.add_argument("def_file")
    parser.add_argument("--synth")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--routed")
    parser.add_argument("--unchain")
    args = parser.parse_args()

    lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += sorted((PLATFORM / "lef").glob("fake*.lef")) + [Path(p) for p in args.lef]
    try:
        macros = lef_macros(lefs)
        design = read_def(args.def_file)
        if args.synth:
            check_unread_cells(args.synth, macros)
        if args.routed:
            check_unread_cells(args.routed, macros, "routed unread cells")
        if args.level == "part":
            check_part(design, macros, args.synth, args.makefile)
        else:
            check_top(design, macros)
        members = check_chains(design, args.level)
        check_layers(design, args.level, args.makefile)
        if args.unchain:
            unchain_copy(args.def_file, args.unchain, members)
    except (OSError, AttributeError, KeyError, TypeError, ValueError) as error:
        report(False, "read", f"{type(error).__name__}: {error}")
    print(f"targets: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
