#!/usr/bin/env python3
# ============================================================================
# compare_views.py : abstract and timing views of two releases
# ============================================================================
"""Compares a level's LEF and Liberty views in two folders.

    compare_views.py FOLDER OTHER [--design wfs_part] [--limit N]

Prints "equal" for each file that matches and otherwise each difference:
LEF by macro, pin and obstruction geometry, Liberty by cell, pin, timing arc
and table, with the largest numeric change and its relative size. Comment
lines ahead of the first macro or cell, and the library's date and comment
attributes, are left out of the comparison and listed. Exits 1 when a file
is missing or cannot be read, else 0.
"""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
HEADER_ATTRIBUTES = {"date", "comment"}


class ViewError(Exception):
    pass


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def numbers(words):
    """The words as floats when every one is a number, else None."""
    values = [number(word) for word in words]
    return None if not values or None in values else values


def change_text(old, new):
    if old == 0:
        return f"{old:g} to {new:g} ({new - old:+g}, from zero)"
    return f"{old:g} to {new:g} ({new - old:+g}, {(new - old) / abs(old):+.2%})"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
NAMED_BLOCKS = {"MACRO", "PIN", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
GEOMETRY = {"PORT", "OBS"}


def read_lef(path):
    """Entries keyed by block path and statement, and the header's comment lines."""
    entries = {}
    header = []
    stack = []
    layer = None
    pending = ""
    started = False
    comments = 0
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("#") and not started:
            header.append((line_number, text))
            continue
        block = tuple(label for label, _ in stack)
        text, mark, comment = text.partition("#")
        if mark:
            comments += 1
            entries[block + (f"comment #{comments}",)] = (comment.strip(),)
        text = text.strip()
        if not text:
            continue
        started = True
        text = f"{pending} {text}" if pending else text
        pending = ""
        words = text.split()
        in_geometry = bool(stack) and stack[-1][0].split()[0] in GEOMETRY

        if words[0] == "END":
            if words[1:] == ["LIBRARY"] and not stack:
                return entries, header
            if not stack:
                raise ViewError(f"line {line_number}: {text} closes no block")
            label, closer = stack.pop()
            if words[1:] != ([closer] if closer else []):
                raise ViewError(f"line {line_number}: {text} does not close {label}")
            layer = None
            continue

        # Block openers carry no semicolon
        if not text.endswith(";"):
            if words[0] in GEOMETRY and len(words) == 1:
                ports = sum(1 for key in entries if key[:len(block)] == block and len(key) == len(block) + 1
                            and key[-1].startswith("PORT "))
                label = "OBS" if words[0] == "OBS" else f"PORT {ports + 1}"
                entries[block + (label,)] = ("block",)
                stack.append((label, None))
            elif words[0] in NAMED_BLOCKS and len(words) == 2 and not in_geometry:
                stack.append((f"{words[0]} {words[1]}", words[1]))
                entries[block + (stack[-1][0],)] = ("block",)
            elif words[0] in SECTIONS and len(words) == 1:
                stack.append((words[0], words[0]))
                entries[block + (words[0],)] = ("block",)
            else:
                pending = text
            continue

        words = text[:-1].split()
        if in_geometry:
            if words[0] == "LAYER":
                layer = " ".join(words[1:])
            else:
                coordinates = tuple(str(number(w)) if number(w) is not None else w for w in words[1:])
                entries.setdefault(block + ("geometry",), []).append((layer, words[0], coordinates))
            continue
        key = block + (words[0],)
        repeat = 1
        while key in entries:
            repeat += 1
            key = block + (f"{words[0]} #{repeat}",)
        entries[key] = tuple(words[1:])
    if pending:
        raise ViewError(f"statement without a semicolon at the end: {pending[:60]}")
    if stack:
        raise ViewError(f"{stack[-1][0]} not closed at the end")
    return entries, header


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} {' '.join(coordinates)}"


def compare_shapes(label, old, new):
    """Lines for the shapes of one port or obstruction that differ."""
    removed = [shape for shape in old if shape not in new]
    added = [shape for shape in new if shape not in old]
    lines = []
    if len(removed) == len(added):
        for before, after in zip(removed, added):
            values = numbers(before[2]), numbers(after[2])
            move = ""
            if before[:2] == after[:2] and None not in values and len(values[0]) == len(values[1]):
                move = f", moved up to {max(abs(a - b) for a, b in zip(*values)):g} um"
            lines.append(f"{label}: {shape_text(before)} now {shape_text(after)}{move}")
    else:
        lines += [f"{label}: {shape_text(shape)} only in the first" for shape in removed]
        lines += [f"{label}: {shape_text(shape)} only in the other" for shape in added]
    return lines


