# ============================================================================
# field_crossings.py : nets crossing the middle of the top's field
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram7_64x256.lef",
]
MIDDLE_UM = 277.8

FIELD_MACRO = re.compile(r"^u_field\.g_group\\?\[(\d+)\\?\]\.u_group\.u_ram_(even|odd)\.u_macro$")
READ_PIN    = re.compile(r"^rd_out\[\d+\]$")
REPEATER    = re.compile(r"^(BUF|INV|HB\d|CKINV)")
MERGE       = re.compile(r"^merge_|^u_writer\.g_half|merge_select")
UNNAMED     = re.compile(r"^_\d+_$|^(rebuffer|hold|load_slew|remap|max_length|split|wire|input|output)\d+$")
CLASSES     = ["macro read outputs", "merge select and head", "unnamed logic", "rest"]


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def pin_centre(pin, width, height):
    xs = [value for box in pin["boxes"] for value in box[0::2]]
    ys = [value for box in pin["boxes"] for value in box[1::2]]
    if not xs:
        return (pin["direction"], width / 2, height / 2)
    return (pin["direction"], (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def read_lef(path, masters):
    """Adds {master: (width, height, {pin: (direction, x, y)})} in microns."""
    if not Path(path).is_file():
        raise CannotRun(f"no LEF {path}")
    master = pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master, width, height, pins, pin = words[1], 0.0, 0.0, {}, None
        elif master is None:
            continue
        elif words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = {"direction": "INPUT", "use": "SIGNAL", "boxes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            pin["boxes"].append([float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)])
        elif words[0] == "END" and len(words) > 1 and words[1] in pins and pins[words[1]] is pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            # pin centre from the box around all its shapes
            masters[master] = (width, height, {
                name: pin_centre(shape, width, height)
                for name, shape in pins.items() if shape["use"] not in ("POWER", "GROUND")})
            master = pin = None


def oriented(x, y, width, height, orient):
    """Pin offset of a placed instance, from its lower left corner."""
    return {
        "N":  (x, y),
        "S":  (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W":  (height - y, x),
        "E":  (y, width - x),
        "FW": (height - y, width - x),
        "FE": (y, x),
    }[orient]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def section(lines, name):
    """Statements of one DEF section, each joined into a single string."""
    statements, current, inside = [], [], False
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(name + " ") and stripped.endswith(";"):
                inside = True
            continue
        if stripped.startswith("END " + name):
            return statements + [" ".join(current)] if current else statements
        if stripped.startswith("- ") and current:
            statements.append(" ".join(current))
            current = []
        current.append(stripped)
    if inside:
        raise CannotRun(f"{name} section is not closed")
    return None


def read_def(path):
    if not Path(path).is_file():
        raise CannotRun(f"no DEF {path}")
    lines = open(path).read().splitlines()

    units = 1000
    for line in lines[:200]:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break

    components = {}
    for statement in section(lines, "COMPONENTS") or []:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)

    ports = {}
    for statement in section(lines, "PINS") or []:
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            ports[name] = (direction.group(1) if direction else "INPUT",
                           int(place.group(1)) / units, int(place.group(2)) / units)

    # connections come before the first option of each net
    nets = {}
    for statement in section(lines, "NETS") or []:
        head = statement.split(" + ")[0].rstrip(" ;")
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, ports, nets


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def pin_place(instance, pin, components, ports, masters):
    if instance == "PIN":
        return ports[pin][1:] if pin in ports else None
    if instance not in components:
        return None
    master, x, y, orient = components[instance]
    if master not in masters:
        return None
    width, height, pins = masters[master]
    if pin not in pins:
        return (x + width / 2, y + height / 2)
    dx, dy = oriented(pins[pin][1], pins[pin][2], width, height, orient)
    return (x + dx, y + dy)


def driver(connections, components, ports, masters):
    for instance, pin in connections:
        if instance == "PIN":
            if pin in ports and ports[pin][0] == "INPUT":
                return instance, pin
            continue
        master = components.get(instance, (None,))[0]
        pins = masters.get(master, (0, 0, {}))[2]
        if pin in pins and pins[pin][0] == "OUTPUT":
            return instance, pin
    return None


def source(net, nets, net_of, components, ports, masters):
    """Driver of a net, seen back through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        found = driver(nets[net], components, ports, masters)
        if found is None:
            return None
        instance, pin = found
        master = components.get(instance, (None,))[0]
        if instance == "PIN" or not master or not REPEATER.match(master):
            return found
        inputs = [name for name, info in masters[master][2].items() if info[0] == "INPUT"]
        if len(inputs) != 1 or (instance, inputs[0]) not in net_of:
            return found
        net = net_of[(instance, inputs[0])]
    return found


def classify(found):
    """Class of a net's source, and the module or gate kind it sits in."""
    if found is None:
        return "rest", "undriven"
    instance, pin = found
    if instance == "PIN":
        return "rest", "ports"
    top = instance.replace("\\", "").split(".")[0] if "." in instance else re.sub(r"\d+", "N", instance)
    if FIELD_MACRO.match(instance) and READ_PIN.match(pin):
        return "macro read outputs", top
    if MERGE.search(instance):
        return "merge select and head", top
    if UNNAMED.match(instance.split(".")[-1]):
        return "unnamed logic", top
    return "rest", top


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Nets crossing the middle of the field.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--x", type=float, default=MIDDLE_UM, help="cut line in um")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF")
    parser.add_argument("--list", help="file for the crossing macro read nets")
    args = parser.parse_args()

    # libraries
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef"
    lefs = [platform / name for name in PLATFORM_LEFS]

    # The partition's view is taken from the wfs_part folder beside the top's own.
    partition = Path(args.def_file).resolve().parent.parent / "wfs_part" / "wfs_part.lef"
    if partition.is_file():
        lefs.append(partition)
    masters = {}
    for lef in lefs + args.lef:
        read_lef(str(lef), masters)

    # design
    components, ports, nets = read_def(args.def_file)
    if not components:
        raise CannotRun(f"no components in {args.def_file}")
    if not nets:
        raise CannotRun(f"no nets in {args.def_file}")
    field = [name for name in components if FIELD_MACRO.match(name)]
    if not field:
        raise CannotRun(f"no macro of the field in {args.def_file}")
    unknown = sorted({components[name][0] for name in components} - set(masters))
    if unknown:
        raise CannotRun(f"masters without a LEF: {' '.join(unknown[:5])}")

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    # crossings
    classes, modules, reads, total = Counter(), Counter(), [], 0
    for net, connections in nets.items():
        sides = set()
        for instance, pin in connections:
            place = pin_place(instance, pin, components, ports, masters)
            if place is not None:
                sides.add(place[0] >= args.x)
        if len(sides) < 2:
            continue
        total += 1
        found = source(net, nets, net_of, components, ports, masters)
        group, module = classify(found)
        classes[group] += 1
        modules[(group, module)] += 1
        if group == "macro read outputs":
            reads.append(f"{net} {found[0]} {found[1]}")

    # report
    print(args.def_file)
    print(f"{len(components)} components, {len(nets)} nets, {len(field)} field macros")
    print(f"pins at their LEF shape centres, ports at their placed points, cut at x = {args.x} um")
    print()
    print(f"{'class':<26}{'nets':>8}")
    for group in CLASSES:
        print(f"{group:<26}{classes[group]:>8}")
    print(f"{'total':<26}{total:>8}")
    print()
    print(f"{'class':<26}{'source':<28}{'nets':>8}")
    for (group, module), count in sorted(modules.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
        print(f"{group:<26}{module:<28}{count:>8}")

    # read nets by macro
    if reads:
        print()
        print(f"{'macro':<52}{'column':>7}{'row':>5}{'nets':>7}")
        for macro, count in sorted(Counter(line.split()[1] for line in reads).items()):
            group = int(FIELD_MACRO.match(macro).group(1))
            print(f"{macro.replace(chr(92), ''):<52}{group % 4:>7}{'NS'[group // 4]:>5}{count:>7}")
    if args.list:
        Path(args.list).write_text("".join(line + "\n" for line in reads))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"field_crossings: cannot run, {error}", file=sys.stderr)
        sys.exit(2)
