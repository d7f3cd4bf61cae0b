#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py  sign-off power by unit and register bank
# ==========================================================================

import argparse
import json
import os
import re
import sys

GROUPS = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
    ("pad_power_mw", "Pad"),
]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_CELLS = r"^(ASYNC_)?(DFF|SDF|DHL|DLL)"
TIMESCALE_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class BreakdownError(Exception):
    pass


# ------------------------------------------------------------------------
# Sign-off output
# ------------------------------------------------------------------------

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error.strerror))
    except ValueError as error:
        raise BreakdownError("%s is not JSON (%s)" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError("%s has no figures" % path)
    for name, _ in GROUPS + [("workload_ns", "")]:
        if not isinstance(figures.get(name), (int, float)):
            raise BreakdownError("%s lacks the figure %s" % (path, name))
    return report.get("name", "?"), figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    instances = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != INSTANCE_COLUMNS:
                raise BreakdownError("%s:1: header is not %s" % (path, " ".join(INSTANCE_COLUMNS)))
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(INSTANCE_COLUMNS) or not fields[0] or not fields[1]:
                    raise BreakdownError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
                try:
                    watts = [float(field) for field in fields[2:]]
                except ValueError:
                    raise BreakdownError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
                if any(value != value or value < 0 for value in watts):
                    raise BreakdownError("%s:%d: power is not a number of watts" % (path, number))
                instances.append((fields[0], fields[1], [value * 1e3 for value in watts]))
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error.strerror))
    if not instances:
        raise BreakdownError("%s lists no instance" % path)
    return instances


def parse_stated(values, what):
    """CELL=MW pairs of --macro-mw, or CELL=FOLDER pairs of --block."""
    pairs = {}
    for value in values:
        cell, _, right = value.partition("=")
        if not cell or not right:
            raise BreakdownError("%s %s is not CELL=VALUE" % (what, value))
        pairs[cell] = right
    return pairs


# ------------------------------------------------------------------------
# Units and banks
# ------------------------------------------------------------------------

def hierarchy(name):
    return re.split(r"[./]", name.lstrip("\\"))


def unit_of(name):
    """A cell at the block's own level has no unit. It is grouped by the
    stem of its name (rebuffer, hold, clkbuf_leaf, _N_ for the numbered
    cells of synthesis) and marked with a star."""
    parts = hierarchy(name)
    if len(parts) > 1:
        return parts[0]
    stem = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", parts[0])
    return (stem.group(0) if stem else re.sub(r"\d+", "N", parts[0])) + "*"


def bank_of(name, words=False):
    """u_input.stage_edge[3][17]$_DFFE_PP_ gives the bank u_input.stage_edge,
    or the word u_input.stage_edge[3]."""
    bank = name.lstrip("\\").split("$")[0].replace("/", ".")
    bank = re.sub(r"_reg(\[\d+\])?$", r"\1", bank)
    if words:
        return re.sub(r"\[\d+\]$", "", bank)
    return re.sub(r"\[\d+\]", "", bank)


def sum_units(instances, stated, register_cells):
    units = {}
    pattern = re.compile(register_cells)
    for name, cell, power in instances:
        # A macro or block at the own level is a unit of its own
        key = name if cell in stated and len(hierarchy(name)) == 1 else unit_of(name)
        unit = units.setdefault(key, {"instances": 0, "registers": 0, "power": [0.0] * 4, "stated": 0.0})
        unit["instances"] += 1
        unit["registers"] += bool(pattern.search(cell))
        unit["power"] = [total + value for total, value in zip(unit["power"], power)]
        if cell in stated:
            unit["stated"] += stated[cell]
    return units


def sum_banks(instances, register_cells, words):
    banks = {}
    pattern = re.compile(register_cells)
    for name, cell, power in instances:
        if not pattern.search(cell):
            continue
        bank = banks.setdefault(bank_of(name, words), {"registers": 0, "power": 0.0})
        bank["registers"] += 1
        bank["power"] += power[3]
    if not banks:
        raise BreakdownError("no instance is a register cell (%s)" % register_cells)
    return banks


# ------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------

