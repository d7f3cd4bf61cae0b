#!/usr/bin/env python3
# ==========================================================================
# feed_points.py  top supply feed points from the M7 straps
# ==========================================================================

import argparse
import re
import sys

BEGIN = "# feed points begin (written by scripts/feed_points.py)"
END = "# feed points end"
HALF_PAD_UM = 0.272


def m7_straps(def_text, net):
    """Upright M7 stripes of one special net, as (x, y0, y1) in microns."""
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if not units or not section:
        raise ValueError("no units or no SPECIALNETS section")
    scale = float(units.group(1))
    body = re.search(r"^\s*- %s\b(.*?);\s*$" % net, section.group(1), re.S | re.M)
    if not body:
        raise ValueError("no special net %s" % net)
    straps = []
    pattern = r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
    for x0, y0, x1, y1 in re.findall(pattern, body.group(1)):
        if x1 not in ("*", x0):
            continue
        straps.append((int(x0) / scale, int(y0) / scale, int(y1) / scale))
    if not straps:
        raise ValueError("no upright M7 stripes on %s" % net)
    return sorted(set(straps))


def points(straps, first, pitch):
    found = []
    top = max(y1 for _, _, y1 in straps)
    rows = []
    y = first
    while y < top:
        rows.append(y)
        y += pitch
    for y in rows:
        for x, y0, y1 in straps:
            if y0 <= y - HALF_PAD_UM and y + HALF_PAD_UM <= y1:
                found.append((x, y))
    return found


def block(net, found):
    lines = ["sources.%s = [" % net]
    rows = sorted({y for _, y in found})
    for y in rows:
        entries = ['["M7", %.3f, %.2f]' % (x, y) for x, row in found if row == y]
        lines.append("  " + ", ".join(entries) + ",")
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the top's feed points into its sign-off configuration.")
    parser.add_argument("--def", dest="def_file", required=True, help="top DEF with its power grid")
    parser.add_argument("--toml", required=True, help="configuration whose marked block is rewritten")
    parser.add_argument("--first", type=float, required=True, help="first M8 strap, y in um")
    parser.add_argument("--pitch", type=float, required=True, help="M8 strap pitch in um")
    parser.add_argument("--check", action="store_true", help="compare the block with the DEF, write nothing")
    options = parser.parse_args()

    try:
        with open(options.def_file) as handle:
            def_text = handle.read()
        lines = [BEGIN]
        counts = []
        for net in ("VDD", "VSS"):
            found = points(m7_straps(def_text, net), options.first, options.pitch)
            if not found:
                raise ValueError("no feed point lies on an M7 strap of %s" % net)
            counts.append("%s %d" % (net, len(found)))
            lines += block(net, found)
        lines.append(END)
        with open(options.toml) as handle:
            toml = handle.read()
        pattern = re.compile(r"^%s\n.*?^%s\n" % (re.escape(BEGIN), re.escape(END)), re.S | re.M)
        if not pattern.search(toml):
            raise ValueError("%s has no feed point block" % options.toml)
        written = pattern.sub(lambda match: "\n".join(lines) + "\n", toml)
    except (OSError, ValueError) as problem:
        print("feed_points: FAIL: %s" % problem)
        return 1

    if options.check:
        if written != toml:
            print("feed_points: FAIL: the feed points in %s differ from the M7 straps of %s"
                  % (options.toml, options.def_file))
            return 1
        print("feed_points: PASS: %s, %s matches %s" % (", ".join(counts), options.toml, options.def_file))
        return 0
    toml = written

    with open(options.toml, "w") as handle:
        handle.write(toml)
    print("feed_points: %s, %s" % (", ".join(counts), options.toml))
    return 0


if __name__ == "__main__":
    sys.exit(main())
