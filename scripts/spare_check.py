#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare-cell groups of a routed level
# ============================================================================
import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

import numpy as np

from check_targets import box, failures, is_logic, lef_macros, read_def, report

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------
KINDS = {
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "inv_a": "INVx2_ASAP7_75t_R",
    "inv_b": "INVx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2":  "NOR2x1_ASAP7_75t_R",
    "and2":  "AND2x2_ASAP7_75t_R",
    "or2":   "OR2x2_ASAP7_75t_R",
    "ao22":  "AO22x1_ASAP7_75t_R",
    "ao32":  "AO32x1_ASAP7_75t_R",
    "xor2":  "XOR2x1_ASAP7_75t_R",
    "buf":   "BUFx6f_ASAP7_75t_R",
    "sdf":   "SDFHx1_ASAP7_75t_R",
}
TIES = {"tiehi": ("hi", "H"), "tielo": ("lo", "L")}
TIE_MASTERS = {KINDS[kind] for kind in TIES}
TIED_HIGH = {"nand2", "and2"}
FLOP = "sdf"
LOGIC = [kind for kind in KINDS if kind != FLOP]
REGISTER = re.compile(r"(SDF|DFF)")
SPARE = re.compile(r"spare_g(\d{3})_(\w+)$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Cells that a clock passes through from its port to a leaf, with the pin
# it enters by. The tree's own buffers are named clkbuf_ by the clock stage.
CLOCK_BUFFER = "clkbuf_"
CLOCK_PATH = ((re.compile(r"ICG"), "CLK"), (re.compile(r"(BUF|HB|INV)"), "A"))


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def lef_inputs(paths, masters):
    """Signal input pins of the given masters."""
    inputs = {master: set() for master in masters}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1] if words[1] in inputs else None
                pin = None
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[name].add(pin)
    return inputs


def read_level(path):
    """The routed DEF, refused when an entry of interest was not read."""
    design = read_def(path)
    text = Path(path).read_text()
    for section in ("COMPONENTS", "NETS"):
        declared = int(re.search(rf"^{section} (\d+) ;", text, flags=re.M).group(1))
        found = len(design[section.lower()])
        if declared != found:
            raise ValueError(f"{section} declares {declared} entries, {found} read")
    named = set(re.findall(r"^\s*- \\?(spare_\S+)", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")],
                           flags=re.M))
    unread = sorted(n.replace("\\", "") for n in named if n.replace("\\", "") not in design["components"])
    if unread:
        raise ValueError(f"spare component {unread[0]} not read")
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN" and inst not in design["components"]:
                raise ValueError(f"net {net} names {inst}, which is no component")
    return design


def find_groups(design):
    groups = {}
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in KINDS:
            raise ValueError(f"spare cell {name} does not follow the naming")
        groups.setdefault(match.group(1), {})[match.group(2)] = name
    return dict(sorted(groups.items()))


def centre(component, macros):
    x0, y0, x1, y1 = box(component, macros)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
def connections(design, macros):
    """Net of every instance pin, and the driver of every net."""
    pin_net = {}
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                drivers.setdefault(net, (inst, pin))
            elif pin in macros[design["components"][inst]["master"]]["outputs"]:
                drivers[net] = (inst, pin)
    return pin_net, drivers


def clock_root(net, design, pin_net, drivers):
    """Port at the root of the tree that drives a net, or None."""
    for _ in range(64):
        inst, pin = drivers.get(net, (None, None))
        if inst in (None, "PIN"):
            return pin
        master = design["components"][inst]["master"]
        entry = next((entry for pattern, entry in CLOCK_PATH if pattern.match(master)), None)
        net = pin_net.get((inst, entry))
        if net is None:
            return None
    return None