def clock_of(bank, clocks):
    """The clock of the longest unit prefix that names the bank, else the
    block's clock."""
    best = ""
    for prefix in clocks:
        if prefix and (bank == prefix or bank.startswith(prefix + ".")) and len(prefix) > len(best):
            best = prefix
    return clocks[best]


def read_activity(path, scope, clocks, banks, words, from_ns, to_ns):
    """Counts, for each bank, the cycles of its clock in which any of its
    bits differs between two rising edges. The values are taken after every
    change at an edge's time step, which in a run without delays holds the
    registers' new values."""
    prefix = scope.split(".") if scope else []
    domains = {net: {"banks": set(), "code": None, "dirty": set(), "sampled": {}, "cycles": -1,
                     "rose": False, "value": None, "first_ns": None, "last_ns": None}
               for net in set(clocks.values())}
    for bank in banks:
        domains[clock_of(bank, clocks)]["banks"].add(bank)
    codes = {}
    clock_codes = {}
    stack = []
    scale = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        number = 0
        header = []

        # Header
        for line in handle:
            number += 1
            header.append(line)
            text = " ".join(header).split()
            if not text or text[-1] != "$end":
                continue
            header = []
            if text[0] == "$scope" and len(text) >= 4:
                stack.append(text[2])
            elif text[0] == "$upscope":
                if not stack:
                    raise BreakdownError("%s:%d: $upscope without a scope" % (path, number))
                stack.pop()
            elif text[0] == "$timescale":
                match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", " ".join(text[1:-1]))
                if not match:
                    raise BreakdownError("%s:%d: cannot parse the timescale" % (path, number))
                scale = int(match.group(1)) * TIMESCALE_NS[match.group(2)]
            elif text[0] == "$var":
                if len(text) < 6:
                    raise BreakdownError("%s:%d: cannot parse '%s'" % (path, number, " ".join(text)))
                if stack[:len(prefix)] != prefix:
                    continue
                # A word of one bit is dumped as its own variable, but it
                # has no bit index in the netlist.
                full = ".".join(stack[len(prefix):] + [text[4]])
                name = re.sub(r"\[[^\]]*\]", "", full)
                if words:
                    name = full if full in banks else re.sub(r"\[\d+\]$", "", full)
                if name in domains and domains[name]["code"] is None:
                    domains[name]["code"] = text[3]
                    clock_codes.setdefault(text[3], []).append(domains[name])
                if name in banks:
                    codes.setdefault(text[3], []).append((domains[clock_of(name, clocks)], name))
            elif text[0] == "$enddefinitions":
                break
        else:
            raise BreakdownError("%s ends before $enddefinitions" % path)
        if scale is None:
            raise BreakdownError("%s has no timescale" % path)
        for net, domain in domains.items():
            if domain["code"] is None:
                raise BreakdownError("%s has no clock %s under %s" % (path, net, scope or "the top"))
        traced = {name for entries in codes.values() for _, name in entries}
        if not traced:
            raise BreakdownError("%s holds no register bank under %s" % (path, scope or "the top"))

        # Value changes
        current = {}
        loads = dict.fromkeys(traced, 0)
        time_ns = 0.0

        # The first edge of a clock only sets the values that the next one
        # is compared with.
        def sample(domain):
            changed = set()
            for code in domain["dirty"]:
                if current[code] != domain["sampled"].get(code):
                    domain["sampled"][code] = current[code]
                    changed.update(name for owner, name in codes[code] if owner is domain)
            domain["dirty"].clear()
            domain["cycles"] += 1
            if domain["cycles"] > 0:
                for name in changed:
                    loads[name] += 1

        for line in handle:
            number += 1
            if not line or line[0] in "\n$":
                continue
            first = line[0]
            if first == "#":
                for domain in domains.values():
                    if domain["rose"]:
                        sample(domain)
                        domain["rose"] = False
                try:
                    time_ns = int(line[1:]) * scale
                except ValueError:
                    raise BreakdownError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
                continue
            if first in "bBrR":
                value, _, code = line[1:].rstrip("\n").partition(" ")
                if not code:
                    raise BreakdownError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            elif first in "01xXzZ":
                value, code = first, line[1:].rstrip("\n")
            else:
                raise BreakdownError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            for domain in clock_codes.get(code, ()):
                if value == "1" and domain["value"] == "0" and from_ns <= time_ns <= to_ns:
                    domain["rose"] = True
                    if domain["first_ns"] is None:
                        domain["first_ns"] = time_ns
                    domain["last_ns"] = time_ns
                domain["value"] = value
            if code in codes:
                current[code] = value
                for domain, _ in codes[code]:
                    domain["dirty"].add(code)
        for domain in domains.values():
            if domain["rose"]:
                sample(domain)
    for net, domain in domains.items():
        if domain["banks"] and domain["cycles"] < 1:
            raise BreakdownError("%s has fewer than two rising edges of %s in the window" % (path, net))
    return {"loads": loads, "domains": domains}


