#!/usr/bin/env python3
# ==========================================================================
# drop_outputs.py  top outputs left out of a netlist comparison
# ==========================================================================

# The named outputs of the top module become internal wires, so that an
# equivalence check leaves them out. Scan outputs serve only in test.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(options.top), text, re.S)
    if not header:
        sys.exit("drop_outputs: no module %s in %s" % (options.top, options.netlist))
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in options.ports if port not in names]
    if missing:
        sys.exit("drop_outputs: %s has no port %s" % (options.top, " ".join(missing)))
    kept = [name for name in names if name not in options.ports]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    for port in options.ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = pattern.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit("drop_outputs: no output declaration of %s" % port)

    with open(options.out, "w") as handle:
        handle.write(text)
    print("drop_outputs: %s without %s" % (options.out, " ".join(options.ports)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