def group_faults(number, cells, design, macros, inputs, wiring, radius, clock, taken=frozenset()):
    """Reasons that a group is not complete, its centre and its spread when placed.

    A cell that a fix took is wired as the fix needs, so its own pins are
    not judged."""
    components = design["components"]
    pin_net, drivers = wiring
    faults = []
    missing = [kind for kind in LOGIC if kind not in cells]
    if missing:
        faults.append("missing " + " ".join(missing))
    for kind, name in cells.items():
        if components[name]["master"] != KINDS[kind]:
            faults.append(f"{kind} is {components[name]['master']}")
        if not components[name]["xy"]:
            faults.append(f"{kind} not placed")
    if any(not components[name]["xy"] for name in cells.values()):
        return faults, None, None

    places = {kind: centre(components[name], macros) for kind, name in cells.items()}
    middle = tuple(np.mean(list(places.values()), axis=0))
    reach = {kind: float(np.hypot(x - middle[0], y - middle[1])) for kind, (x, y) in places.items()}
    spread = max(reach.values())
    if faults:
        return faults, middle, spread
    for kind, distance in reach.items():
        if distance > radius:
            faults.append(f"{kind} {distance:.1f} um from the centre")

    # Tie nets
    own = set(cells.values())
    tie_nets = {}
    for kind, (suffix, pin) in TIES.items():
        net = f"spare_g{number}_{suffix}"
        tie_nets[suffix] = net
        if net not in design["nets"]:
            faults.append(f"no net {net}")
            continue
        if drivers.get(net) != (cells[kind], pin):
            faults.append(f"{net} not driven by {kind}")
        strangers = [inst for inst, _ in design["nets"][net] if inst not in own]
        if strangers:
            faults.append(f"{net} reaches {strangers[0]}")

    # Inputs tied, outputs open
    for kind, name in cells.items():
        if kind in TIES or name in taken:
            continue
        master = KINDS[kind]
        wanted = tie_nets["hi" if kind in TIED_HIGH else "lo"]
        for pin in sorted(inputs[master] - {"CLK"} if kind == FLOP else inputs[master]):
            net = pin_net.get((name, pin))
            if net != wanted:
                faults.append(f"{kind}.{pin} on {net or 'nothing'}, not {wanted}")
        for pin in sorted(macros[master]["outputs"]):
            net = pin_net.get((name, pin))
            if net and len(design["nets"][net]) > 1:
                faults.append(f"{kind}.{pin} drives {net}")

    # Flop clock
    if FLOP not in cells:
        return faults, middle, spread
    net = pin_net.get((cells[FLOP], "CLK"))
    if net is None:
        faults.append(f"{FLOP}.CLK on nothing")
    elif not drivers.get(net, ("",))[0].startswith(CLOCK_BUFFER):
        faults.append(f"{FLOP}.CLK on {net}, not driven by a clock buffer")
    elif clock_root(net, design, pin_net, drivers) != clock:
        faults.append(f"{FLOP}.CLK on {net}, not a leaf of {clock}")
    return faults, middle, spread


# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------
def nearest(points, centres):
    """Distance from each point to its nearest centre."""
    distance = np.empty(len(points))
    for start in range(0, len(points), 1024):
        chunk = points[start:start + 1024]
        distance[start:start + 1024] = np.hypot(chunk[:, None, 0] - centres[None, :, 0],
                                                chunk[:, None, 1] - centres[None, :, 1]).min(axis=1)
    return distance


