#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare-cell groups planned over a routed level
# ============================================================================
"""Plans the spare groups of a routed level and writes them as a stage input.

    spare_plan.py DEF PLAN.tcl --lef LEF... [--pitch UM] [--reach UM] [--report FILE]

Groups stand on a grid over the rows that hold logic, each in the fill run
nearest the median of the logic in its grid square, and more are added
until every logic cell lies within the reach of one. Each group's cells go into the fill's sites nearest
its point. The spare flip-flop takes the clock leaf whose nearest register
lies closest, among the leaves routed on M1 to M4 alone.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_targets import lef_macros  # noqa: E402

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------
# Kinds in the order of placement, the widest first, so that the group keeps
# to few fill runs.
GROUP = [("sdf", "SDFHx1"), ("xor2", "XOR2x1"), ("buf", "BUFx6f"), ("ao22", "AO22x1"),
         ("ao32", "AO32x1"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("and2", "AND2x2"),
         ("or2", "OR2x2"), ("inv_a", "INVx2"), ("inv_b", "INVx2"), ("tiehi", "TIEHIx1"),
         ("tielo", "TIELOx1")]
VT = "_ASAP7_75t_R"
SITE = 54
ROW = 270
MIN_LOGIC = 40            # logic cells that make a grid square worth a group
GROUP_RADII = (4.0, 6.0, 8.0)  # um from the group's point to any of its cells, tried in turn
LEAF_SHARE = 2            # spare flip-flops on one leaf at most
FLOP_REACH = 15.0         # um from the group's point to the nearest leaf register


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if units != 1000:
        raise SystemExit(f"spare_plan: {path} has {units} units a micron, 1000 expected")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    components = {}
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, flags=re.S):
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            raise SystemExit(f"spare_plan: component {match.group(1)} is not placed")
        components[match.group(1)] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S).group(1)
    nets = {}
    low = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, flags=re.M | re.S):
        head, _, routing = match.group(2).partition("+ ROUTED")
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "+ ROUTED" + routing))
        nets[match.group(1)] = (pins, layers)
        low.extend(low_shapes(routing))
    # The grid's vias onto the M2 rails lie on the row edges, where the
    # cells that have M2 shapes of their own can't stand, so both rows at
    # each via are cut there.
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, flags=re.M | re.S)
    for x, y in re.findall(r"NEW M2 \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \w+", section.group(1) if section else ""):
        low.extend([(int(x), int(x), int(y) - 1), (int(x), int(x), int(y) + 1)])
    return components, nets, low


def low_shapes(routing):
    """Points of the wires and vias on M1 and M2, as (x0, x1, y) spans."""
    spans = []
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.split()
        if not words or words[0] not in ("M1", "M2", "M3"):
            continue
        points = []
        x = y = None
        for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if "RECT" in piece:
            points = points[:1]
        via = re.search(r"\) (VIA\w+|\S*via\S*)\s*$", piece.strip() + " ")
        if words[0] == "M3" and not (via and via.group(1).startswith("VIA23")):
            continue
        if words[0] in ("M1", "M2") or via:
            xs = [p[0] for p in points]
            for px, py in points:
                spans.append((min(xs), max(xs), py))
    return spans


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------
def snap(point, runs, width):
    """The middle of the nearest fill run of the width given."""
    best = None
    for x0, x1, y, _ in runs:
        if x1 - x0 < width:
            continue
        x = min(max(point[0] * 1000, x0 + width / 2), x1 - width / 2)
        cost = abs(x - point[0] * 1000) + abs(y + ROW / 2 - point[1] * 1000)
        if best is None or cost < best[0]:
            best = (cost, x / 1000, (y + ROW / 2) / 1000)
    if best is None:
        raise SystemExit(f"spare_plan: no fill run is {width / 1000} um long")
    return best[1], best[2]


def plan_points(logic, pitch, reach, runs, width):
    xs = logic[:, 0]
    ys = logic[:, 1]
    points = []
    for x0 in np.arange(xs.min(), xs.max() + 1, pitch):
        for y0 in np.arange(ys.min(), ys.max() + 1, pitch):
            inside = (xs >= x0) & (xs < x0 + pitch) & (ys >= y0) & (ys < y0 + pitch)
            if inside.sum() >= MIN_LOGIC:
                points.append(snap((float(np.median(xs[inside])), float(np.median(ys[inside]))), runs, width))
    # Cover what the grid left out: a point at the median of the uncovered
    # cells near the farthest one, or at that cell where the median's run
    # does not reach it.
    given_up = np.zeros(len(xs), dtype=bool)
    while True:
        distance = np.min(np.hypot(xs[:, None] - np.array([p[0] for p in points])[None, :],
                                   ys[:, None] - np.array([p[1] for p in points])[None, :]), axis=1)
        open_distance = np.where(given_up, 0, distance)
        worst = int(np.argmax(open_distance))
        if open_distance[worst] <= reach:
            return points, float(distance.max()), int((distance > reach).sum())
        near = (np.hypot(xs - xs[worst], ys - ys[worst]) < reach / 2) & (distance > reach)
        point = snap((float(np.median(xs[near])), float(np.median(ys[near]))), runs, width)
        if np.hypot(point[0] - xs[worst], point[1] - ys[worst]) > reach:
            point = snap((float(xs[worst]), float(ys[worst])), runs, width)
        if point in points or np.hypot(point[0] - xs[worst], point[1] - ys[worst]) > reach:
            # No run near enough: the cells around stay beyond the reach.
            given_up |= near
            given_up[worst] = True
            continue
        points.append(point)


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
def fill_runs(components, macros, low):
    """Free runs of each row under no signal wire on M1 or M2: [x0, x1, y, orient], in database units."""
    rows = {}
    for name, (master, x, y, orient) in components.items():
        if re.match(r"(FILLER|DECAP)", master):
            width = round(macros[master]["size"][0] * 1000)
            rows.setdefault((y, orient), []).append((x, x + width))
    runs = []
    for (y, orient), spans in rows.items():
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 == end:
                end = x1
            else:
                runs.append([start, end, y, orient])
                start, end = x0, x1
        runs.append([start, end, y, orient])
    # A released wire on M1 or M2 over a run would short the new cells' own
    # shapes or bar their pins, so the run is cut under it.
    by_row = {}
    for x0, x1, y in low:
        by_row.setdefault((y // ROW) * ROW, []).append((x0 - SITE, x1 + SITE))
    free = []
    for x0, x1, y, orient in runs:
        pieces = [(x0, x1)]
        for b0, b1 in by_row.get((y // ROW) * ROW, []):
            pieces = [part for a0, a1 in pieces for part in ((a0, min(a1, b0)), (max(a0, b1), a1)) if part[1] > part[0]]
        for a0, a1 in pieces:
            a0 = x0 + -(-(a0 - x0) // SITE) * SITE
            a1 = x0 + (a1 - x0) // SITE * SITE
            if a1 > a0:
                free.append([a0, a1, y, orient])
    return free


def place_group(point, runs, widths, radius):
    """Sites of each cell nearest the point, taken out of the runs."""
    px, py = point[0] * 1000, point[1] * 1000
    placed = []
    for kind, width in widths:
        best = None
        for index, (x0, x1, y, orient) in enumerate(runs):
            if x1 - x0 < width or abs(y + ROW / 2 - py) > radius * 1000:
                continue
            x = min(max(x0, int(round((px - width / 2 - x0) / SITE)) * SITE + x0), x1 - width)
            cost = abs(x + width / 2 - px) + abs(y + ROW / 2 - py)
            if best is None or cost < best[0]:
                best = (cost, index, x)
        if best is None or best[0] > radius * 1000:
            return None
        _, index, x = best
        x0, x1, y, orient = runs[index]
        runs[index:index + 1] = [r for r in ([x0, x, y, orient], [x + width, x1, y, orient]) if r[1] > r[0]]
        placed.append((kind, x, y, orient))
    return placed


# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
def clock_leaves(components, nets, layers_allowed):
    """Leaves of the functional clock routed on the layers given, with their registers' places."""
    leaves = {}
    for name, (pins, layers) in nets.items():
        sinks = [inst for inst, pin in pins if pin == "CLK" and components.get(inst, ("",))[0].startswith("SDF")]
        if not sinks or any(inst.startswith("u_tap") for inst, _ in pins) or not layers <= layers_allowed:
            continue
        leaves[name] = [(components[inst][1], components[inst][2]) for inst in sinks]
    return leaves


