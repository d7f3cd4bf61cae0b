#!/usr/bin/env python3
# ==========================================================================
# patch_netlist.py  synthesized patch logic as a Tcl cell list
# ==========================================================================

import argparse
import re
import sys


def expand(declaration):
    match = re.match(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", declaration, re.S)
    kind, high, low, names = match.groups()
    for name in (name.strip() for name in names.split(",")):
        if high is None:
            yield kind, name
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                yield kind, "%s[%d]" % (name, index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
    body = re.search(r"\bmodule\s+%s\b.*?;(.*?)\bendmodule\b" % re.escape(options.top), text, re.S)
    if not body:
        sys.exit("patch_netlist: no module %s in %s" % (options.top, options.netlist))

    ports = {}
    alias = {}
    cells = []
    for statement in (part.strip() for part in body.group(1).split(";")):
        if not statement:
            continue
        if re.match(r"^(input|output|wire)\b", statement):
            for kind, name in expand(statement):
                if kind != "wire":
                    ports[name] = kind
            continue
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            alias[assign.group(1)] = assign.group(2)
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            sys.exit("patch_netlist: statement not understood: %s" % statement[:80])
        master, name, connections = cell.groups()
        pins = re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", connections)
        cells.append((master, name.lstrip("\\"), pins))

    def root(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    with open(options.out, "w") as out:
        out.write("# written by scripts/patch_netlist.py from %s\n" % options.netlist)
        out.write("set patch_ports {\n")
        for name, kind in sorted(ports.items()):
            out.write("  {%s %s %s}\n" % (name, kind, root(name)))
        out.write("}\nset patch_cells {\n")
        for master, name, pins in cells:
            joined = " ".join("%s %s" % (pin, root(net) if net else "{}") for pin, net in pins)
            out.write("  {%s %s {%s}}\n" % (name, master, joined))
        out.write("}\n")
    print("patch_netlist: %d cells, %d ports" % (len(cells), len(ports)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