def check(design, macros, inputs, args, figures):
    groups = find_groups(design)
    components = design["components"]
    wiring = connections(design, macros)

    kinds = {kind: 0 for kind in KINDS}
    area = 0.0
    for cells in groups.values():
        for kind, name in cells.items():
            kinds[kind] += 1
            width, height = macros[components[name]["master"]]["size"]
            area += width * height
    complete = {}
    clocked = {}
    spreads = {}
    figures["groups"] = {}
    spare_names = {name for cells in groups.values() for name in cells.values()}
    unknown = sorted(args.taken - spare_names)
    if unknown:
        report(False, "taken", f"{len(unknown)} listed spares not in the layout, first {unknown[0]}")
    taken_groups = {number for number, cells in groups.items() if set(cells.values()) & args.taken}
    for number, cells in groups.items():
        faults, middle, spread = group_faults(number, cells, design, macros, inputs, wiring, args.radius, args.clock,
                                              args.taken)
        figures["groups"][f"g{number}"] = {"centre": middle and [round(v, 3) for v in middle],
                                           "flop": FLOP in cells, "spread_um": spread and round(spread, 3),
                                           "complete": not faults and number not in taken_groups, "faults": faults}
        if args.taken:
            figures["groups"][f"g{number}"]["taken"] = sorted(set(cells.values()) & args.taken)
        if spread is not None:
            spreads[number] = spread
        if not faults and number not in taken_groups:
            complete[number] = middle
            if FLOP in cells:
                clocked[number] = middle
    with_flop = sum(FLOP in cells for cells in groups.values())

    logic = [(name, centre(c, macros)) for name, c in components.items()
             if is_logic(c, macros) and not name.startswith("spare_") and not PHYSICAL.match(name)]
    registers = [(name, xy) for name, xy in logic if REGISTER.match(components[name]["master"])]
    figures.update({"groups_found": len(groups), "groups_complete": len(complete),
                    "groups_with_flop": with_flop, "groups_without_flop": len(groups) - with_flop,
                    "groups_complete_with_flop": len(clocked), "kinds": kinds,
                    "spare_area_um2": round(area, 3), "logic_cells": len(logic), "registers": len(registers)})
    if args.taken:
        figures.update({"spares_taken": sorted(args.taken), "groups_taken": len(taken_groups)})
    if spreads:
        widest = max(spreads, key=spreads.get)
        figures.update({"greatest_spread_um": round(spreads[widest], 3), "greatest_spread_group": f"g{widest}"})

    # Distances to the complete groups
    if complete and logic:
        points = np.array([xy for _, xy in logic])
        distance = nearest(points, np.array(list(complete.values())))
        worst = int(np.argmax(distance))
        greatest = float(distance[worst])
        percentile = float(np.percentile(distance, 99))
        name, (x, y) = logic[worst]
        beyond = points[distance > args.max_distance]
        figures.update({"greatest_distance_um": round(greatest, 3), "greatest_cell": name,
                        "greatest_cell_xy": [round(x, 3), round(y, 3)], "p99_distance_um": round(percentile, 3),
                        "cells_beyond_limit": len(beyond)})

    # Distances from the registers to the complete groups with a flip-flop
    if clocked and registers:
        flop_distance = nearest(np.array([xy for _, xy in registers]), np.array(list(clocked.values())))
        flop_worst = int(np.argmax(flop_distance))
        flop_greatest = float(flop_distance[flop_worst])
        flop_percentile = float(np.percentile(flop_distance, 99))
        register, (register_x, register_y) = registers[flop_worst]
        figures.update({"flop_greatest_distance_um": round(flop_greatest, 3), "flop_greatest_register": register,
                        "flop_greatest_register_xy": [round(register_x, 3), round(register_y, 3)],
                        "flop_p99_distance_um": round(flop_percentile, 3)})
        if args.max_flop_distance is not None:
            figures["registers_beyond_flop_limit"] = int((flop_distance > args.max_flop_distance).sum())

    # Table
    print(f"spare_check: {args.def_file}")
    print(f"  {'kind':<8}{'master':<24}{'cells':>6}")
    for kind, count in kinds.items():
        print(f"  {kind:<8}{KINDS[kind]:<24}{count:>6}")
    print(f"  {'groups found, complete':<32}{len(groups)}, {len(complete)}")
    if args.taken:
        print(f"  {'spares taken by a fix':<32}{len(args.taken)} in {len(taken_groups)} groups, "
              f"{' '.join(sorted(args.taken))}")
    print(f"  {'with, without a flip-flop':<32}{with_flop}, {len(groups) - with_flop}")
    if spreads:
        print(f"  {'greatest spread':<32}{spreads[widest]:.2f} um, g{widest}, limit {args.radius:g} um")
    print(f"  {'spare area':<32}{area:.2f} um2")
    print(f"  {'logic cells measured':<32}{len(logic)}")
    if complete and logic:
        print(f"  {'greatest distance':<32}{greatest:.2f} um, {name} at ({x:.2f}, {y:.2f})")
        print(f"  {'99th percentile':<32}{percentile:.2f} um")
    print(f"  {'registers measured':<32}{len(registers)}")
    if clocked and registers:
        print(f"  {'greatest to a flip-flop':<32}{flop_greatest:.2f} um, {register} at "
              f"({register_x:.2f}, {register_y:.2f})")
        print(f"  {'99th percentile':<32}{flop_percentile:.2f} um")

    report(len(groups) >= max(args.min_groups, 1), "groups",
           f"{len(groups)} found, {len(complete)} complete, at least {max(args.min_groups, 1)} wanted")
    for number in groups:
        faults = figures["groups"][f"g{number}"]["faults"]
        if faults:
            report(False, f"group g{number}", "; ".join(faults))
    if not complete or not logic:
        report(False, "distance", f"{len(complete)} complete groups, {len(logic)} logic cells, nothing measured")
        flop_report(args, f"{len(clocked)} complete groups with a flip-flop, {len(registers)} registers", figures)
        return groups

    # The region is that of the cells beyond the limit round the farthest
    # one, since a box round all of them would span every hole at once.
    region = ""
    if len(beyond):
        local = beyond[np.hypot(*(beyond - points[worst]).T) <= args.max_distance]
        corners = [*local.min(axis=0), *local.max(axis=0)]
        figures["beyond_region_um"] = [round(v, 3) for v in corners]
        region = (f"; {len(beyond)} cells beyond it, {len(local)} of them in "
                  f"{' '.join(f'{v:.1f}' for v in corners)} um")
    report(greatest <= args.max_distance, "distance",
           f"greatest {greatest:.2f} um at {name} ({x:.2f}, {y:.2f}), limit {args.max_distance:g} um{region}")
    if clocked and registers:
        flop_report(args, f"greatest {flop_greatest:.2f} um at {register} ({register_x:.2f}, {register_y:.2f}), "
                          f"99th percentile {flop_percentile:.2f} um", figures, flop_greatest)
    else:
        flop_report(args, f"{len(clocked)} complete groups with a flip-flop, {len(registers)} registers", figures)
    return groups