def compare_words(label, old, new):
    """A line for a statement that differs, with its largest numeric change."""
    split = [([w for w in words if number(w) is None], [number(w) for w in words if number(w) is not None])
             for words in (old, new)]
    (old_text, old_values), (new_text, new_values) = split
    if old_text == new_text and old_values == new_values:
        return None
    if old_text == new_text and len(old_values) == len(new_values):
        index = max(range(len(old_values)), key=lambda i: abs(new_values[i] - old_values[i]))
        return f"{label}: {change_text(old_values[index], new_values[index])}"
    return f"{label}: {' '.join(old)} now {' '.join(new)}"


def one_sided(old, new, label):
    """Lines for blocks and entries that only one side holds, each at its highest level."""
    lines = []
    for first, second, side in ((old, new, "first"), (new, old, "other")):
        for key in sorted(set(first) - set(second)):
            if all(key[:length] in second for length in range(1, len(key))):
                lines.append(f"{label(key)}: only in the {side}")
    return lines


def compare_lef(old, new):
    def label(key):
        return " / ".join(key)

    lines = one_sided(old, new, label)
    for key in sorted(set(old) & set(new)):
        if old[key] == new[key]:
            continue
        if key[-1] == "geometry":
            lines += compare_shapes(label(key[:-1]), old[key], new[key])
            continue
        line = compare_words(label(key), old[key], new[key])
        lines += [line] if line else []
    return lines


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'(\s+|\\\r?\n)|(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def tokens(text):
    position = 0
    line = 1
    items = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ViewError(f"line {line}: cannot read {text[position:position + 30]!r}")
        _, comment, string, mark, word = match.groups()
        if comment is not None:
            items.append(("comment", comment, line))
        elif string is not None:
            items.append(("word", string[1:-1], line))
        elif mark is not None:
            items.append((mark, mark, line))
        elif word is not None:
            items.append(("word", word, line))
        line += match.group(0).count("\n")
        position = match.end()
    return items


def parse_group(items, position, name, arguments):
    """A group's statements from the token after its opening brace."""
    group = {"name": name, "arguments": arguments, "statements": []}
    while True:
        if position >= len(items):
            raise ViewError(f"group {name} not closed")
        kind, value, line = items[position]
        if kind == "}":
            position += 1
            if position < len(items) and items[position][0] == ";":
                position += 1
            return group, position
        if kind == "comment":
            group["statements"].append(("comment", value, line))
            position += 1
            continue
        if kind != "word":
            raise ViewError(f"line {line}: {value!r} where a statement starts")
        position += 1
        following = items[position][0] if position < len(items) else None
        if following == ":":
            if position + 1 >= len(items) or items[position + 1][0] != "word":
                raise ViewError(f"line {line}: attribute {value} without a value")
            group["statements"].append(("attribute", value, items[position + 1][1], line))
            position += 2
            if position < len(items) and items[position][0] == ";":
                position += 1
        elif following == "(":
            position += 1
            words = []
            while position < len(items) and items[position][0] != ")":
                if items[position][0] == "word":
                    words.append(items[position][1])
                elif items[position][0] not in (",", "comment"):
                    raise ViewError(f"line {items[position][2]}: {items[position][1]!r} in the arguments of {value}")
                position += 1
            position += 1
            if position < len(items) and items[position][0] == "{":
                child, position = parse_group(items, position + 1, value, words)
                group["statements"].append(("group", child, line))
            else:
                group["statements"].append(("complex", value, words, line))
                if position < len(items) and items[position][0] == ";":
                    position += 1
        else:
            raise ViewError(f"line {line}: {value} is neither an attribute nor a group")


