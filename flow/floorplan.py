# ============================================================================
# floorplan.py : die, macro and pin plan of both levels
# ============================================================================
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# ----------------------------------------------------------------------------
# Grid and margins (um)
# ----------------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 2.16           # die edge to rows, both levels
UTILISATION = 0.52           # partition: (cells + macros) / core

PLAIN_CHANNEL = 10.0         # partition to field, at most 12
MIDDLE_BAND = 30.0           # stream band between the two partitions of a side
FIELD_BAND = 50.0            # rotation and crossbar band between the field rows
ALIGN_CHANNEL = 20.0         # row-alignment logic between a group's macros, at least
STATE_MARGIN = 4.0           # around the state macro
MACRO_HALO = 2.16            # logic kept off each macro edge
BACK_TO_BACK = 0.072         # M4 spacing of wide shapes, between abutting macros
TEST_REGION_HEIGHT = 12.0    # TAP and tck tree at the south end of a row-S channel
TEST_GROUP = 5               # row-S group whose channel holds the TAP and test pins
CLOCK_GROUP = 2              # row-N group whose channel carries the clk root
MEMORY_TEST_SIZE = (20.0, 16.0)   # MBIST controller's fence in the field band
MEMORY_TEST_OFFSET = 10.0    # west of the clock trunk

# The memories' pins lie on M4 at 12 nm above a multiple of 48 nm, as the M4
# tracks do, and the router reaches a pin only on a track. A memory's origin
# is therefore on a grid of both the rows and the M4 and M5 track pitches.
MACRO_Y_GRID = 2.160         # rows of 0.27 and M4 tracks of 0.048
MACRO_X_GRID = 0.432         # sites of 0.054 and M5 tracks of 0.048

# At the top, mirrored macros and the partition's own pins move the pins off
# that grid, so each origin there is chosen from the pins of its LEF in its
# orientation (on_tracks).
TRACK_PITCH = 0.048          # M4 and M5
TRACK_OFFSET = 0.012
FLIPS_X = ("MY", "R180")
FLIPS_Y = ("MX", "R180")

# ----------------------------------------------------------------------------
# Macro roles
# ----------------------------------------------------------------------------
DELAY_MACRO = "fakeram7_256x256"
STATE_MACRO = "fakeram7_64x256"
TABLE_MACRO = "fakeram_256x64"
ACCUM_MACRO = "fakeregfile_128x64"
PARTITION = "wfs_part"
PARTITION_INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Partition pins on the east edge; all others go south
WINDOW_PORTS = ("win_req_", "win_rsp_")