def flop_report(args, text, figures, greatest=None):
    """Pass or fail on the registers' distance when a limit is given, a note otherwise."""
    limit = args.max_flop_distance
    if greatest is None:
        text += ", nothing measured"
    if limit is None:
        print(f"INFO  {'flop distance':<22} {text}, no limit given")
        return
    beyond = figures.get("registers_beyond_flop_limit")
    report(greatest is not None and greatest <= limit, "flop distance",
           f"{text}, limit {limit:g} um" + (f"; {beyond} registers beyond it" if beyond else ""))


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_table(path, groups, design, taken):
    """One row a spare cell; with spares taken by a fix, a column marks them."""
    with open(path, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["name", "cell", "x_um", "y_um", "orientation"] + (["taken"] if taken else []))
        for cells in groups.values():
            for name in sorted(cells.values()):
                component = design["components"][name]
                x, y = component["xy"] or (None, None)
                table.writerow([name, component["master"], "" if x is None else f"{x:.3f}",
                                "" if y is None else f"{y:.3f}", component["orient"] or ""]
                               + (["yes" if name in taken else "no"] if taken else []))


def drop_groups(args, design, macros):
    """Writes the DEF without the groups whose centre lies in the box."""
    x0, y0, x1, y1 = args.drop_groups_in
    dropped = []
    for number, cells in find_groups(design).items():
        places = [centre(design["components"][n], macros) for n in cells.values() if design["components"][n]["xy"]]
        x, y = np.mean(places, axis=0)
        if x0 <= x <= x1 and y0 <= y <= y1:
            dropped.append(number)
            print(f"spare_check: dropping g{number} at ({x:.2f}, {y:.2f})")
    if not dropped:
        print(f"spare_check: no group in {' '.join(f'{v:g}' for v in args.drop_groups_in)}")
        return 1

    text = Path(args.def_file).read_text()
    names = rf"\\?spare_g(?:{'|'.join(dropped)})_"
    removed = {}
    for section, entry in (("COMPONENTS", r"\S+"), ("NETS", r"(?:hi|lo)")):
        start, end = text.index(f"\n{section} "), text.index(f"\nEND {section}") + 1
        body, removed[section] = re.subn(rf"^\s*- {names}{entry} .*?;[ \t]*\n", "", text[start:end],
                                         flags=re.M | re.S)
        if section == "NETS":
            body = re.sub(rf"\( {names}\S+ \S+ \) ?", "", body)
        body = re.sub(rf"^{section} (\d+) ;", lambda m: f"{section} {int(m.group(1)) - removed[section]} ;",
                      body, flags=re.M)
        text = text[:start] + body + text[end:]
    Path(args.write_def).write_text(text)
    cells, nets = removed["COMPONENTS"], removed["NETS"]
    print(f"spare_check: {cells} cells and {nets} nets taken out, {args.write_def} written")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-distance", type=float, required=True, help="um")
    parser.add_argument("--max-flop-distance", type=float, help="um from a register to a group with a flip-flop")
    parser.add_argument("--min-groups", type=int, default=1)
    parser.add_argument("--radius", type=float, default=8.0, help="um from a group's centre to its cells")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--table")
    parser.add_argument("--json")
    parser.add_argument("--drop-groups-in", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--write-def")
    parser.add_argument("--taken", dest="taken_file", help="CSV of the spares that a fix took, by name")
    args = parser.parse_args()
    if bool(args.drop_groups_in) != bool(args.write_def):
        parser.error("--drop-groups-in and --write-def go together")

    lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += sorted((PLATFORM / "lef").glob("fake*.lef")) + [Path(p) for p in args.lef]
    figures = {"def": args.def_file, "max_distance_um": args.max_distance,
               "max_flop_distance_um": args.max_flop_distance, "min_groups": args.min_groups,
               "radius_um": args.radius}
    try:
        args.taken = set()
        if args.taken_file:
            with open(args.taken_file, newline="") as handle:
                args.taken = {row["name"] for row in csv.DictReader(handle)}
            if not args.taken:
                raise ValueError(f"no spare listed in {args.taken_file}")
        macros = lef_macros(lefs)
        inputs = lef_inputs(lefs, set(KINDS.values()))
        for master in KINDS.values():
            if master not in macros or not macros[master]["outputs"]:
                raise KeyError(f"{master} in no LEF")
            if not inputs[master] and master not in TIE_MASTERS:
                raise KeyError(f"{master} has no input pins in the LEF")
        design = read_level(args.def_file)
        if args.write_def:
            return drop_groups(args, design, macros)
        groups = check(design, macros, inputs, args, figures)
        if args.table:
            write_table(args.table, groups, design, args.taken)
    except (OSError, AttributeError, KeyError, TypeError, ValueError) as error:
        report(False, "read", f"{type(error).__name__}: {error}")

    figures["failures"] = failures
    figures["result"] = "FAIL" if failures else "PASS"
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    print(f"spares: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
