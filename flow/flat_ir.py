# ============================================================================
# flat_ir.py : inputs, maps and verdict of the flat IR drop
# ============================================================================
import argparse
import csv
import gzip
import hashlib
import json
import math
import re
import shutil
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

import bumps

DROP_LIMIT = 0.03        # of the slow corner's supply, on each rail
TILE_UM    = 5.0         # tiles of the map data
PIXEL_UM   = 1.0         # pixels of the map picture
HEADER     = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_table(path):
    """{instance: (cell, watts)} of a sign-off power table."""
    if not Path(path).is_file():
        raise CannotRun(f"no power table {path}")
    rows = {}
    with open(path, newline="") as file:
        lines = csv.reader(file, delimiter="\t")
        if next(lines, None) != HEADER:
            raise CannotRun(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, row in enumerate(lines, 2):
            if len(row) != len(HEADER):
                raise CannotRun(f"{path} line {number} has {len(row)} fields")
            try:
                watts = float(row[5])
            except ValueError:
                raise CannotRun(f"{path} line {number}: total_w {row[5]!r} is no number")
            if not math.isfinite(watts) or watts < 0:
                raise CannotRun(f"{path} line {number}: total_w {watts} is not a power")
            if row[0] in rows:
                raise CannotRun(f"{path} names {row[0]} twice")
            rows[row[0]] = (row[1], watts)
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    return rows


def macro_powers(limits_path):
    """The full-activity addition of each memory, in W, from a limits file."""
    with open(limits_path, "rb") as file:
        milliwatts = tomllib.load(file).get("power", {}).get("macro_mw")
    if not milliwatts:
        raise CannotRun(f"{limits_path} has no [power] macro_mw")
    return {cell: value / 1e3 for cell, value in milliwatts.items()}


def level_powers(table, additions, scale, skip=()):
    """Scaled watts of each instance, a memory with its full-activity addition,
    as sign-off counts it."""
    powers = {}
    for cell in additions:
        if not any(row[0] == cell for row in table.values()):
            raise CannotRun(f"no instance of {cell} in the power table, whose addition the limits give")
    for name, (cell, watts) in table.items():
        if cell in skip:
            continue
        powers[name] = (cell, scale * (watts + additions.get(cell, 0.0)))
    return powers


def nominal_volts(platform, corner):
    path = Path(platform) / "lib/NLDM" / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    with gzip.open(path, "rt") as file:
        match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", file.read())
    if not match:
        raise CannotRun(f"{path} states no nom_voltage")
    return float(match.group(1))


def bump_size(def_file):
    """Width of the straps on the bump layer, in um."""
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    widths = {int(width) for width in re.findall(rf"\b{bumps.BUMP_LAYER} (\d+) \+ SHAPE STRIPE", special)}
    if len(widths) != 1:
        raise CannotRun(f"the straps on {bumps.BUMP_LAYER} are not of one width: {sorted(widths)}")
    return widths.pop() / units


def prepare(args):
    out = Path(args.out) / "inputs"
    out.mkdir(parents=True, exist_ok=True)
    case = {}
    if args.case:
        with open(args.case, "rb") as file:
            case = tomllib.load(file)
        unknown = set(case) - {"bump_pitch_um", "reason"}
        if unknown:
            raise CannotRun(f"{args.case}: unknown settings {', '.join(sorted(unknown))}")

    # Power tables, kept beside the run
    for source, name in ((args.top_power, "top_instances.tsv"), (args.part_power, "part_instances.tsv"),
                         (args.top_limits, "top_limits.toml"), (args.part_limits, "part_limits.toml")):
        if not Path(source).is_file():
            raise CannotRun(f"no {source}")
        shutil.copyfile(source, out / name)
    top = level_powers(read_table(args.top_power), macro_powers(args.top_limits), args.scale, skip=("wfs_part",))
    part = level_powers(read_table(args.part_power), macro_powers(args.part_limits), args.scale)
    for powers, name in ((top, "top_powers.tsv"), (part, "part_powers.tsv")):
        with open(out / name, "w") as file:
            file.write("instance\tcell\tscaled_w\n")
            file.writelines(f"{instance}\t{cell}\t{watts!r}\n" for instance, (cell, watts) in powers.items())

    # Supply bumps, as the generator places them on the layout's straps. A test
    # case may set them further apart, through the generator's pitch.
    die, straps = bumps.read_straps(args.top_def)
    pitch = float(case.get("bump_pitch_um", bumps.BUMP_PITCH))
    bumps.BUMP_PITCH = pitch
    places = bumps.bump_grid(die, straps, edges=args.bump_grid == "edges")
    width = bump_size(args.top_def)
    supply = nominal_volts(args.platform, "TT")
    slow = nominal_volts(args.platform, "SS")
    for net, volts in zip(bumps.SUPPLIES, (supply, 0.0)):
        with open(out / f"{net}.vsrc", "w") as file:
            file.writelines(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts}\n" for name, x, y in places if name == net)

    settings = {
        "scale": args.scale, "supply_volts": supply, "slow_volts": slow, "limit_volts": DROP_LIMIT * slow,
        "bump_pitch_um": pitch, "bump_size_um": width, "die_um": die, "case": args.case or "",
        "bumps": {net: sum(name == net for name, _, _ in places) for net in bumps.SUPPLIES},
        "layouts": {path: hashlib.sha256(Path(path).read_bytes()).hexdigest() for path in (args.top_def, args.part_def)},
        "power_w": {"top": sum(watts for _, watts in top.values()), "part": sum(watts for _, watts in part.values())},
    }
    (out / "settings.json").write_text(json.dumps(settings, indent=2) + "\n")
    (out / "settings.tcl").write_text(f"set supply_volts {supply}\n")
    counts = ", ".join(f"{count} {net}" for net, count in settings["bumps"].items())
    print(f"flat IR: {len(top)} top and {len(part)} partition powers at {args.scale:g} times, bumps {counts} at {pitch:g} um")


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
def read_regions(path):
    """Boxes (x0, y0, x1, y1 in um) of the partitions, the field and its
    alignment channels, and the band between the field's two rows."""
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    box = lambda row: tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
    partitions = {row["instance"]: box(row) for row in rows if row["master"] == "wfs_part"}
    groups = {}
    for row in rows:
        match = re.search(r"g_group\[(\d+)\]\.u_group\.u_ram_(even|odd)", row["instance"])
        if match:
            groups.setdefault(int(match.group(1)), []).append(box(row))
    if len(partitions) != 4 or not groups or any(len(pair) != 2 for pair in groups.values()):
        raise CannotRun(f"{path} does not hold four partitions and the field's pairs of memories")
    channels = {}
    for group, pair in sorted(groups.items()):
        left, right = sorted(pair)
        channels[group] = (left[2], min(left[1], right[1]), right[0], max(left[3], right[3]))
    memories = [memory for pair in groups.values() for memory in pair]
    rows_y = sorted({(memory[1], memory[3]) for memory in memories})
    if len(rows_y) != 2:
        raise CannotRun(f"the field's memories stand in {len(rows_y)} rows, not 2")
    x0, x1 = min(memory[0] for memory in memories), max(memory[2] for memory in memories)
    field = [(x0, y0, x1, y1) for y0, y1 in rows_y]
    band = (x0, rows_y[0][1], x1, rows_y[1][0])
    return {"partitions": partitions, "channels": channels, "field": field, "band": band}


def inside(x, y, box):
    return (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])


