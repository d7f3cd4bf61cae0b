#!/usr/bin/env python3
# ==========================================================================
# path_groups.py  worst setup slack by path class of a level
# ==========================================================================
"""Sort the endpoint summary of scripts/path_groups.tcl into path classes."""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+(-?\d+(?:\.\d+)?)$")

# Classes by level, first match wins: name, start pattern, end pattern.
# A start that is a port has no '/'.
CLASSES = {
    "esu_lane": [
        ("beat and settings inputs", r"^(beat_|cfg_)", r""),
        ("handshake, reset and scan inputs", r"^(part_ready|rst_n|scan_in)", r""),
        ("outputs", r"/", r"^[^/]+$"),
        ("staging store entries", r"/", r"^u_input\.g_entry\[\d+\]\.entry_body"),
        ("accumulate loop", r"^u_accum\.", r"^u_accum\.(feature_sum|weight_sum)"),
        ("other registers", r"/", r""),
    ],
    "esu": [
        ("south inputs", r"^edge_", r""),
        ("result_ready", r"^result_ready$", r""),
        ("north inputs", r"^node_", r""),
        ("other inputs", r"^[^/]+$", r""),
        ("top to lane", r"/", r"^u_lane\d+/"),
        ("lane to top", r"^u_lane\d+/", r""),
        ("settings apply", r"/", r"^u_settings\.(hold_assign|cfg_threshold|cfg_leaky_slope|cfg_keep_whole)"),
        ("outputs", r"/", r"^[^/]+$"),
        ("top registers", r"/", r""),
    ],
}
CLASSES["esu_late"] = CLASSES["esu"]


def read_summary(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith(("Startpoint", "---")):
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"path_groups: FAIL, unparsed line in {path}: {text}")
            rows.append((match.group(1), match.group(3), float(match.group(5))))
    if not rows:
        sys.exit(f"path_groups: FAIL, no endpoint in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    worst = {}
    for start, end, slack in read_summary(arguments.summary):
        for name, start_pattern, end_pattern in CLASSES[arguments.level]:
            if re.search(start_pattern, start) and re.search(end_pattern, end):
                if name not in worst or slack < worst[name][0]:
                    worst[name] = (slack, start, end, worst.get(name, (0, 0, 0, 0))[3] + 1)
                else:
                    worst[name] = worst[name][:3] + (worst[name][3] + 1,)
                break
        else:
            sys.exit(f"path_groups: FAIL, no class for {start} to {end}")

    print(f"{'class':34s} {'endpoints':>9s} {'slack (ps)':>10s}  worst path")
    for name, *_ in CLASSES[arguments.level]:
        if name in worst:
            slack, start, end, count = worst[name]
            print(f"{name:34s} {count:9d} {slack:10.1f}  {start} to {end}")
        else:
            print(f"{name:34s} {0:9d} {'--':>10s}")


if __name__ == "__main__":
    main()