# ------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------

def print_table(title, header, rows, rst, note=None):
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    if rst:
        rule = "  ".join("=" * width for width in widths)
        print(title)
        print()
        print(rule)
        print(line(header))
        print(rule)
        for row in rows:
            print(line(row))
        print(rule)
    else:
        print(title)
        print(line(header))
        print("  ".join("-" * width for width in widths))
        for row in rows:
            print(line(row))
    if note:
        print()
        print(note)
    print()


def mw(value):
    return "%.3f" % (value + 0.0 if abs(value) >= 5e-4 else 0.0)


def percent(part, whole):
    return "%.1f" % (100.0 * part / whole + 0.0 if abs(part / whole) >= 5e-4 else 0.0) if whole else "--"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit and register bank.")
    parser.add_argument("folder", help="sign-off output folder, the --out of its run")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that the configuration adds to each instance of a macro")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="hardened block whose own sign-off run gives each instance's power")
    parser.add_argument("--banks", type=int, default=25, help="banks in the power table (0 for all)")
    parser.add_argument("--words", action="store_true",
                        help="group registers by RTL word, such as u_input.stage_edge[3], in place of banks")
    parser.add_argument("--register-cells", default=REGISTER_CELLS, help="pattern of register cell names")
    parser.add_argument("--vcd", help="workload dump for the load fraction of each bank")
    parser.add_argument("--scope", default="", help="instance of the block in the dump, such as esu_tb.dut.u_lane0")
    parser.add_argument("--clock", action="append", default=[], metavar="[UNIT=]NET",
                        help="clock net in that scope, clk unless given, or the clock of one unit's banks")
    parser.add_argument("--from-ns", type=float, default=0.0, help="start of the counted window")
    parser.add_argument("--to-ns", type=float, default=float("inf"), help="end of the counted window")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText tables")
    options = parser.parse_args()

    try:
        name, figures = read_figures(options.folder)
        instances = read_instances(options.folder)

        # Stated macro and block power
        stated = {cell: float(value) for cell, value in parse_stated(options.macro_mw, "--macro-mw").items()}
        for cell, folder in parse_stated(options.block, "--block").items():
            stated[cell] = read_figures(folder)[1]["power_mw"]
        units = sum_units(instances, stated, options.register_cells)
        banks = sum_banks(instances, options.register_cells, options.words)
        clocks = {"": "clk"}
        for value in options.clock:
            unit, _, net = value.rpartition("=")
            if not net:
                raise BreakdownError("--clock %s names no net" % value)
            clocks[unit] = net
        activity = None
        if options.vcd:
            activity = read_activity(options.vcd, options.scope, clocks, banks, options.words,
                                     options.from_ns, options.to_ns)
    except BreakdownError as error:
        sys.exit("power_breakdown: FAIL, %s" % error)

    total = figures["power_mw"]
    listed = sum(power[3] for _, _, power in instances)
    stated_total = sum(unit["stated"] for unit in units.values())
    unexplained = total - listed - stated_total

    # A top whose run found no report of its block counts the block at its
    # Liberty power alone, so the stated power is then missing from the total.
    if unexplained < -0.001 * total - 5e-4:
        sys.exit("power_breakdown: FAIL, report.json counts %.3f mW less than instances.tsv and the stated "
                 "power (%s), so the run did not add that power" % (-unexplained, ", ".join(sorted(stated))))
    sequential = figures["sequential_power_mw"]

    # Groups of the report
    rows = [[label, mw(figures[key]), percent(figures[key], total)] for key, label in GROUPS]
    print_table("Power groups of %s, %.1f ns of workload" % (name, figures["workload_ns"]),
                ["Group", "mW", "% of total"], rows, options.rst,
                "Internal, switching and leakage add up to the total, and so do clock, sequential, "
                "combinational, macro and pad.")

    # Units
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -(item[1]["power"][3] + item[1]["stated"])):
        internal, switching, leakage, own = entry["power"]
        rows.append([unit, "{:,}".format(entry["instances"]), "{:,}".format(entry["registers"]),
                     mw(internal), mw(switching), mw(leakage),
                     mw(entry["stated"]) if entry["stated"] else "--",
                     mw(own + entry["stated"]), percent(own + entry["stated"], total)])
    rows.append(["not in instances.tsv", "", "", "", "", "", mw(unexplained), mw(unexplained),
                 percent(unexplained, total)])
    rows.append(["report total", "{:,}".format(len(instances)), "{:,}".format(sum(b["registers"] for b in banks.values())),
                 "", "", "", "", mw(total), "100.0"])
    print_table("Power by unit of %s" % name,
                ["Unit", "Instances", "Registers", "Internal mW", "Switching mW", "Leakage mW",
                 "Stated mW", "Total mW", "%"], rows, options.rst,
                "A starred unit gathers the cells at the block's own level by the stem of their "
                "name. Stated power is what the configuration adds to a macro or hardened block "
                "beyond its Liberty figures; what is still missing from instances.tsv stands in "
                "its own row.")

    # Register banks
    kind = "word" if options.words else "bank"
    ranked = sorted(banks.items(), key=lambda item: (-item[1]["power"], item[0]))
    shown = ranked if options.banks <= 0 else ranked[:options.banks]
    rows = [[bank, "{:,}".format(entry["registers"]), mw(entry["power"]), percent(entry["power"], sequential)]
            for bank, entry in shown]
    rest = ranked[len(shown):]
    if rest:
        rows.append(["%d more %ss" % (len(rest), kind), "{:,}".format(sum(entry["registers"] for _, entry in rest)),
                     mw(sum(entry["power"] for _, entry in rest)),
                     percent(sum(entry["power"] for _, entry in rest), sequential)])
    registers_power = sum(entry["power"] for entry in banks.values())
    rows.append(["all %ss" % kind, "{:,}".format(sum(entry["registers"] for entry in banks.values())),
                 mw(registers_power), percent(registers_power, sequential)])
    print_table("Register %ss of %s by power" % (kind, name),
                [kind.capitalize(), "Registers", "mW", "% of sequential"], rows, options.rst,
                "A bank is one RTL register, all its bits and entries together, and a word one "
                "entry of it. Its power is that of its register cells alone, without the clock "
                "tree or the logic that feeds them.")

    # Load fraction
    if activity:
        rows = []
        for bank, entry in ranked:
            domain = activity["domains"][clock_of(bank, clocks)]
            loads = activity["loads"].get(bank)
            rows.append([bank, "{:,}".format(entry["registers"]), mw(entry["power"]), clock_of(bank, clocks),
                         "not in dump" if loads is None else "{:,}".format(loads),
                         "--" if loads is None else percent(loads, domain["cycles"])])
        spans = ["%s cycles of %s from %.1f to %.1f ns" % (
                     "{:,}".format(domain["cycles"]), net, domain["first_ns"], domain["last_ns"])
                 for net, domain in sorted(activity["domains"].items()) if domain["banks"]]
        missing = sorted(bank for bank in banks if bank not in activity["loads"])
        note = ("%s. A %s loads in a cycle of its clock when any of its bits differs between "
                "two rising edges." % (", ".join(spans), kind))
        print_table("Cycles in which each register %s of %s loads new data" % (kind, name),
                    [kind.capitalize(), "Registers", "mW", "Clock", "Cycles loaded", "% of cycles"],
                    rows, options.rst, note)
        if missing:
            sys.exit("power_breakdown: FAIL, %d of %d %ss are not in %s under %s: %s" % (
                len(missing), len(banks), kind, options.vcd, options.scope or "the top",
                ", ".join(missing[:5])))


if __name__ == "__main__":
    main()