def classify(x, y, regions):
    """Region name of each point, the first of: partition, channel, field,
    band, top logic."""
    names = np.full(x.shape, "top logic", dtype=object)
    taken = np.zeros(x.shape, dtype=bool)
    ordered = list(regions["partitions"].items())
    ordered += [(f"channel {group}", box) for group, box in regions["channels"].items()]
    ordered += [("field", box) for box in regions["field"]]
    ordered += [("band", regions["band"])]
    for name, box in ordered:
        hit = inside(x, y, box) & ~taken
        names[hit] = name
        taken |= hit
    return names


def region_title(name):
    if name.startswith("channel "):
        return f"alignment channel of group {name.split()[1]}"
    if name.startswith("u_part"):
        return f"partition {name}"
    return {"field": "memory field", "band": "field band"}.get(name, name)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Colour stops from no drop to the limit; above the limit is magenta.
RAMP = np.array([[48, 18, 59], [65, 130, 245], [30, 215, 175], [200, 230, 40], [250, 140, 30], [180, 10, 30]], float)


def colours(values, limit):
    position = np.clip(np.nan_to_num(values) / limit, 0, 1) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    part = (position - low)[..., None]
    image = RAMP[low] * (1 - part) + RAMP[low + 1] * part
    image[values > limit] = (255, 0, 255)
    image[np.isnan(values)] = (235, 235, 235)
    return image.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_picture(path, x, y, drop, die, regions, worst, limit, scale=2):
    """Worst drop of each square micron, north up, with the regions outlined,
    the worst place crossed and a colour bar from 0 to the limit below, ticked
    every 5 mV."""
    columns, rows = int(math.ceil(die[2] / PIXEL_UM)), int(math.ceil(die[3] / PIXEL_UM))
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (np.minimum((y / PIXEL_UM).astype(int), rows - 1),
                         np.minimum((x / PIXEL_UM).astype(int), columns - 1)), drop)
    grid[np.isinf(grid)] = np.nan
    image = colours(grid, limit)[::-1].repeat(scale, 0).repeat(scale, 1)

    def pixel(u, v):
        return int(round(u / PIXEL_UM * scale)), int(round((die[3] - v) / PIXEL_UM * scale))

    def outline(box, colour):
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, image.shape[1] - 1), min(bottom, image.shape[0] - 1)
        image[top:bottom + 1, [left, right]] = colour
        image[[top, bottom], left:right + 1] = colour

    for box in regions["partitions"].values():
        outline(box, (0, 0, 0))
    for box in regions["field"] + list(regions["channels"].values()) + [regions["band"]]:
        outline(box, (90, 90, 90))
    across, down = pixel(*worst)
    for offset in range(-8, 9):
        for u, v in ((across + offset, down), (across, down + offset)):
            if 0 <= u < image.shape[1] and 0 <= v < image.shape[0]:
                image[v, u] = (255, 255, 255)

    bar = colours(np.tile(np.linspace(0, limit, image.shape[1]), (16, 1)), limit)
    for millivolts in np.arange(0, limit * 1e3, 5.0):
        bar[:, min(int(millivolts / (limit * 1e3) * (image.shape[1] - 1)), image.shape[1] - 1)] = (0, 0, 0)
    gap = np.full((6, image.shape[1], 3), 255, np.uint8)
    write_png(path, np.concatenate([image, gap, bar]))


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def read_rail(path, net, supply):
    """Names, places and drops (V) of every instance's pin on the rail."""
    if not Path(path).is_file():
        raise CannotRun(f"no {path}")
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    names = [row["Instance"] for row in rows]
    x = np.array([float(row["X location"]) for row in rows])
    y = np.array([float(row["Y location"]) for row in rows])
    volts = np.array([float(row["Voltage"]) for row in rows])
    drop = supply - volts if net == "VDD" else volts
    return names, x, y, drop