def nearest_leaf(point, leaves, used):
    best = None
    for name, places in leaves.items():
        if used.get(name, 0) >= LEAF_SHARE:
            continue
        distance = min(abs(x - point[0]) + abs(y - point[1]) for x, y in places)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("plan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--reach", type=float, default=26.0)
    parser.add_argument("--leaf-layers", nargs="+", default=["M1", "M2", "M3", "M4"])
    parser.add_argument("--report")
    args = parser.parse_args()

    macros = lef_macros(args.lef)
    components, nets, low = read_layout(args.layout)
    if any(name.startswith("spare_") for name in components):
        raise SystemExit(f"spare_plan: {args.layout} already holds spare cells")
    for kind, master in GROUP:
        if master + VT not in macros:
            raise SystemExit(f"spare_plan: no LEF for {master + VT}")

    logic = []
    units = []
    for name, (master, x, y, orient) in components.items():
        if macros.get(master, {}).get("class") == "CORE" and not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            width, height = macros[master]["size"]
            logic.append((x / 1000 + width / 2, y / 1000 + height / 2))
            if "." in name:
                units.append((name.split(".")[0].lstrip("\\"), x / 1000, y / 1000))
    logic = np.array(logic)
    runs = fill_runs(components, macros, low)
    widths = [(kind, round(macros[master + VT]["size"][0] * 1000)) for kind, master in GROUP]
    group_width = sum(width for _, width in widths)
    points, spread, beyond = plan_points(logic, args.pitch, args.reach, runs, group_width // 2)
    leaves = clock_leaves(components, nets, set(args.leaf_layers))
    if not leaves:
        raise SystemExit(f"spare_plan: no clock leaf is routed on {' '.join(args.leaf_layers)} alone")

    lines = []
    report = [f"{len(logic)} logic cells, {len(points)} groups, each cell within {spread:.1f} um of a group's point, "
              f"{beyond} beyond {args.reach} um",
              f"{len(leaves)} clock leaves routed on {' '.join(args.leaf_layers)} alone", ""]
    used = {}
    flops = 0
    for index, point in enumerate(sorted(points, key=lambda p: (round(p[1] / args.pitch), p[0]))):
        # Where no register lies near, the group goes without its flip-flop
        # rather than take a long clock stub.
        distance, leaf = nearest_leaf((point[0] * 1000, point[1] * 1000), leaves, used)
        kinds = widths if distance <= FLOP_REACH * 1000 else [item for item in widths if item[0] != "sdf"]
        # Where the runs near the point are short, the group moves to the
        # nearest run that holds half of it, then the widest cell.
        placed = None
        for width in (None, group_width // 2, max(width for _, width in kinds)):
            where = point if width is None else snap(point, runs, width)
            for radius in GROUP_RADII:
                trial = [list(run) for run in runs]
                placed = place_group(where, trial, kinds, radius)
                if placed is not None:
                    runs = trial
                    break
            if placed is not None:
                break
        else:
            raise SystemExit(f"spare_plan: no fill sites for the group at ({point[0]:.1f}, {point[1]:.1f})")
        if len(kinds) == len(widths):
            used[leaf] = used.get(leaf, 0) + 1
            flops += 1
            clock = f"flip-flop on {leaf}, {distance / 1000:.1f} um from its nearest register"
        else:
            leaf = ""
            clock = f"no flip-flop, the nearest free leaf register {distance / 1000:.1f} um away"
        cells = " ".join(f"{{{kind} {dict(GROUP)[kind]}{VT} {x} {y} {orient}}}" for kind, x, y, orient in placed)
        lines.append(f"spare_group {index:03d} {{{leaf}}} {cells}")
        near = {}
        for unit, x, y in units:
            if abs(x - point[0]) + abs(y - point[1]) < args.reach / 2:
                near[unit] = near.get(unit, 0) + 1
        beside = ", ".join(unit for unit, _ in sorted(near.items(), key=lambda item: -item[1])[:2]) or "-"
        report.append(f"group {index:03d} at ({point[0]:7.2f}, {point[1]:7.2f}) um beside {beside:<28} {clock}")
    report.insert(2, f"{flops} groups with a flip-flop, {len(points) - flops} without")

    Path(args.plan).write_text("# Generated by flow/spare_plan.py from " + args.layout + "\n" + "\n".join(lines) + "\n")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)


if __name__ == "__main__":
    main()