def lef_size(master):
    text = (PLATFORM / "lef" / f"{master}.lef").read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def cell_areas():
    areas = {}
    for lef in (PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"):
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
                name = None
    return areas


def snap(value, step):
    return round(round(value / step) * step, 4)


def on_rows(value, origin, step):
    """The nearest grid point at or below value, counted from the core origin."""
    return round(origin + math.floor((value - origin) / step + 1e-9) * step, 4)


def on_rows_above(value, origin, step):
    """The nearest grid point at or above value, counted from the core origin."""
    return round(origin + math.ceil((value - origin) / step - 1e-9) * step, 4)


def pin_offset(lef, layer, axis):
    """Centre of the signal pins on one layer along one axis, measured from
    the macro's low edge and reduced to the track pitch, or None."""
    text = Path(lef).read_text()
    offsets = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        body = match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for shape in re.finditer(r"LAYER\s+(\w+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            if shape.group(1) != layer:
                continue
            x_low, y_low, x_high, y_high = map(float, shape.groups()[1:])
            centre = (x_low + x_high) / 2 if axis == "x" else (y_low + y_high) / 2
            offsets.add(round(centre * 1000) % round(TRACK_PITCH * 1000))
    if len(offsets) > 1:
        raise ValueError(f"{lef}: {layer} pins lie on {len(offsets)} different track offsets")
    return offsets.pop() / 1000 if offsets else None


def on_tracks(value, origin, step, pin, size, flipped, upward=False):
    """The grid point nearest value (at or below it, or at or above it) that
    puts a pin at offset pin from the macro's low edge on a track, once the
    macro is flipped or not along this axis."""
    start = on_rows_above(value, origin, step) if upward else on_rows(value, origin, step)
    if pin is None:
        return start
    position = size - pin if flipped else pin
    for count in range(round(TRACK_PITCH * 1000)):
        candidate = start + (count if upward else -count) * step
        if (round((candidate + position) * 1000) - round(TRACK_OFFSET * 1000)) % round(TRACK_PITCH * 1000) == 0:
            return round(candidate, 4)
    raise ValueError(f"no origin near {value} puts the pins on the tracks")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Ports as (direction, name, width) and instances as (master, name)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;",
                             text, flags=re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
        ports.append((match.group(1), match.group(5), width))
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, flags=re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return ports, instances


def port_bits(ports, prefixes=None, exclude=()):
    names = []
    for direction, name, width in ports:
        if prefixes is not None and not name.startswith(prefixes):
            continue
        if name in exclude or name.startswith(tuple(e for e in exclude if e.endswith("_"))):
            continue
        names.extend([name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)])
    return names


def instance_ports(path, instance, pin):
    """Top ports bits on one pin of one instance, in the netlist's order."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\(", text, flags=re.M)
    if not start:
        raise ValueError(f"{path}: no instance {instance}")
    body = text[start.end():text.index(");", start.end())]
    match = re.search(rf"\.{pin}\s*\(\s*\{{?([^}}()]*)\}}?\s*\)", body)
    if not match:
        raise ValueError(f"{path}: {instance} has no pin {pin}")
    return [bit.strip() for bit in match.group(1).split(",") if bit.strip()]


def macros_of(instances, master):
    return sorted((name for cell, name in instances if cell == master), key=natural_key)


def pick(names, words):
    for name in names:
        if any(word in name.lower() for word in words):
            return name
    return None


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
def field_column():
    """The field column from the core's south edge: row S at the bottom, the
    field band, row N, and the state macro on top. Returns the macros' lower
    edges and the core height that the column fills, all from the core origin."""
    _, delay_height = lef_size(DELAY_MACRO)
    _, state_height = lef_size(STATE_MACRO)
    delay_pin = pin_offset(PLATFORM / "lef" / f"{DELAY_MACRO}.lef", "M4", "y")
    state_pin = pin_offset(PLATFORM / "lef" / f"{STATE_MACRO}.lef", "M4", "y")
    y0 = CORE_MARGIN
    south_y = on_tracks(y0, y0, ROW_HEIGHT, delay_pin, delay_height, True, upward=True)
    north_y = on_tracks(south_y + delay_height + FIELD_BAND, y0, ROW_HEIGHT, delay_pin, delay_height, False,
                        upward=True)
    # The state macro snaps down towards row N, which its pins (west edge)
    # never face, as long as a halo's width stays between them.
    state_y = on_tracks(north_y + delay_height + STATE_MARGIN, y0, ROW_HEIGHT, state_pin, state_height, False)
    if state_y - north_y - delay_height < MACRO_HALO:
        state_y = on_tracks(north_y + delay_height + STATE_MARGIN, y0, ROW_HEIGHT, state_pin, state_height, False,
                            upward=True)
    core_height = on_rows_above(state_y + state_height + STATE_MARGIN - y0, 0, ROW_HEIGHT)
    return south_y, north_y, state_y, core_height


def partition_die(core_area):
    """Partition die (w, h): two partitions and the band between them fill
    the field column's height, and the width follows from the area."""
    _, _, _, column = field_column()
    height = (column - MIDDLE_BAND) / 2
    core_height = on_rows(height - 2 * CORE_MARGIN, 0, ROW_HEIGHT)
    core_width = on_rows_above(core_area / core_height, 0, SITE_WIDTH)
    return core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN


def plan_partition(netlist):
    ports, instances = read_netlist(netlist)
    areas = cell_areas()
    cell_area = sum(areas.get(master, 0.0) for master, _ in instances)
    tables = macros_of(instances, TABLE_MACRO)
    banks = macros_of(instances, ACCUM_MACRO)
    macro_area = sum(math.prod(lef_size(TABLE_MACRO)) for _ in tables)
    macro_area += sum(math.prod(lef_size(ACCUM_MACRO)) for _ in banks)
    core_area = (cell_area + macro_area) / UTILISATION
    die_width, die_height = partition_die(core_area)
    x0, y0 = CORE_MARGIN, CORE_MARGIN
    x1, y1 = die_width - CORE_MARGIN, die_height - CORE_MARGIN

    # Driver table at the north-west, coefficient table at the north-east
    # above the window pins, accumulator banks down the west edge below the
    # driver table, the lower one on the core's south edge. Every macro turns
    # its pin edge (x = 0 in the LEF) to the logic in the middle.
    places = []
    table_width, table_height = lef_size(TABLE_MACRO)
    bank_width, bank_height = lef_size(ACCUM_MACRO)
    driver = pick(tables, ("drv", "driver")) or (tables[0] if tables else None)
    coefficient = pick([t for t in tables if t != driver], ("coef",)) or next(
        (t for t in tables if t != driver), None)
    table_y = on_rows(y1 - table_height, 0, MACRO_Y_GRID)
    if driver:
        places.append((driver, TABLE_MACRO, x0, table_y, "MY"))
    if coefficient:
        places.append((coefficient, TABLE_MACRO, on_rows(x1 - table_width, 0, MACRO_X_GRID), table_y, "R0"))

    # The banks share what the table leaves of the west edge, with equal
    # gaps above each.
    spare = table_y - on_rows_above(y0, 0, MACRO_Y_GRID) - len(banks) * bank_height
    if banks and spare < len(banks) * MACRO_Y_GRID:
        raise ValueError(f"the accumulator banks need {len(banks) * MACRO_Y_GRID - spare:.2f} um more height")
    bank_top = table_y
    for index, bank in enumerate(banks):
        bank_y = on_rows(bank_top - spare / len(banks) - bank_height, 0, MACRO_Y_GRID)
        if index == len(banks) - 1:
            bank_y = on_rows_above(y0, 0, MACRO_Y_GRID)
        places.append((bank, ACCUM_MACRO, x0, bank_y, "MY"))
        bank_top = bank_y

    window_top = table_y - 2 * MACRO_HALO
    pins = [
        ("right", f"{y0:.3f}-{window_top:.3f}", port_bits(ports, WINDOW_PORTS)),
        ("bottom", f"{x0 + bank_width + 2 * MACRO_HALO:.3f}-{x1:.3f}", port_bits(ports, exclude=WINDOW_PORTS)),
    ]
    figures = {
        "cell_area": cell_area,
        "macro_area": macro_area,
        "core_area": (x1 - x0) * (y1 - y0),
        "utilisation": (cell_area + macro_area) / ((x1 - x0) * (y1 - y0)),
    }
    return (0, 0, die_width, die_height), (x0, y0, x1, y1), places, pins, figures


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def plan_top(netlist, partition_lef):
    ports, instances = read_netlist(netlist)
    part_width, part_height = map(float, re.search(
        r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(partition_lef).read_text()).groups())

    # The field column fills the core's height, and the die is 2:1.
    south_y, north_y, state_y, core_height = field_column()
    die_height = core_height + 2 * CORE_MARGIN
    die_width = snap(2 * die_height - 2 * CORE_MARGIN, SITE_WIDTH) + 2 * CORE_MARGIN
    x0, y0 = CORE_MARGIN, CORE_MARGIN
    x1, y1 = die_width - CORE_MARGIN, die_height - CORE_MARGIN

    # Partitions at the corners, each turned so that its window edge (east in
    # its own frame) faces the field and its other pins the middle band.
    # Each is pulled in from its corner until its pins sit on the tracks.
    part_x_pin = pin_offset(partition_lef, "M5", "x")
    part_y_pin = pin_offset(partition_lef, "M4", "y")

    def partition_place(orient, west, south):
        flip_x, flip_y = orient in FLIPS_X, orient in FLIPS_Y
        if west:
            x = on_tracks(x0, x0, SITE_WIDTH, part_x_pin, part_width, flip_x, upward=True)
        else:
            x = on_tracks(x1 - part_width, x0, SITE_WIDTH, part_x_pin, part_width, flip_x)
        if south:
            y = on_tracks(y0, y0, ROW_HEIGHT, part_y_pin, part_height, flip_y, upward=True)
        else:
            y = on_tracks(y1 - part_height, y0, ROW_HEIGHT, part_y_pin, part_height, flip_y)
        return x, y, orient

    places = []
    corners = {
        "u_part0": partition_place("R0", west=True, south=False),
        "u_part1": partition_place("MX", west=True, south=True),
        "u_part2": partition_place("MY", west=False, south=False),
        "u_part3": partition_place("R180", west=False, south=True),
    }
    partitions = {name for master, name in instances if master == PARTITION}
    for name in PARTITION_INSTANCES:
        if name in partitions:
            places.append((name, PARTITION, *corners[name]))
    west_edge = max(corners["u_part0"][0], corners["u_part1"][0]) + part_width
    east_edge = min(corners["u_part2"][0], corners["u_part3"][0])

    # Delay macros in two rows: groups 0 to 3 north, 4 to 7 south. The even
    # macro of a group is mirrored to face its odd macro across the alignment
    # channel, and groups stand back to back. The row starts one plain
    # channel from the west partitions, and the width that the 2:1 die
    # leaves over widens the alignment channels, which hold logic.
    delay = macros_of(instances, DELAY_MACRO)
    delay_width, delay_height = lef_size(DELAY_MACRO)
    row_x = on_rows_above(west_edge + PLAIN_CHANNEL, x0, SITE_WIDTH)
    spare = east_edge - PLAIN_CHANNEL - row_x - 8 * delay_width - 3 * BACK_TO_BACK
    align_channel = math.floor((spare / 4 - 2 * SITE_WIDTH) / SITE_WIDTH) * SITE_WIDTH
    if align_channel < ALIGN_CHANNEL:
        raise ValueError(f"alignment channels of {align_channel:.2f} um, under {ALIGN_CHANNEL}")
    columns = []
    x = row_x
    for _ in range(4):
        odd_x = on_rows_above(x + delay_width + align_channel, x0, SITE_WIDTH)
        columns.append((x, odd_x))
        x = on_rows_above(odd_x + delay_width + BACK_TO_BACK, x0, SITE_WIDTH)
    row_end = x - BACK_TO_BACK
    for index, name in enumerate(delay):
        group, parity = divmod(index, 2)
        y = north_y if group < 4 else south_y
        x = columns[group % 4][parity]
        # Even macros show their pins east (MY), odd ones west (R0); the south
        # row is also flipped about x so that its pins stay level with the north.
        orient = ("MY" if parity == 0 else "R0") if group < 4 else ("R180" if parity == 0 else "MX")
        places.append((name, DELAY_MACRO, x, y, orient))

    # The state macro tops the column, over the middle of row N.
    state_width, state_height = lef_size(STATE_MACRO)
    for name in macros_of(instances, STATE_MACRO):
        x = on_rows((x0 + x1 - state_width) / 2, x0, SITE_WIDTH)
        places.append((name, STATE_MACRO, x, state_y, "R0"))

    def channel(group):
        even_x, odd_x = columns[group % 4]
        return even_x + delay_width, odd_x

    # Test logic and pins at the south end of a row-S channel, the clk root
    # down a row-N channel to the middle of the field band.
    test_low, test_high = channel(TEST_GROUP)
    clock_low, clock_high = channel(CLOCK_GROUP)
    band_low = corners["u_part1"][1] + part_height
    band_high = corners["u_part0"][1]
    field_band = (row_x, south_y + delay_height, row_end, north_y)
    band_middle = (field_band[1] + field_band[3]) / 2
    centre_x = (x0 + x1) / 2

    # Placement fences. The placer keeps every other cell out of them, so
    # each is no larger than its logic needs. The TAP sits at the south end
    # of a row-S channel beside the test pins, the memory test controller in
    # the field band next to the clock trunk, and each group's logic
    # (alignment, edge-3 register, BIST engine) in its own channel. Left
    # free, the placer drew all eight groups to the middle of the field,
    # where the band's horizontal tracks overflowed.
    test_box = (test_low + MACRO_HALO, y0, test_high - MACRO_HALO, y0 + TEST_REGION_HEIGHT)
    regions = [
        ("test_logic", ("u_tap.",), test_box),
        ("memory_test", ("u_mbist.",), (centre_x - MEMORY_TEST_OFFSET - MEMORY_TEST_SIZE[0], band_middle - MEMORY_TEST_SIZE[1] / 2,
                                        centre_x - MEMORY_TEST_OFFSET, band_middle + MEMORY_TEST_SIZE[1] / 2)),
    ]
    for group in range(8):
        low, high = channel(group)
        bottom, top = (north_y, north_y + delay_height) if group < 4 else (south_y, south_y + delay_height)
        if group == TEST_GROUP:
            bottom = test_box[3]
        regions.append((f"group_{group}", (f"u_field.g_group[{group}].",),
                        (low + MACRO_HALO, bottom, high - MACRO_HALO, top)))

    # The root's channel buffer stands in the band at the channel's mouth,
    # outside the group's fence.
    clock_x = (clock_low + clock_high) / 2
    clock_root = [
        (clock_x, y1 - MACRO_HALO),
        (clock_x, north_y - MACRO_HALO),
        (centre_x, band_middle),
    ]

    # The partitions' scan pins stand at the foot of the plain channel on
    # their side, from where their wires run straight up to the partitions'
    # pin edges. Under the TAP's channel they were 400 um from the far
    # partitions, and those paths missed the clock in func mode by 80 ps.
    scan_sides = {"west": [], "east": []}
    for name in PARTITION_INSTANCES:
        if name in partitions:
            side = "west" if name in ("u_part0", "u_part1") else "east"
            scan_sides[side] += instance_ports(netlist, name, "scan_in") + instance_ports(netlist, name, "scan_out")
    partition_scan = scan_sides["west"] + scan_sides["east"]
    test_ports = ("tck", "tms", "tdi", "tdo", "trst_n", "scan_")
    pins = [
        ("top", f"{clock_low + 1:.3f}-{clock_high - 1:.3f}", port_bits(ports, ("clk", "rst_n"))),
        ("left", f"{band_low:.3f}-{band_high:.3f}", port_bits(ports, ("obj_",))),
        ("right", f"{band_low:.3f}-{band_high:.3f}", port_bits(ports, ("drv_",))),
        ("bottom", f"{test_low + 1:.3f}-{test_high - 1:.3f}",
         [bit for bit in port_bits(ports, test_ports) + port_bits(ports, ("test_mode",)) if bit not in partition_scan]),
        ("bottom", f"{west_edge + 1:.3f}-{row_x - 1:.3f}", scan_sides["west"]),
        ("bottom", f"{row_end + 1:.3f}-{east_edge - 1:.3f}", scan_sides["east"]),
    ]
    core_area = (x1 - x0) * (y1 - y0)
    figures = {
        "die_width": die_width,
        "die_height": die_height,
        "die_area": die_width * die_height,
        "core_area": core_area,
        "partition_width": part_width,
        "partition_height": part_height,
        "row_width": row_end - row_x,
        "align_channel": align_channel,
        "channel_west": row_x - west_edge,
        "channel_east": east_edge - row_end,
        "band_field": north_y - south_y - delay_height,
        "band_partitions": band_high - band_low,
        "state_to_core_top": y1 - state_y - state_height,
        "row_s_to_core_bottom": south_y - y0,
    }
    return (0, 0, die_width, die_height), (x0, y0, x1, y1), places, pins, figures, regions, clock_root


# ----------------------------------------------------------------------------
# Tcl
# ----------------------------------------------------------------------------
def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def write_plan(path, die, core, places, pins, figures, regions=(), clock_root=None):
    lines = ["# generated by flow/floorplan.py", ""]
    lines.append(f"set die_area  {{{' '.join(f'{v:.3f}' for v in die)}}}")
    lines.append(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
    lines.append("")
    lines.append("set macro_places {")
    for name, master, x, y, orient in places:
        lines.append(f"    {{{{{name}}} {master} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("")
    lines.append("set pin_sides {")
    for side, span, names in pins:
        lines.append(f"    {{{side} {span} {{{tcl_list(names)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set regions {")
    for name, prefixes, box in regions:
        lines.append(f"    {{{name} {{{tcl_list(prefixes)}}} {{{' '.join(f'{v:.3f}' for v in box)}}}}}")
    lines.append("}")
    lines.append("")
    if clock_root:
        lines.append(f"set clock_root {{{' '.join(f'{{{x:.3f} {y:.3f}}}' for x, y in clock_root)}}}")
        lines.append("")
    lines.append("set plan_figures {")
    for key, value in figures.items():
        lines.append(f"    {key:<20} {value:.3f}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


USAGE = "floorplan.py part NETLIST PLAN.tcl | floorplan.py top NETLIST PARTITION.lef PLAN.tcl"


def main(argv):
    if len(argv) == 4 and argv[1] == "part":
        write_plan(argv[3], *plan_partition(argv[2]))
    elif len(argv) == 5 and argv[1] == "top":
        die, core, places, pins, figures, regions, clock_root = plan_top(argv[2], argv[3])
        write_plan(argv[4], die, core, places, pins, figures, regions, clock_root)
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main(sys.argv)