def psm_report(log, net):
    """Total power and worst drop that the analysis printed for the net."""
    match = re.search(rf"^Net\s*:\s*{net}\s*$.*?^Total power\s*:\s*(\S+) W.*?^Worstcase IR drop\s*:\s*(\S+) V",
                      log, re.M | re.S)
    return (float(match.group(1)), float(match.group(2))) if match else None


def judge(args):
    out = Path(args.out)
    settings = json.loads((out / "inputs/settings.json").read_text())
    supply, limit = settings["supply_volts"], settings["limit_volts"]
    regions = read_regions(out / "regions.tsv")
    log = Path(args.log).read_text(errors="replace")
    flat = dict(line.split("\t") for line in (out / "flat.tsv").read_text().splitlines())
    instances, power = int(flat["instances"]), float(flat["power_w"])

    faults, rails = [], {}
    for net in args.nets:
        if not re.search(rf"^\[INFO PSM-0040\] All shapes on net {net} are connected\.$", log, re.M):
            faults.append(f"{net}: the analysis did not find every shape of the net connected")
        connectivity = out / f"{net}.connectivity.rpt"
        if connectivity.is_file() and connectivity.stat().st_size:
            faults.append(f"{net}: unconnected grid or cells, see {connectivity}")
        printed = psm_report(log, net)
        if not printed:
            faults.append(f"{net}: the analysis printed no result")
            continue
        # The analysis prints its total to three digits (3.21e-01 W).
        rounding = 0.5 * 10 ** (math.floor(math.log10(printed[0])) - 2) if printed[0] > 0 else 0.0
        if abs(printed[0] - power) > 1e-3 * power + rounding:
            faults.append(f"{net}: the analysis drew {printed[0] * 1e3:.2f} mW, and the tables {power * 1e3:.2f} mW")
        names, x, y, drop = read_rail(out / f"{net}.voltage.csv", net, supply)
        if len(names) != instances or len(set(names)) != instances:
            faults.append(f"{net}: {len(set(names))} instances have a voltage, of {instances}")
        if not np.all(np.isfinite(drop)) or drop.min() < -1e-6 or drop.max() > supply:
            faults.append(f"{net}: voltages outside 0 to {supply} V, so the solution is not to be trusted")
            continue
        rails[net] = (names, x, y, drop, printed[1])
    warnings = [line for line in log.splitlines() if re.match(r"\[(WARNING|ERROR) ", line) or line.startswith("Error")]
    if warnings:
        faults.append(f"{len(warnings)} warnings of the analysis, such as {warnings[0]}")

    lines = [
        "flat static IR drop of wfs_top with four copies of wfs_part",
        f"power {power * 1e3:.1f} mW: {settings['scale']:g} times the workload's, memories with their full-activity additions",
        f"currents at {supply:g} V, limit {limit * 1e3:.1f} mV ({DROP_LIMIT:.0%} of {settings['slow_volts']:g} V)",
        f"sources {', '.join(f'{count} {net}' for net, count in settings['bumps'].items())} bumps at "
        f"{settings['bump_pitch_um']:g} um, {settings['bump_size_um']:g} um square" + (f", case {settings['case']}" if settings["case"] else ""),
        "layouts " + ", ".join(f"{path} ({digest[:12]})" for path, digest in settings["layouts"].items()),
        "",
        f"{'rail':<5} {'worst mV':>9} {'% of SS':>8} {'solver mV':>10} {'x um':>8} {'y um':>8}  {'region':<32} instance",
    ]
    worst_by_region = {}
    for net, (names, x, y, drop, printed) in rails.items():
        region = classify(x, y, regions)
        index = int(np.argmax(drop))
        worst = drop[index]
        lines.append(f"{net:<5} {worst * 1e3:9.2f} {100 * worst / settings['slow_volts']:8.2f} {printed * 1e3:10.3g} "
                     f"{x[index]:8.2f} {y[index]:8.2f}  {region_title(region[index]):<32} {names[index].replace(chr(92), '')}")
        # The solver prints its worst drop to three digits only.
        if abs(printed - worst) > 0.006 * worst + 1e-5:
            faults.append(f"{net}: the solver's worst drop of {printed * 1e3:.3g} mV is not that of any cell, {worst * 1e3:.2f} mV")
        if worst > limit:
            faults.append(f"{net}: worst drop {worst * 1e3:.2f} mV at ({x[index]:.2f}, {y[index]:.2f}) um in "
                          f"{region_title(region[index])}, over the limit of {limit * 1e3:.1f} mV")
        for name in sorted(set(region)):
            where = region == name
            key = "channels" if name.startswith("channel ") else name
            at = np.flatnonzero(where)[np.argmax(drop[where])]
            if drop[at] > worst_by_region.get((net, key), (-1,))[0]:
                worst_by_region[(net, key)] = (drop[at], x[at], y[at], name)
        write_map(out / f"{net}.map.csv", x, y, drop, region)
        draw_picture(out / f"{net}.map.png", x, y, drop, settings["die_um"], regions, (x[index], y[index]), limit)

    if rails:
        lines += ["", "worst drop of each region",
                  (f"{'region':<10}" + "".join(f" {net + ' mV':>9} {'x um':>7} {'y um':>6} {'':<5}" for net in rails)).rstrip()]
        keys = sorted(regions["partitions"]) + ["field", "channels", "band", "top logic"]
        for key in keys:
            line = f"{key:<10}"
            for net in rails:
                if (net, key) in worst_by_region:
                    value, u, v, name = worst_by_region[(net, key)]
                    group = f"g{name.split()[1]}" if key == "channels" else ""
                    line += f" {value * 1e3:9.2f} {u:7.1f} {v:6.1f} {group:<5}"
                else:
                    line += f" {'none':>9} {'':>7} {'':>6} {'':<5}"
            lines.append(line.rstrip())
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    if not faults:
        lines.append(f"PASS worst static drop of each rail within {limit * 1e3:.1f} mV")
    text = "\n".join(lines) + "\n"
    (out / "flat_ir.rpt").write_text(text)
    print(text, end="")
    return 1 if faults else 0


