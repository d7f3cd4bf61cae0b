#!/usr/bin/env python3
# ==========================================================================
# signoff_summary.py  one table of a sign-off run's figures per level
# ==========================================================================
#
# Reads build/signoff/NAME/report.json of each level named and prints the
# verdict, slack per mode and corner, and the layout figures, as the run
# records in runs/ quote them. A level without a report, or a report that
# lacks a figure, fails.

import argparse
import json
import sys

MODES = (("func", ("SS", "TT", "FF")), ("shift", ("SS", "TT", "FF")))

ROWS = [
    ("Cells synth / placed", lambda f: "%s / %s" % (count(f, "synth_cells"), count(f, "placed_cells"))),
    ("Die area um2", lambda f: "%.1f" % f["die_area_um2"]),
    ("Die width x height um", lambda f: "%.3f x %.3f" % (f["die_width_um"], f["die_height_um"])),
    ("Utilization placed %", lambda f: "%.1f" % f["utilisation_pct"]),
    ("Router violations", lambda f: count(f, "router_violations")),
    ("DRC violations", lambda f: count(f, "drc_violations")),
    ("IR drop %", lambda f: "%.2f" % f["ir_drop_pct"]),
    ("Power mW", lambda f: "%.1f" % f["power_mw"]),
    ("Wire length um", lambda f: count(f, "wire_length_um")),
    ("Lines, branches %", lambda f: "%.1f, %.1f" % (f["lines_percent"], f["branches_percent"])),
    ("Mutants, control %", lambda f: "%.1f, %.1f" % (f["mutants_percent"], f["control_mutants_percent"])),
    ("Edges a cycle", lambda f: "%.4f" % f["bench_edges_per_cycle"]),
    ("Unsplit latency", lambda f: "%d" % f["bench_unsplit_latency_cycles"]),
]


def optional(value, figures):
    """A figure that a level does not measure (the lane has no unsplit
    latency) is shown as --."""
    try:
        return value(figures)
    except KeyError:
        return "--"


def count(figures, name):
    return "{:,}".format(int(round(figures[name])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="folder of the runs")
    parser.add_argument("names", nargs="+", help="levels, such as esu_lane esu esu_late")
    options = parser.parse_args()

    reports = {}
    for name in options.names:
        try:
            with open("%s/%s/report.json" % (options.signoff, name)) as handle:
                reports[name] = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit("signoff_summary: FAIL, no report of %s (%s)" % (name, error))

    table = [("Figure",) + tuple(options.names)]
    table.append(("Verdict",) + tuple(reports[name]["verdict"] for name in options.names))
    try:
        for mode, corners in MODES:
            for kind in ("setup", "hold"):
                for corner in corners:
                    key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
                    table.append(("%s WNS %s %s ps" % (kind.capitalize(), mode, corner),) + tuple(
                        "%+.1f" % (1000 * reports[name]["figures"][key]) for name in options.names))
        table.append(("TNS ps",) + tuple(
            "0" if all(value >= 0 for key, value in reports[name]["figures"].items()
                       if key.startswith(("setup_slack_", "hold_slack_"))) else "negative, see report"
            for name in options.names))
        for label, value in ROWS:
            table.append((label,) + tuple(optional(value, reports[name]["figures"]) for name in options.names))
    except KeyError as error:
        sys.exit("signoff_summary: FAIL, a report lacks the figure %s" % error)

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
