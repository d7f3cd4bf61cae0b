#!/usr/bin/env python3
# ==========================================================================
# signoff_excerpt.py  short excerpt of a sign-off run for runs/
# ==========================================================================
#
# Writes the check lines and the verdict of one level's console log, and
# the setup and hold items per mode and corner from its report.json, under
# a header that names the run. A log without a verdict, or a report
# without slack items, fails.

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="console log of the run")
    parser.add_argument("--report", required=True, help="its report.json")
    parser.add_argument("--name", required=True, help="level, such as esu")
    parser.add_argument("--title", required=True, help="first line: run, commit and how it ran")
    options = parser.parse_args()

    with open(options.log) as handle:
        lines = handle.read().splitlines()
    # The console log may hold several levels: keep the part of this one.
    start = [index for index, line in enumerate(lines)
             if re.match(r"signoff \S+: %s \(" % re.escape(options.name), line)]
    if not start:
        sys.exit("signoff_excerpt: FAIL, no run of %s in %s" % (options.name, options.log))
    part = []
    for line in lines[start[-1]:]:
        if re.match(r"(PASS|FAIL|N/A|OPEN|SKIP) ", line) or re.match(r"\s+fail ", line) \
                or line.startswith("figures: "):
            part.append(line)
        if line.startswith("SIGNOFF "):
            part.append(line)
            break
    else:
        sys.exit("signoff_excerpt: FAIL, the run of %s has no verdict" % options.name)

    with open(options.report) as handle:
        report = json.load(handle)
    items = [item for item in report["checks"].get("slack", {}).get("items", [])
             if item["name"].split("/")[0] in ("setup", "hold")]
    if not items:
        sys.exit("signoff_excerpt: FAIL, %s has no setup or hold items" % options.report)

    print(options.title)
    print("(written by scripts/signoff_excerpt.py from the console log and report.json)")
    print()
    print("\n".join(part))
    print()
    print("Worst setup and hold path per mode and corner (slack check)")
    print()
    for item in items:
        print("%-16s %s" % (item["name"], item["text"]))


if __name__ == "__main__":
    main()