def write_map(path, x, y, drop, region):
    """Worst and mean drop of each tile that holds a pin, in mV, and the region
    of its worst pin."""
    column, row = (x // TILE_UM).astype(int), (y // TILE_UM).astype(int)
    key = row * 100000 + column
    order = np.lexsort((-drop, key))
    key, drop_sorted = key[order], drop[order]
    first = np.flatnonzero(np.r_[True, key[1:] != key[:-1]])
    counts = np.diff(np.r_[first, len(key)])
    sums = np.add.reduceat(drop_sorted, first)
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["x0_um", "y0_um", "x1_um", "y1_um", "region", "pins", "worst_mv", "mean_mv"])
        for start, count, total in zip(first, counts, sums):
            tile_row, tile_column = divmod(int(key[start]), 100000)
            writer.writerow([f"{tile_column * TILE_UM:g}", f"{tile_row * TILE_UM:g}", f"{(tile_column + 1) * TILE_UM:g}",
                             f"{(tile_row + 1) * TILE_UM:g}", region[order[start]], count,
                             f"{drop_sorted[start] * 1e3:.3f}", f"{total / count * 1e3:.3f}"])


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(argv):
    parser = argparse.ArgumentParser(prog="flat_ir.py")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    for option in ("out", "top-def", "part-def", "top-power", "part-power", "top-limits", "part-limits", "platform"):
        first.add_argument(f"--{option}", required=True)
    first.add_argument("--scale", type=float, required=True)
    first.add_argument("--case")
    first.add_argument("--bump-grid", choices=("edges", "inset"), default="edges")
    last = steps.add_parser("judge")
    last.add_argument("--out", required=True)
    last.add_argument("--log", required=True)
    last.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args(argv[1:])
    try:
        return prepare(args) or 0 if args.step == "prepare" else judge(args)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        lines = [f"FAIL flat IR cannot run: {error}"]
        if args.step == "judge" and Path(args.log).is_file():
            lines += [f"FAIL {line}" for line in Path(args.log).read_text(errors="replace").splitlines()
                      if line.startswith("Error") or line.startswith("[ERROR")][:3]
        print("\n".join(lines))
        if Path(args.out).is_dir():
            (Path(args.out) / "flat_ir.rpt").write_text("\n".join(lines) + "\n")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
