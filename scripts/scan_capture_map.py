#!/usr/bin/env python3
# ==========================================================================
# scan_capture_map.py  scan-in sources of chosen flops in a netlist
# ==========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PASS_CELL = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class NetlistError(Exception):
    pass


def statements(text, top):
    """Statements of the top module, without comments."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not body:
        raise NetlistError("no module %s" % top)
    return [part.strip() for part in body.group(1).split(";") if part.strip()]


def bits(connection):
    """Nets of a pin connection, most significant first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in connection[1:-1].split(",")]
    return [connection]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    inputs = set()
    instances = {}
    for statement in statements(text, top)[1:]:
        declaration = re.match(r"^input\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            name = declaration.group(4)
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    inputs.add("%s[%d]" % (name, index))
            else:
                inputs.add(name)
            continue
        if re.match(r"^(output|wire|inout|supply0|supply1)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError("unparsed statement: %s" % statement[:120])
        cell, name, pins = match.groups()
        instances[name] = (cell, {pin: bits(net) for pin, net in PIN.findall(pins)})
    return inputs, instances


def drivers(instances):
    """The one driver of each net, as (instance, pin name)."""
    found = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if SCAN_FLOP.match(cell):
                outputs = {"QN"}
            elif PASS_CELL.match(cell) or INVERT_CELL.match(cell):
                outputs = {"Y"}
            elif cell == "esu_lane":
                outputs = {"scan_out"}
            else:
                outputs = {"Y", "QN", "CON", "SN", "GCLK", "H", "L"}
            if pin not in outputs:
                continue
            for position, net in enumerate(nets):
                label = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - position)
                if net in found:
                    raise NetlistError("net %s has two drivers" % net)
                found[net] = (name, label)
    return found


def trace(net, inputs, instances, driven):
    """Walk back from a scan-in net to the chain element that drives it."""
    inversions = 0
    for _ in range(64):
        if net in inputs:
            return net, net, inversions
        if net not in driven:
            raise NetlistError("net %s has no driver" % net)
        name, pin = driven[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return net, name, inversions
        if cell == "esu_lane" and pin.startswith("scan_out"):
            return net, "%s %s" % (name, pin), inversions
        if PASS_CELL.match(cell) or INVERT_CELL.match(cell):
            if INVERT_CELL.match(cell):
                inversions += 1
            net = pins["A"][0]
            continue
        raise NetlistError("net %s is driven by %s pin %s (%s), not by a chain element" % (net, name, pin, cell))
    raise NetlistError("no chain element within 64 cells of %s" % net)


def reference(prefix, net):
    if net.startswith("\\"):
        return "%s.%s " % (prefix, net)
    return "%s.%s" % (prefix, net)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="esu")
    parser.add_argument("--flops", required=True, nargs="+", help="instance name prefixes, such as u_settings.captured_word")
    parser.add_argument("--scope", required=True, help="hierarchical name of the design in the bench")
    parser.add_argument("--clock", required=True, help="hierarchical name of the bench's scan clock")
    parser.add_argument("--enable", required=True, help="hierarchical name of the bench's scan enable")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        inputs, instances = read_netlist(args.netlist, args.top)
        driven = drivers(instances)
        # Clock gates and other cells under a prefix are passed over, and
        # a named flop that is no scan flop still fails below.
        chosen = sorted(name for name in instances if plain(name).startswith(tuple(args.flops))
                        and (SCAN_FLOP.match(instances[name][0]) or re.match(r"^(DFF|DHL|DLL)", instances[name][0])))
        if not chosen:
            raise NetlistError("no instance named %s* in %s" % (" or ".join(args.flops), args.netlist))
        lines = []
        for index, name in enumerate(chosen):
            cell, pins = instances[name]
            if not SCAN_FLOP.match(cell):
                raise NetlistError("%s is a %s, not a scan flop" % (plain(name), cell))
            for pin in ("SI", "SE", "D", "QN"):
                if pin not in pins or len(pins[pin]) != 1:
                    raise NetlistError("%s has no single net on %s" % (plain(name), pin))
            source_net, source, inversions = trace(pins["SI"][0], inputs, instances, driven)
            print("%-36s SI from %-36s %d inversions" % (plain(name), plain(source), inversions))
            lines += [
                "  esu_scan_capture_check #(",
                '    .FLOP     ("%s"),' % plain(name),
                '    .SOURCE   ("%s"),' % plain(source),
                "    .INVERTED (1'b%d)" % (inversions % 2),
                "  ) u_flop%d (" % index,
                "    .scan_clock  (%s)," % args.clock,
                "    .scan_enable (%s)," % args.enable,
                "    .source      (%s)," % reference(args.scope, source_net),
                "    .functional  (%s)," % reference(args.scope, pins["D"][0]),
                "    .loaded_n    (%s)" % reference(args.scope, pins["QN"][0]),
                "  );",
                "",
            ]
    except (NetlistError, OSError) as error:
        print("scan_capture_map: FAIL: %s" % error, file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("// Written by scripts/scan_capture_map.py from %s\n\n" % args.netlist)
        handle.write("module esu_scan_capture_map;\n\n")
        handle.write("\n".join(lines))
        handle.write("endmodule\n")
    print("scan_capture_map: %d flops in %s" % (len(chosen), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
