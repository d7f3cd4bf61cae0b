#!/usr/bin/env python3
# ==========================================================================
# pin_list.py  pin and die list of a DEF, and its check
# ==========================================================================

import argparse
import hashlib
import os
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIDES = ("north", "east", "south", "west")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
IGNORED_CLAUSES = ("SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------
# Numbers
# ------------------------------------------------------------------------

def microns(value, units):
    return Decimal(value) / Decimal(units)


def text_um(value):
    text = format(value, "f")
    whole, _, fraction = text.partition(".")
    return "%s.%s" % (whole, fraction.ljust(3, "0"))


def number(text, where):
    try:
        return int(text)
    except ValueError:
        raise Unreadable("%s: '%s' is not a DEF coordinate" % (where, text))


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# ------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------

def def_sections(path):
    """Header statements, declared pin count and PINS text of a DEF.

    The file is read up to END PINS only, since the routed top carries
    hundreds of megabytes of nets after it.
    """
    header = []
    pins_text = []
    declared = None
    inside = None
    pending = []
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if declared is not None:
                if fields[:2] == ["END", "PINS"]:
                    return header, declared, "".join(pins_text)
                pins_text.append(line)
                continue
            if inside:
                if fields[:2] == ["END", inside]:
                    inside = None
                continue
            if pending:
                pending.extend(fields)
                if ";" in line:
                    header.append(" ".join(pending))
                    pending = []
                continue
            if fields[0] == "PINS":
                if len(fields) < 3 or not fields[1].isdigit() or fields[2] != ";":
                    raise Unreadable("unreadable PINS line: %s" % line.strip())
                declared = int(fields[1])
                continue
            if re.match(r"^[A-Z]+\s+\d+\s*;", line.strip()) or fields == ["PROPERTYDEFINITIONS"]:
                inside = fields[0]
                continue
            if fields[0] in ("DESIGN", "UNITS", "DIEAREA"):
                if ";" in line:
                    header.append(" ".join(fields))
                else:
                    pending = list(fields)
    if declared is None:
        raise Unreadable("no PINS section")
    raise Unreadable("the PINS section has no END PINS")


def read_header(header):
    design = units = die = None
    for statement in header:
        tokens = TOKEN.findall(statement)
        if tokens[0] == "DESIGN" and len(tokens) >= 2:
            design = tokens[1]
        elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) >= 4:
            units = number(tokens[3], "UNITS")
        elif tokens[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if len(points) != 2 or statement.count("(") != 2:
                raise Unreadable("the die area is not one rectangle: %s" % statement)
            (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
            die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if design is None or units is None or die is None:
        missing = [name for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die))
                   if value is None]
        raise Unreadable("no %s before the PINS section" % " or ".join(missing))
    return design, units, die


def read_point(tokens, at, where, previous=None):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise Unreadable("%s: expected ( x y ) at '%s'" % (where, " ".join(tokens[at:at + 4])))
    values = []
    for index, text in enumerate(tokens[at + 1:at + 3]):
        if text == "*" and previous is not None:
            values.append(previous[index])
        else:
            values.append(number(text, where))
    return tuple(values), at + 4


def shape_options(tokens, at):
    while tokens[at:at + 1] and tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        at += 2
    return at