def read_liberty(path):
    """Entries keyed by group path and name, the header's ignored lines, and the tables' axes."""
    items = tokens(Path(path).read_text())
    start = next((i for i, item in enumerate(items) if item[0] != "comment"), len(items))
    header = [(line, text) for _, text, line in items[:start]]
    body = items[start:]
    if len(body) < 3 or body[0][1] != "library" or body[1][0] != "(":
        raise ViewError("no library group")
    close = next(i for i, item in enumerate(body) if item[0] == ")")
    library, position = parse_group(body, close + 2, "library", [item[1] for item in body[2:close]
                                                                    if item[0] == "word"])
    if position != len(body):
        raise ViewError(f"line {body[position][2]}: text after the library group")

    # Header: the library's statements ahead of its first cell
    statements = library["statements"]
    first_cell = next((i for i, s in enumerate(statements) if s[0] == "group" and s[1]["name"] == "cell"),
                      len(statements))
    kept = []
    for index, statement in enumerate(statements):
        if index < first_cell and (statement[0] == "comment" or
                                   statement[0] == "attribute" and statement[1] in HEADER_ATTRIBUTES):
            text = statement[1] if statement[0] == "comment" else f"{statement[1]} : \"{statement[2]}\""
            header.append((statement[-1], text))
        else:
            kept.append(statement)
    library["statements"] = kept

    templates = {}
    for statement in kept:
        if statement[0] == "group" and statement[1]["name"].endswith("_template") and statement[1]["arguments"]:
            templates[statement[1]["arguments"][0]] = statement[1]
    entries = {("library",): ("group",)}
    axes = {}
    flatten(library, ("library",), entries, axes, templates)
    return entries, header, axes


ARC_ATTRIBUTES = ("timing_type", "related_pin", "timing_sense", "when", "sdf_cond", "related_pg_pin")


def group_label(group):
    name, arguments = group["name"], group["arguments"]
    if arguments:
        return f"{name} {','.join(arguments)}"
    attributes = {s[1]: s[2] for s in group["statements"] if s[0] == "attribute"}
    described = [f"{attribute} {attributes[attribute]}" for attribute in ARC_ATTRIBUTES if attribute in attributes]
    return f"{name} ({', '.join(described)})" if described else name


def flatten(group, path, entries, axes, templates, table=False):
    """Entries of a group and its children.

    Templates are numbered afresh each time the views are written, so a
    table is known by its group name and carries its template's axes, and
    the templates themselves are left out."""
    labels = {}
    for statement in group["statements"]:
        kind = statement[0]
        if kind == "group":
            child = statement[1]
            if child["name"].endswith("_template"):
                continue
            template = templates.get(child["arguments"][0]) if child["arguments"] else None
            label = child["name"] if template else group_label(child)
            labels[label] = labels.get(label, 0) + 1
            if labels[label] > 1:
                label += f" #{labels[label]}"
            child_path = path + (label,)
            entries[child_path] = ("group",)
            if template:
                axes[child_path] = table_axes(child, template)
                for axis, (variable, points) in enumerate(axes[child_path], 1):
                    entries[child_path + (f"axis {axis} {variable}",)] = tuple(points)
            flatten(child, child_path, entries, axes, templates, bool(template))
            continue
        if kind == "attribute":
            key, value = statement[1], (statement[2],)
        elif kind == "complex":
            if table and re.fullmatch(r"index_\d", statement[1]):
                continue
            key, value = statement[1], tuple(statement[2])
        else:
            key, value = "comment", (statement[1],)
        labels[key] = labels.get(key, 0) + 1
        if labels[key] > 1:
            key += f" #{labels[key]}"
        entries[path + (key,)] = value


def table_axes(table, template):
    """Names and points of a table's axes, its own index before the template's."""
    result = []
    for axis in (1, 2, 3):
        variable = next((s[2] for s in template["statements"] if s[0] == "attribute"
                         and s[1] == f"variable_{axis}"), None)
        points = next((s[2] for s in table["statements"] if s[0] == "complex" and s[1] == f"index_{axis}"),
                      None) or next((s[2] for s in template["statements"] if s[0] == "complex"
                                    and s[1] == f"index_{axis}"), None)
        if variable and points:
            result.append((variable, [p.strip() for p in ",".join(points).split(",")]))
    return result


def grid(words):
    """Rows of a values or index attribute as numbers, or None."""
    rows = [[number(v) for v in word.replace(" ", "").split(",") if v] for word in words]
    if not rows or any(None in row for row in rows):
        return None
    return rows


