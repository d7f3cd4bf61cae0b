#!/usr/bin/env python3
# ==========================================================================
# frozen_compare.py  power grid and macro places of two layouts
# ==========================================================================

import argparse
import re
import sys
from collections import Counter


def read_layout(path, macro_masters):
    with open(path) as handle:
        text = handle.read()

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit("frozen_compare: FAIL, no %s section in %s" % (name, path))
        return match.group(1)

    die = re.search(r"DIEAREA\s+(\(.*?\)\s+\(.*?\))\s*;", text)
    if not die:
        sys.exit("frozen_compare: FAIL, no DIEAREA in %s" % path)

    shapes = {}
    for entry in section("SPECIALNETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        wires = re.findall(r"(?:ROUTED|NEW)\s+([^\n]*?)(?=\s+NEW\s|\s*$)", entry.strip())
        shapes[name.group(1)] = Counter(" ".join(wire.split()) for wire in wires)

    macros = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match and any(re.fullmatch(pattern, match.group(2)) for pattern in macro_masters):
            name, master, status, x, y, orient = match.groups()
            macros[name] = (master, status, int(x), int(y), orient)
    return die.group(1), shapes, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--macros", nargs="+", default=["esu_lane", "fakeram.*"])
    options = parser.parse_args()

    base_die, base_shapes, base_macros = read_layout(options.base, options.macros)
    late_die, late_shapes, late_macros = read_layout(options.late, options.macros)
    faults = []

    if base_die != late_die:
        faults.append("die %s against %s" % (late_die, base_die))

    # Supply wires
    if not base_shapes:
        faults.append("the base has no supply wiring")
    for net in sorted(set(base_shapes) | set(late_shapes)):
        base = base_shapes.get(net, Counter())
        late = late_shapes.get(net, Counter())
        lost = sum((base - late).values())
        added = sum((late - base).values())
        print("supply %-5s %7d wires in the base, %d lost, %d added" % (net, sum(base.values()), lost, added))
        if lost or added:
            faults.append("%s: %d wires lost, %d added" % (net, lost, added))

    # Lanes and SRAMs
    if not base_macros:
        faults.append("the base has no macro matching %s" % " ".join(options.macros))
    for name in sorted(set(base_macros) | set(late_macros)):
        if base_macros.get(name) != late_macros.get(name):
            faults.append("%s: %s against %s" % (name, late_macros.get(name), base_macros.get(name)))
    print("macros %d in the base, %d in the late layout" % (len(base_macros), len(late_macros)))

    for fault in faults:
        print("differs: " + fault)
    print("frozen_compare: %s, %s against %s" % ("FAIL" if faults else "PASS", options.late, options.base))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
