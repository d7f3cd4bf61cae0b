#!/usr/bin/env python3
# ==========================================================================
# check_outline.py  die ratio and grid of a floorplan
# ==========================================================================

import argparse
import re
import sys


def read_die(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit("check_outline: FAIL, no UNITS or DIEAREA in %s" % path)
    return int(units.group(1)), [int(value) for value in die.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ratio", required=True, help="width:height, for example 2:1")
    parser.add_argument("--site", type=float, default=0.054)
    parser.add_argument("--row", type=float, default=0.27)
    options = parser.parse_args()

    ratio_width, ratio_height = (int(value) for value in options.ratio.split(":"))
    dbu, (x0, y0, x1, y1) = read_die(options.def_file)
    width, height = x1 - x0, y1 - y0
    site, row = round(options.site * dbu), round(options.row * dbu)

    checks = [
        ("origin", (x0, y0) == (0, 0), "die origin at %d %d" % (x0, y0)),
        ("sites", width % site == 0, "width %.3f um is %.3f sites" % (width / dbu, width / site)),
        ("rows", height % row == 0, "height %.3f um is %.3f rows" % (height / dbu, height / row)),
        ("ratio", width * ratio_height == height * ratio_width,
         "width over height %.6f, target %d:%d" % (width / height, ratio_width, ratio_height)),
    ]
    failed = 0
    for name, ok, text in checks:
        print("%-6s %-4s %s" % (name, "ok" if ok else "FAIL", text))
        failed += not ok
    print("check_outline: %s, die %.3f x %.3f um, %.1f um2, %s" % (
        "FAIL" if failed else "pass", width / dbu, height / dbu, width * height / dbu / dbu, options.def_file))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