def compare_liberty(old, new, axes):
    def label(key):
        return " / ".join(key[1:]) or "library"

    lines = one_sided(old, new, label)
    for key in sorted(set(old) & set(new)):
        if old[key] == new[key]:
            continue
        before, after = grid(old[key]), grid(new[key])
        if not (before and after and [len(r) for r in before] == [len(r) for r in after]):
            line = compare_words(label(key), old[key], new[key])
            lines += [line] if line else []
            continue
        if before == after:
            continue
        changes = [(abs(a - b), r, c, b, a) for r, (row_b, row_a) in enumerate(zip(before, after))
                   for c, (b, a) in enumerate(zip(row_b, row_a)) if b != a
                   and within_slew(axes.get(key[:-1], []), r, c, len(before))]
        if not changes:
            continue
        _, row, column, b, a = max(changes)
        total = sum(len(r) for r in before)
        where = " at " + point(axes.get(key[:-1], []), row, column, len(before)) if key[-1] == "values" else ""
        if total == 1:
            lines.append(f"{label(key)}: {change_text(b, a)}")
        else:
            lines.append(f"{label(key)}: {len(changes)} of {total} changed, largest {change_text(b, a)}{where}")
    return lines


# Table points whose transitions lie above SLEW_MAX (ps) are left out when
# it is set, since the tables reach far beyond the slews that a level sees.
SLEW_MAX = None


def within_slew(axes, row, column, rows):
    if SLEW_MAX is None or not axes:
        return True
    indices = [column] if rows == 1 else [row, column]
    for (variable, points), index in zip(axes, indices):
        value = number(points[index]) if index < len(points) else None
        if "transition" in variable and value is not None and value > SLEW_MAX:
            return False
    return True


def point(axes, row, column, rows):
    """A table position by its axes' points when the template gives them."""
    if rows == 1 and axes:
        variable, points = axes[0]
        return f"{variable} {points[column]}" if column < len(points) else f"[{column}]"
    if len(axes) >= 2 and row < len(axes[0][1]) and column < len(axes[1][1]):
        return f"{axes[0][0]} {axes[0][1][row]}, {axes[1][0]} {axes[1][1][column]}"
    return f"[{row}][{column}]"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def describe_header(first, other):
    """The ignored header lines of both files, and whether they agree."""
    texts = [text for _, text in first]
    others = [text for _, text in other]
    if not texts and not others:
        return "no header lines ignored"
    shown = "; ".join(f"line {line}: {text}" for line, text in first) or "none"
    if texts == others:
        return f"ignored in both, the same: {shown}"
    shown_other = "; ".join(f"line {line}: {text}" for line, text in other) or "none"
    return f"ignored, first: {shown}; other: {shown_other}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("other")
    parser.add_argument("--design", default="wfs_part")
    parser.add_argument("--limit", type=int, default=0, help="differences listed per file, 0 for all")
    parser.add_argument("--slew-max", type=float, help="leave out table points at larger transitions, in ps")
    args = parser.parse_args()
    global SLEW_MAX
    SLEW_MAX = args.slew_max

    names = [f"{args.design}.lef"] + [f"{args.design}_{corner}.lib" for corner in CORNERS]
    unreadable = 0
    for name in names:
        paths = [Path(args.folder) / name, Path(args.other) / name]
        reader = read_lef if name.endswith(".lef") else read_liberty
        views = []
        for path in paths:
            try:
                views.append(reader(path))
            except (OSError, ViewError, UnicodeDecodeError, ValueError, IndexError) as error:
                reason = f"no file {path}" if not path.is_file() else f"cannot read {path}: {error}"
                print(f"{name}: FAIL, {reason}")
        if len(views) < 2:
            unreadable += 1
            continue
        if name.endswith(".lef"):
            (first, first_header), (other, other_header) = views
            lines = compare_lef(first, other)
        else:
            (first, first_header, axes), (other, other_header, _) = views
            lines = compare_liberty(first, other, axes)

        if not lines:
            print(f"{name}: equal")
        else:
            print(f"{name}: {len(lines)} difference{'' if len(lines) == 1 else 's'}")
            # The largest changes first, by their size in the file's own unit
            changes = []
            for line in lines:
                match = re.search(r"largest (\S+) to (\S+) \(([-+][\d.]+),", line)
                if match and "/ values:" in line:
                    changes.append((abs(float(match.group(3))), line))
            for size, line in sorted(changes, reverse=True)[:3]:
                print(f"    largest: {line}")
            shown = lines if args.limit <= 0 else lines[:args.limit]
            for line in shown:
                print(f"    {line}")
            if len(shown) < len(lines):
                print(f"    ... {len(lines) - len(shown)} more")
        print(f"    header: {describe_header(first_header, other_header)}")

    print(f"views: {len(names) - unreadable} of {len(names)} files compared"
          + (f", {unreadable} missing or unreadable" if unreadable else ""))
    return 1 if unreadable else 0


if __name__ == "__main__":
    sys.exit(main())
