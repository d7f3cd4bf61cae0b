#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  placed lane held to its floorplan rules
# ==========================================================================

import argparse
import os
import re
import sys
from fnmatch import fnmatch


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and not line.startswith("#"):
                figures[fields[0]] = fields[1]
    return figures


def read_lef_sizes(paths):
    """Sizes of cells and sites, and the side of each SRAM that holds its signal pins in R0."""
    sizes = {}
    pin_sides = {}
    for path in paths:
        name = None
        signal = False
        pin_x = []
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("MACRO", "SITE") and len(fields) > 1:
                    name = fields[1] if fields[0] == "MACRO" else "site:" + fields[1]
                    pin_x = []
                elif fields[0] == "SIZE" and name:
                    sizes.setdefault(name, (float(fields[1]), float(fields[3])))
                elif fields[0] == "USE":
                    signal = fields[1] == "SIGNAL"
                elif fields[0] == "RECT" and signal and name:
                    pin_x += [float(fields[1]), float(fields[3])]
                elif fields[0] == "OBS":
                    signal = False
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name and pin_x:
                    pin_sides[name] = "west" if max(pin_x) < sizes[name][0] / 2 else "east"
    return sizes, pin_sides


# ------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "net_layers": set()}
    with open(path) as handle:
        text = handle.read()

    design["dbu"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, step_x = row.groups()
        height = round(sizes.get("site:" + site, (0.0, 0.0))[1] * design["dbu"])
        x, y = int(x), int(y)
        design["rows"].append((x, y, x + int(count_x) * int(step_x), y + height))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient)

    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            design["pins"][unescape(name.group(1))] = (
                layer.group(1) if layer else None,
                (int(place.group(1)), int(place.group(2))) if place else None)

    for entry in section("SPECIALNETS").split(";"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    for entry in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][unescape(name.group(1))] = terminals
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return design