def read_pin(tokens):
    """One pin as name, direction and a list of ports."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable("a PINS statement does not start with '- name': %s" % " ".join(tokens[:8]))
    name = tokens[1]
    where = "pin %s" % name
    pin = {"name": name, "direction": "-", "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise Unreadable("%s: unexpected '%s'" % (where, tokens[at]))
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword == "DIRECTION":
            pin["direction"] = tokens[at].lower()
            at += 1
        elif keyword in ("NET", "USE"):
            at += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            at = read_geometry(keyword, tokens, at, port, where)
        elif keyword in IGNORED_CLAUSES or keyword.startswith("ANTENNA"):
            while at < len(tokens) and tokens[at] != "+":
                at += 1
        else:
            raise Unreadable("%s: unknown clause '+ %s'" % (where, keyword))
    if not pin["ports"] or any(not port["shapes"] for port in pin["ports"]):
        raise Unreadable("%s has a port without a shape" % where)
    return pin


def read_geometry(keyword, tokens, at, port, where):
    if keyword in PLACEMENTS:
        point, at = read_point(tokens, at, where)
        orient = tokens[at] if at < len(tokens) else ""
        if orient not in ORIENTATIONS:
            raise Unreadable("%s: unknown orientation '%s'" % (where, orient))
        port["place"] = (point, orient)
        return at + 1
    layer = tokens[at]
    at = shape_options(tokens, at + 1)
    if keyword == "LAYER":
        first, at = read_point(tokens, at, where)
        second, at = read_point(tokens, at, where)
        points = [first, second]
    elif keyword == "VIA":
        point, at = read_point(tokens, at, where)
        points = [point]
        layer = "via:" + layer
    else:
        points = []
        while tokens[at:at + 1] == ["("]:
            point, at = read_point(tokens, at, where, points[-1] if points else None)
            points.append(point)
        if len(points) < 3:
            raise Unreadable("%s: a polygon with %d points" % (where, len(points)))
    port["shapes"].append((keyword, layer, points))
    return at


def shape_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def describe(pin, units, die):
    """The list fields of one pin, in microns."""
    first = pin["ports"][0]
    layers = sorted({layer for port in pin["ports"] for _, layer, _ in port["shapes"]})
    count = sum(len(port["shapes"]) for port in pin["ports"])
    boxes = [shape_box(points) for _, _, points in first["shapes"]]
    rect = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    entry = {
        "name": pin["name"],
        "direction": pin["direction"],
        "layer": ",".join(layers),
        "rect": tuple(microns(value, units) for value in rect),
        "shapes": count,
        "digest": "-",
    }
    if count > 1:
        entry["digest"] = geometry_digest(pin, units)
    if any(port["place"] is None for port in pin["ports"]):
        entry.update(side="unplaced", x=None, y=None, orient="-", key=Decimal(0))
        return entry

    (x, y), orient = first["place"]
    entry.update(x=microns(x, units), y=microns(y, units), orient=orient)
    corners = []
    for port in pin["ports"]:
        (px, py), porient = port["place"]
        for _, _, points in port["shapes"]:
            box = shape_box(points)
            for cx, cy in ((box[0], box[1]), (box[2], box[3])):
                tx, ty = transform(cx, cy, porient)
                corners.append((px + tx, py + ty))
    low_x = min(cx for cx, _ in corners)
    low_y = min(cy for _, cy in corners)
    high_x = max(cx for cx, _ in corners)
    high_y = max(cy for _, cy in corners)
    touched = [side for side, touches in (
        ("north", high_y >= die[3]), ("east", high_x >= die[2]),
        ("south", low_y <= die[1]), ("west", low_x <= die[0])) if touches]
    entry["side"] = "+".join(touched) if touched else "core"
    along = low_x + high_x if entry["side"] in ("north", "south") else low_y + high_y
    entry["key"] = microns(along, units) / 2
    return entry


def geometry_digest(pin, units):
    ports = []
    for port in pin["ports"]:
        place = "unplaced"
        if port["place"]:
            (x, y), orient = port["place"]
            place = "%s %s %s" % (text_um(microns(x, units)), text_um(microns(y, units)), orient)
        shapes = sorted("%s %s %s" % (keyword, layer, " ".join(
            "%s %s" % (text_um(microns(x, units)), text_um(microns(y, units))) for x, y in points))
            for keyword, layer, points in port["shapes"])
        ports.append(place + " | " + " | ".join(shapes))
    return hashlib.sha256("\n".join(sorted(ports)).encode()).hexdigest()[:12]


def read_def(path):
    try:
        header, declared, text = def_sections(path)
    except OSError as error:
        raise Unreadable(str(error))
    design, units, die = read_header(header)
    try:
        pins = [read_pin(tokens) for tokens in split_statements(text)]
    except IndexError:
        raise Unreadable("a pin statement ends early")
    if len(pins) != declared:
        raise Unreadable("PINS declares %d pins and holds %d" % (declared, len(pins)))
    seen = set()
    for pin in pins:
        if pin["name"] in seen:
            raise Unreadable("pin %s is listed twice" % pin["name"])
        seen.add(pin["name"])
    entries = {pin["name"]: describe(pin, units, die) for pin in pins}
    number_sides(entries)
    return {"design": design, "die": tuple(microns(value, units) for value in die), "pins": entries}


def split_statements(text):
    statements = []
    current = []
    for token in TOKEN.findall(text):
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Unreadable("the PINS section ends inside a statement")
    return statements


def number_sides(entries):
    for side in set(entry["side"] for entry in entries.values()):
        members = [entry for entry in entries.values() if entry["side"] == side]
        if side not in SIDES:
            for entry in members:
                entry["order"] = "-"
            continue
        members.sort(key=lambda entry: (entry["key"], entry["layer"], entry["name"]))
        for index, entry in enumerate(members, 1):
            entry["order"] = str(index)


# ------------------------------------------------------------------------
# List writing and reading
# ------------------------------------------------------------------------

def side_rank(entry):
    ranks = SIDES + ("core", "unplaced")
    rank = ranks.index(entry["side"]) if entry["side"] in ranks else len(SIDES)
    order = int(entry["order"]) if entry["order"] != "-" else 0
    return (rank, entry["side"], order, entry["name"])


def pin_fields(entry):
    place = [text_um(entry["x"]), text_um(entry["y"])] if entry["x"] is not None else ["-", "-"]
    return (["pin", entry["side"], entry["order"], entry["name"], entry["direction"], entry["layer"]]
            + place + [entry["orient"]] + [text_um(value) for value in entry["rect"]]
            + [str(entry["shapes"]), entry["digest"]])


def align(rows):
    """Columns padded to width, numbers to the right."""
    columns = range(len(rows[0]))
    widths = [max(len(row[column]) for row in rows) for column in columns]
    numeric = [all(re.fullmatch(r"-|-?\d+(\.\d+)?", row[column]) for row in rows[1:]) for column in columns]
    lines = []
    for row in rows:
        cells = [cell.rjust(widths[column]) if numeric[column] else cell.ljust(widths[column])
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def write_list(layout, options):
    unplaced = sorted(name for name, entry in layout["pins"].items() if entry["side"] == "unplaced")
    if unplaced:
        raise Unreadable("a reference list takes placed pins only, not %s" % " ".join(unplaced))
    out_shown = os.path.relpath(os.path.abspath(options.out), REPOSITORY)
    if out_shown.startswith(".."):
        out_shown = options.out
    command = "python3 scripts/pin_list.py --def %s --source %s --out %s" % (
        shlex.quote(options.def_file), shlex.quote(options.source), shlex.quote(out_shown))
    rule = "# " + "=" * 74
    lines = [
        rule,
        "# %s  top pins and die area, generated" % os.path.basename(options.out),
        rule,
        "# Generated from %s of %s by: %s" % (options.def_file, options.source, command),
        "# Lengths in um. The order runs west to east on the north and south",
        "# sides and south to north on the east and west sides. The rectangle is",
        "# the first port's, about its location, and the digest covers every",
        "# shape of a pin with more than one.",
        "",
        "design %s" % layout["design"],
        "die    %s" % " ".join(text_um(value) for value in layout["die"]),
        "",
    ]
    titles = ["# pin", "side", "order", "name", "direction", "layer", "x", "y", "orient",
              "x0", "y0", "x1", "y1", "shapes", "digest"]
    rows = [pin_fields(entry) for entry in sorted(layout["pins"].values(), key=side_rank)]
    lines += align([titles] + rows)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(rows)


def read_list(path):
    design = die = None
    pins = {}
    try:
        with open(path) as handle:
            text = handle.readlines()
    except OSError as error:
        raise Unreadable(str(error))
    for number_of_line, line in enumerate(text, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = "%s line %d" % (path, number_of_line)
        try:
            if fields[0] == "design" and len(fields) == 2:
                design = fields[1]
            elif fields[0] == "die" and len(fields) == 5:
                die = tuple(Decimal(value) for value in fields[1:])
            elif fields[0] == "pin" and len(fields) == 15:
                _, side, order, name, direction, layer, x, y, orient = fields[:9]
                if name in pins:
                    raise Unreadable("%s: pin %s listed twice" % (where, name))
                if side == "unplaced" or orient not in ORIENTATIONS:
                    raise Unreadable("%s: pin %s has no placement" % (where, name))
                pins[name] = {
                    "name": name, "side": side, "order": order, "direction": direction,
                    "layer": layer, "x": Decimal(x), "y": Decimal(y), "orient": orient,
                    "rect": tuple(Decimal(value) for value in fields[9:13]),
                    "shapes": int(fields[13]), "digest": fields[14],
                }
                pins[name]["key"] = Decimal(order) if order != "-" else Decimal(0)
            else:
                raise Unreadable("%s: unparsed line: %s" % (where, line.strip()))
        except (InvalidOperation, ValueError):
            raise Unreadable("%s: unparsed line: %s" % (where, line.strip()))
    if design is None or die is None or not pins:
        raise Unreadable("%s has no design, die or pin lines" % path)
    return {"design": design, "die": die, "pins": pins}


# ------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------

def point_text(x, y):
    return "(%s, %s)" % (text_um(x), text_um(y)) if x is not None else "(unplaced)"


def pin_changes(reference, found):
    changes = []
    if (found["x"], found["y"]) != (reference["x"], reference["y"]):
        changes.append("moved from %s to %s" % (point_text(reference["x"], reference["y"]),
                                                 point_text(found["x"], found["y"])))
    for field, label in (("side", "side"), ("layer", "layer"), ("direction", "direction"),
                         ("orient", "orientation")):
        if found[field] != reference[field]:
            changes.append("%s %s to %s" % (label, reference[field], found[field]))
    if found["rect"] != reference["rect"]:
        changes.append("shape %s to %s" % (" ".join(text_um(value) for value in reference["rect"]),
                                           " ".join(text_um(value) for value in found["rect"])))
    if (found["shapes"], found["digest"]) != (reference["shapes"], reference["digest"]):
        changes.append("shapes %d (%s) to %d (%s)" % (reference["shapes"], reference["digest"],
                                                     found["shapes"], found["digest"]))
    return changes


def out_of_order(reference_names, found_names, moved):
    """Pins outside the heaviest run that keeps the reference order.

    A pin that stayed in place weighs more than one that moved, so that a
    moved pin is the one named rather than the neighbour it passed.
    """
    rank = {name: index for index, name in enumerate(reference_names)}
    sequence = [rank[name] for name in found_names]
    weight = [1 if name in moved else 2 for name in found_names]
    best = list(weight)
    previous = [-1] * len(sequence)
    for index in range(len(sequence)):
        for before in range(index):
            if sequence[before] < sequence[index] and best[before] + weight[index] > best[index]:
                best[index] = best[before] + weight[index]
                previous[index] = before
    kept = set()
    index = max(range(len(best)), key=best.__getitem__) if best else -1
    while index >= 0:
        kept.add(index)
        index = previous[index]
    return [found_names[index] for index in range(len(found_names)) if index not in kept]


def compare(reference, layout):
    faults = []
    if layout["design"] != reference["design"]:
        faults.append("design %s, the list is of %s" % (layout["design"], reference["design"]))
    if layout["die"] != reference["die"]:
        faults.append("die %s, the list has %s" % (" ".join(text_um(value) for value in layout["die"]),
                                                    " ".join(text_um(value) for value in reference["die"])))
    listed = reference["pins"]
    found = layout["pins"]
    for name in sorted(set(listed) - set(found)):
        entry = listed[name]
        faults.append("missing pin %s, %s side, %s at %s" % (name, entry["side"], entry["layer"],
                                                              point_text(entry["x"], entry["y"])))
    for name in sorted(set(found) - set(listed)):
        entry = found[name]
        faults.append("added pin %s, %s side, %s at %s" % (name, entry["side"], entry["layer"],
                                                            point_text(entry["x"], entry["y"])))
    for name in sorted(set(listed) & set(found)):
        changes = pin_changes(listed[name], found[name])
        if changes:
            faults.append("pin %s: %s" % (name, ", ".join(changes)))

    for side in SIDES:
        common = [name for name in listed if name in found
                  and listed[name]["side"] == side and found[name]["side"] == side]
        by_list = sorted(common, key=lambda name: (listed[name]["key"], name))
        by_layout = sorted(common, key=lambda name: (found[name]["key"], found[name]["layer"], name))
        if by_list == by_layout:
            continue
        moved = {name for name in common
                 if (found[name]["x"], found[name]["y"]) != (listed[name]["x"], listed[name]["y"])}
        for name in out_of_order(by_list, by_layout, moved):
            position = by_layout.index(name)
            neighbours = by_layout[max(position - 1, 0):position] + by_layout[position + 1:position + 2]
            faults.append("order of pin %s on the %s side, now beside %s" % (
                name, side, " and ".join(neighbours)))
    return faults


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="write the list of the DEF to this file")
    parser.add_argument("--source", help="the release, commit and run the DEF comes from")
    parser.add_argument("--check", metavar="LIST", help="compare the DEF with this list")
    options = parser.parse_args()
    if bool(options.out) == bool(options.check) or (options.out and not options.source):
        parser.error("give either --out with --source, or --check")

    try:
        layout = read_def(options.def_file)
    except Unreadable as error:
        print("pin_list: FAIL, cannot read %s: %s" % (options.def_file, error))
        return 1

    if options.out:
        try:
            count = write_list(layout, options)
        except Unreadable as error:
            print("pin_list: FAIL, %s" % error)
            return 1
        print("pin_list: wrote %d pins and the die of %s to %s" % (count, options.def_file, options.out))
        return 0

    try:
        reference = read_list(options.check)
    except Unreadable as error:
        print("pin_list: FAIL, cannot read the list: %s" % error)
        return 1
    faults = compare(reference, layout)
    for fault in faults:
        print("differs: " + fault)
    if faults:
        print("pin_list: FAIL, %d difference%s, %s against %s" % (
            len(faults), "" if len(faults) == 1 else "s", options.def_file, options.check))
        return 1
    print("pin_list: PASS, %d pins and the die of %s match %s" % (len(layout["pins"]), options.def_file,
                                                                 options.check))
    return 0


if __name__ == "__main__":
    sys.exit(main())
