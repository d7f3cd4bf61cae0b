#!/usr/bin/env python3
# ==========================================================================
# layout_measures.py  outline, utilization, channels and SLVT share
# ==========================================================================

import argparse
import os
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

LIMITS = {
    "lane": {"aspect": 1.5, "standing": True},
    "esu": {"aspect": 2.0, "standing": False},
}
ASPECT_TOLERANCE = 0.02
UTILIZATION_TARGET = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.25


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------

def read_lef(paths):
    """Size and class of every cell and macro, and the height of each site."""
    masters = {}
    sites = {}
    for path in paths:
        name = kind = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) < 2:
                    continue
                if fields[0] in ("MACRO", "SITE"):
                    name, kind = fields[1], fields[0]
                elif fields[0] == "CLASS" and kind == "MACRO" and name not in masters:
                    masters[name] = [fields[1], None]
                elif fields[0] == "SIZE" and name:
                    size = (float(fields[1]), float(fields[3]))
                    if kind == "SITE":
                        sites.setdefault(name, size)
                    elif masters.get(name, [None, None])[1] is None:
                        masters.setdefault(name, ["CORE", None])[1] = size
                elif fields[0] == "END" and fields[1] == name:
                    name = kind = None
    return {name: (kind, size) for name, (kind, size) in masters.items() if size}, sites


def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise Unreadable("no %s section" % name)
    return int(match.group(1)), match.group(2)


def read_def(path, sites):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise Unreadable("%s ends before END DESIGN" % path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("no units or die area in %s" % path)
    dbu = int(units.group(1))
    design = {"dbu": dbu, "die": tuple(int(value) / dbu for value in die.groups()), "rows": [],
              "components": []}

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = row.groups()
        if site not in sites:
            raise Unreadable("row site %s is in no LEF" % site)
        x, y = int(x) / dbu, int(y) / dbu
        width = int(count_x) * int(step_x) / dbu
        design["rows"].append((x, y, x + width, y + sites[site][1] * int(count_y)))
    if not design["rows"]:
        raise Unreadable("no rows in %s" % path)

    count, body = section(text, "COMPONENTS")
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)) if place else None
        design["components"].append((name, master, location))
    if len(design["components"]) != count:
        raise Unreadable("%d of %d components read" % (len(design["components"]), count))
    return design


# ------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------

def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def utilization(design, masters):
    """Standard cells and macros, hardened lanes at their outline, over the core."""
    used = 0.0
    for name, master, _ in design["components"]:
        if master not in masters:
            raise Unreadable("%s (%s) is in no LEF" % (name, master))
        if master.startswith(PHYSICAL_ONLY):
            continue
        width, height = masters[master][1]
        used += width * height
    x0, y0, x1, y1 = core_box(design)
    return used / ((x1 - x0) * (y1 - y0))


def lane_boxes(design, masters):
    boxes = []
    for name, master, location in design["components"]:
        if master != "esu_lane":
            continue
        if location is None:
            raise Unreadable("lane %s is not placed" % name)
        x, y, orient = location
        width, height = masters[master][1]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return sorted(boxes)


def slvt_share(design):
    logic = [master for _, master, _ in design["components"]
             if master.endswith(("_R", "_L", "_SL")) and not master.startswith(PHYSICAL_ONLY)]
    if not logic:
        raise Unreadable("no standard cells")
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    return slvt, len(logic)


def measure(level, design, start_design, masters):
    results = []

    def add(name, value, limit, ok):
        results.append((name, value, limit, ok))

    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    target = LIMITS[level]["aspect"]
    if LIMITS[level]["standing"]:
        add("die width", "%.3f um" % width, "narrower than high", width < height)
        add("die height", "%.3f um" % height, "higher than wide", height > width)
        ratio = height / width
        add("aspect height:width", "%.3f" % ratio, "%.2f +- %d%%" % (target, ASPECT_TOLERANCE * 100),
            abs(ratio - target) <= ASPECT_TOLERANCE * target)
    else:
        add("die width", "%.3f um" % width, "long side south", width > height)
        add("die height", "%.3f um" % height, "short side", height < width)
        ratio = width / height
        add("aspect width:height", "%.3f" % ratio, "%.2f +- %d%%" % (target, ASPECT_TOLERANCE * 100),
            abs(ratio - target) <= ASPECT_TOLERANCE * target)

    add("die area", "%.1f um2" % (width * height), "outline for the limits", True)

    start = utilization(start_design, masters)
    cx0, cy0, cx1, cy1 = core_box(start_design)
    add("starting cell area", "%.1f um2" % (start * (cx1 - cx0) * (cy1 - cy0)),
        "cells and macros", True)
    add("starting utilization", "%.3f" % start,
        "%.2f +- %.2f" % (UTILIZATION_TARGET, UTILIZATION_TOLERANCE),
        abs(start - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)

    slvt, total = slvt_share(design)
    add("SLVT share", "%.1f%% (%d of %d)" % (100.0 * slvt / total, slvt, total), "at most 25%",
        slvt <= SLVT_MAX * total)

    if level == "esu":
        lanes = lane_boxes(design, masters)
        if len(lanes) != 4:
            raise Unreadable("%d lanes placed, not 4" % len(lanes))
        if len({box[1] for box in lanes}) != 1:
            add("lane row", "lanes at %d heights" % len({box[1] for box in lanes}), "one row", False)
        gaps = [lanes[index + 1][0] - lanes[index][2] for index in range(3)]
        add("west channel", "%.3f um" % gaps[0], "at most 12 um", 0.0 <= gaps[0] <= CHANNEL_MAX_UM)
        add("east channel", "%.3f um" % gaps[2], "at most 12 um", 0.0 <= gaps[2] <= CHANNEL_MAX_UM)
        # The column must part the lanes into two pairs, so it is wider than either channel.
        add("centre column", "%.3f um" % gaps[1], "wider than 12 um", gaps[1] > CHANNEL_MAX_UM)
    return results


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measures a level's layout against its outline targets.")
    parser.add_argument("--level", choices=sorted(LIMITS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan-def", help="DEF before placement, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the lane's view")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    options = parser.parse_args()

    try:
        for path in [options.def_file, options.floorplan_def, options.lef_dir] + options.lef:
            if path and not os.path.exists(path):
                raise Unreadable("missing %s" % path)
        lefs = [os.path.join(options.lef_dir, name) for name in sorted(os.listdir(options.lef_dir))
                if name.startswith(("asap7sc7p5t_28_", "fakeram"))] + options.lef
        masters, sites = read_lef(lefs)
        design = read_def(options.def_file, sites)
        start_design = read_def(options.floorplan_def, sites) if options.floorplan_def else design
        results = measure(options.level, design, start_design, masters)
    except (Unreadable, OSError, ValueError, KeyError) as problem:
        print("layout_measures: FAIL: cannot measure: %s" % problem)
        return 1

    failed = 0
    for name, value, limit, ok in results:
        print("%-22s %-26s %-22s %s" % (name, value, limit, "PASS" if ok else "FAIL"))
        failed += not ok
    verdict = "FAIL" if failed else "PASS"
    print("layout_measures: %s, %s, %d of %d measures failed" % (verdict, options.def_file, failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