def footprint(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes.get(master, (0.0, 0.0))
    dbu = design["dbu"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 99


# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

def check_utilization(design, sizes, figures, settings):
    target = float(settings["target_utilization"][0])
    stated = float(figures["utilization"])
    rows = design["rows"]
    if not rows:
        return False, "no rows"
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    dbu = design["dbu"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in design["components"].values() if m.startswith("fakeram"))
    measured = (float(figures["cell_area_um2"]) + macro_area) / core_area
    ok = abs(stated - target) <= 0.02 and abs(measured - stated) <= 0.01
    return ok, "floorplan %.3f, from the DEF %.3f, target %.2f +- 0.02" % (stated, measured, target)


def check_outline(design, settings):
    x0, y0, x1, y1 = design["die"]
    ratio_width, ratio_height = (int(value) for value in settings["outline_ratio"])
    ok = (x1 - x0) * ratio_height == (y1 - y0) * ratio_width
    return ok, "width over height %.6f, target exactly %d:%d" % ((x1 - x0) / (y1 - y0), ratio_width, ratio_height)


def macros_of(design):
    return sorted(name for name, (master, *_) in design["components"].items() if master.startswith("fakeram"))


def check_macros(design, sizes, pin_sides, settings):
    faults = []
    die = design["die"]
    center_x = (die[0] + die[2]) / 2
    rows = design["rows"]
    core_left = min(r[0] for r in rows)
    core_right = max(r[2] for r in rows)
    edge_slack = round((float(settings["macro_halo"][0]) + 0.5) * design["dbu"])
    feature = settings["feature_ram"][0]
    descriptor = settings["descriptor_ram"][0]
    counts = {feature: 0, descriptor: 0}
    sides = {}
    for name in macros_of(design):
        master, x, y, orient = design["components"][name]
        counts[master] = counts.get(master, 0) + 1
        box = footprint(design, sizes, name)
        west = (box[0] + box[2]) / 2 < center_x
        sides.setdefault(master, []).append("west" if west else "east")
        if orient not in ("N", "FN"):
            faults.append("%s is %s, not R0 or MY" % (name, orient))
            continue
        side = pin_sides.get(master, "west")
        if orient == "FN":
            side = "east" if side == "west" else "west"
        if side != ("east" if west else "west"):
            faults.append("%s (%s) has its pins on the %s side, away from the logic" % (name, orient, side))
        if west and box[0] - core_left > edge_slack or not west and core_right - box[2] > edge_slack:
            faults.append("%s is not on the %s edge" % (name, "west" if west else "east"))
    if counts.get(feature) != 2 or counts.get(descriptor) != 1:
        faults.append("expected two %s and one %s" % (feature, descriptor))
    elif sorted(sides[feature]) != ["east", "west"]:
        faults.append("the two %s are not on opposite edges" % feature)
    return not faults, "; ".join(faults) or "%d macros, pins face the logic" % len(macros_of(design))


def check_keepouts(design, sizes, settings):
    halo = round(float(settings["macro_halo"][0]) * design["dbu"]) - 1
    keepouts = []
    for name in macros_of(design):
        box = footprint(design, sizes, name)
        keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    intruders = []
    for name, (master, *_) in design["components"].items():
        if master.startswith("fakeram"):
            continue
        box = footprint(design, sizes, name)
        for macro, area in keepouts:
            if overlaps(box, area):
                intruders.append("%s in %s" % (name, macro))
    detail = "%d cells inside a macro keep-out" % len(intruders)
    if intruders:
        detail += " (%s)" % ", ".join(intruders[:3])
    return not intruders, detail


def check_pins(design, settings):
    layers = set(settings["pin_layers"])
    die = design["die"]
    faults = []
    for name, (layer, place) in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            faults.append("%s is not placed" % name)
            continue
        edge = "south" if place[1] <= die[1] + 100 else "north" if place[1] >= die[3] - 100 else "side"
        wanted = "north" if name.startswith("part_") else "south"
        if edge != wanted:
            faults.append("%s on the %s edge" % (name, edge))
        if layer not in layers:
            faults.append("%s on %s" % (name, layer))
    detail = "%d signal pins" % (len(design["pins"]) - 2)
    if faults:
        detail = "%d faults (%s)" % (len(faults), ", ".join(faults[:4]))
    return not faults, detail


def check_layers(design, settings):
    top = settings["routing_layers"][0].split("-")[-1]
    used = {layer for layer, _ in design["pins"].values() if layer} | design["special_layers"] | design["net_layers"]
    above = sorted(layer for layer in used if layer_number(layer) > layer_number(top))
    ok = not above and layer_number(top) <= 5
    return ok, "layers used %s, top %s" % (" ".join(sorted(used)) or "none", top)


def check_scan(design, settings):
    masters = {name: master for name, (master, *_) in design["components"].items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    by_net = design["nets"]
    net_of = {}
    for net, terminals in by_net.items():
        for terminal in terminals:
            net_of[terminal] = net

    def reachable(net, seen):
        """Scan inputs and scan output pins fed by a net. Repair may put buffers and inverter pairs
        between a flop and the next scan input, so these are followed."""
        inputs, outputs = [], []
        if net in seen:
            return inputs, outputs
        seen.add(net)
        for inst, pin in by_net.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                outputs.append(pin)
            elif pin == "SI" and inst in scan_flops:
                inputs.append(inst)
            elif pin == "A" and masters.get(inst, "").startswith(("BUF", "INV", "CKINV", "HB")):
                more_inputs, more_outputs = reachable(net_of.get((inst, "Y")), seen)
                inputs += more_inputs
                outputs += more_outputs
        return inputs, outputs

    in_ports = [port.replace("\\", "") for port in settings["scan_in_ports"]]
    avoid = settings.get("scan_avoid_last", [])
    lengths, faults, covered = [], [], set()
    for port in in_ports:
        net = net_of.get(("PIN", port))
        length, end = 0, None
        while net is not None:
            inputs, outputs = reachable(net, set())
            if len(inputs) == 1 and inputs[0] not in covered:
                flop = inputs[0]
                covered.add(flop)
                length += 1
                net = net_of.get((flop, "QN"))
                last = flop
            else:
                end = outputs[0] if len(outputs) == 1 and not inputs else None
                break
        if end is None:
            faults.append("chain from %s does not reach a scan output" % port)
        elif length and any(fnmatch(last, pattern) for pattern in avoid):
            faults.append("chain from %s ends on %s" % (port, last))
        lengths.append(length)
    if covered != scan_flops:
        faults.append("%d scan flops are in no chain" % len(scan_flops - covered))
    if lengths and min(lengths) and max(lengths) > 1.1 * min(lengths):
        faults.append("chain lengths differ by more than 10%")
    detail = "%d chains of %s flops" % (len(lengths), ", ".join(str(n) for n in lengths))
    if faults:
        detail += "; " + "; ".join(faults)
    return not faults and len(lengths) == 4, detail


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed lane DEF to the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    options = parser.parse_args()

    settings = read_settings(options.settings)
    figures = read_figures(options.figures)
    lefs = [os.path.join(options.lef_dir, name) for name in sorted(os.listdir(options.lef_dir))
            if name.startswith(("asap7sc7p5t_28_", "fakeram_"))]
    sizes, pin_sides = read_lef_sizes(lefs)
    design = read_def(options.def_file, sizes)

    checks = [
        ("utilization", check_utilization(design, sizes, figures, settings)),
        ("outline", check_outline(design, settings)),
        ("macros", check_macros(design, sizes, pin_sides, settings)),
        ("keep-outs", check_keepouts(design, sizes, settings)),
        ("pins", check_pins(design, settings)),
        ("layers", check_layers(design, settings)),
        ("scan", check_scan(design, settings)),
    ]
    failed = 0
    for name, (ok, detail) in checks:
        print("%-12s %s  %s" % (name, "pass" if ok else "FAIL", detail))
        failed += not ok
    if failed:
        print("check_floorplan: FAIL, %d of %d checks failed on %s" % (failed, len(checks), options.def_file))
        return 1
    print("check_floorplan: PASS, %d checks on %s" % (len(checks), options.def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
