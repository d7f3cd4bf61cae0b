#!/usr/bin/env python3
# ==========================================================================
# esu_top_lane_abstract.py  interim lane LEF and Liberty for the top
# ==========================================================================
"""Writes the LEF and Liberty that stand in for esu_lane at the top."""

import argparse
import re
import sys
from pathlib import Path

SOUTH_PREFIXES = ("clk", "rst_n", "beat_", "cfg_", "credit_", "scan_")
NORTH_PREFIXES = ("part_",)

M3_PITCH = 0.036
M3_OFFSET = 0.009
M5_PITCH = 0.048
M5_OFFSET = 0.012
EDGE_MARGIN = 2.0
PIN_DEPTH = 0.288
EDGE_STRIP = 0.6

# Lane grid: M5 pairs of 0.12 um straps, 0.072 um apart, every 5.4 um
# from 0.3 um inside the 2.16 um core margin.
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 5.4
STRAP_START = 2.46


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def read_ports(rtl, parameters):
    text = Path(rtl).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"module\s+esu_lane\b(.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"no module esu_lane in {rtl}")
    ports = []
    pattern = re.compile(
        r"\b(input|output)\s+(?:wire\s+|logic\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?(\w+)")
    for direction, msb, lsb, name in pattern.findall(header.group(1)):
        width = 1
        if msb:
            width = abs(int(eval(msb, {}, parameters)) - int(eval(lsb, {}, parameters))) + 1
        ports.append((name, direction, width))
    if not ports:
        sys.exit(f"no ports found on esu_lane in {rtl}")
    return ports


def read_outline(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) for value in box.groups())
    return (x1 - x0) / units, (y1 - y0) / units


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def planned_pins(ports, width, height):
    """Pins alternate between M3 and M5, spread evenly over their edge."""
    south = [bit for bit in bits(p for p in ports if p[0].startswith(SOUTH_PREFIXES))]
    north = [bit for bit in bits(p for p in ports if p[0].startswith(NORTH_PREFIXES))]
    other = [p[0] for p in ports if not p[0].startswith(SOUTH_PREFIXES + NORTH_PREFIXES)]
    if other:
        sys.exit(f"no edge assigned to ports {other}")
    pins = []
    for edge, group in (("south", south), ("north", north)):
        step = (width - 2 * EDGE_MARGIN) / max(len(group), 1)
        y0, y1 = (0.0, PIN_DEPTH) if edge == "south" else (height - PIN_DEPTH, height)
        for index, (name, direction) in enumerate(group):
            x = EDGE_MARGIN + (index + 0.5) * step
            if index % 2 == 0:
                layer, centre, wire = "M3", snap(x, M3_PITCH, M3_OFFSET), 0.018
            else:
                layer, centre, wire = "M5", snap(x, M5_PITCH, M5_OFFSET), 0.024
            use = "CLOCK" if name == "clk" else "SIGNAL"
            pins.append((name, direction.upper(), use,
                         [(layer, centre - wire / 2, y0, centre + wire / 2, y1)]))
    used = [(shapes[0][0], round(shapes[0][1], 4), shapes[0][2]) for _, _, _, shapes in pins]
    if len(set(used)) != len(used):
        sys.exit("pins collide on one track: the edge is too short for the ports")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = []
        left = STRAP_START if net == "VDD" else STRAP_START + STRAP_WIDTH + STRAP_SPACING
        while left + STRAP_WIDTH < width - 2.16:
            shapes.append(("M5", left, EDGE_STRIP + 0.4, left + STRAP_WIDTH, height - EDGE_STRIP - 0.4))
            left += STRAP_PITCH
        pins.append((net, "INOUT", use, shapes))
    return pins


def def_pins(def_file):
    """Pins as the lane's own layout places them, supply straps included."""
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.S | re.M).group(1)
    pins = []
    for entry in section.split(";"):
        head = re.search(r"-\s+(\S+)\s.*?\+ DIRECTION (\w+)(?:.*?\+ USE (\w+))?", entry, flags=re.S)
        if not head:
            continue
        name, direction, use = head.group(1), head.group(2), head.group(3) or "SIGNAL"
        if name == "clk":
            use = "CLOCK"
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if place.group(3) != "N":
            sys.exit(f"pin {name} of {def_file} is turned {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, (x + int(a)) / units, (y + int(b)) / units, (x + int(c)) / units, (y + int(d)) / units)
                  for layer, a, b, c, d in re.findall(
                      r"\+ LAYER (\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        pins.append((name, direction, use, shapes))
    return pins


def write_lef(path, pins, width, height):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO esu_lane",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, direction, use, shapes in pins:
        lines.append(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT")
        for layer, x0, y0, x1, y1 in shapes:
            lines.append(f"      LAYER {layer} ;\n        RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;")
        lines.append(f"    END\n  END {name}")

    obstruction = ["  OBS"]
    for layer in ("M1", "M2", "M4", "V1", "V2", "V3", "V4"):
        obstruction.append(f"    LAYER {layer} ;\n      RECT 0 0 {width:.3f} {height:.3f} ;")
    obstruction.append(f"    LAYER M3 ;\n      RECT 0 {EDGE_STRIP:.3f} {width:.3f} "
                       f"{height - EDGE_STRIP:.3f} ;")
    # M5 is blocked between the supply straps, which stay open for the top's vias.
    straps = sorted((x0, x1) for name, _, _, shapes in pins if name in ("VDD", "VSS")
                    for layer, x0, _, x1, _ in shapes if layer == "M5" and x1 - x0 < 1.0)
    left = 0.0
    gaps = []
    for x0, x1 in straps:
        gaps.append((left, x0 - 0.1))
        left = max(left, x1 + 0.1)
    gaps.append((left, width))
    rects = "\n".join(f"      RECT {a:.3f} {EDGE_STRIP:.3f} {b:.3f} {height - EDGE_STRIP:.3f} ;"
                      for a, b in gaps if b > a)
    obstruction.append(f"    LAYER M5 ;\n{rects}")
    obstruction.append("  END")
    lines.extend(obstruction)
    lines.append("END esu_lane\n\nEND LIBRARY\n")
    Path(path).write_text("\n".join(lines))


def write_liberty(path, ports, area, period, input_budget, output_budget):
    # The lane's port budgets become its arcs: an input must arrive by its
    # budget, and an output appears its budget ahead of the next edge.
    setup = period - input_budget
    clock_to_output = period - output_budget
    widths = sorted({width for _, _, width in ports if width > 1})
    types = "".join(
        f"  type (bus_{width}) {{\n    base_type : array ;\n    data_type : bit ;\n"
        f"    bit_width : {width} ;\n    bit_from : {width - 1} ;\n    bit_to : 0 ;\n"
        f"    downto : true ;\n  }}\n" for width in widths)
    groups = []
    for name, direction, width in ports:
        if name == "clk":
            body = "      direction : input ;\n      clock : true ;\n      capacitance : 2.0 ;\n"
        elif direction == "input":
            body = ("      direction : input ;\n      capacitance : 0.6 ;\n"
                    '      timing () {\n        related_pin : "clk" ;\n'
                    "        timing_type : setup_rising ;\n"
                    f'        rise_constraint (scalar) {{ values ("{setup:.1f}") ; }}\n'
                    f'        fall_constraint (scalar) {{ values ("{setup:.1f}") ; }}\n'
                    "      }\n"
                    '      timing () {\n        related_pin : "clk" ;\n'
                    "        timing_type : hold_rising ;\n"
                    '        rise_constraint (scalar) { values ("0.0") ; }\n'
                    '        fall_constraint (scalar) { values ("0.0") ; }\n'
                    "      }\n")
        else:
            body = ("      direction : output ;\n      max_capacitance : 40.0 ;\n"
                    '      timing () {\n        related_pin : "clk" ;\n'
                    "        timing_type : rising_edge ;\n"
                    f'        cell_rise (scalar) {{ values ("{clock_to_output:.1f}") ; }}\n'
                    f'        cell_fall (scalar) {{ values ("{clock_to_output:.1f}") ; }}\n'
                    '        rise_transition (scalar) { values ("20.0") ; }\n'
                    '        fall_transition (scalar) { values ("20.0") ; }\n'
                    "      }\n")
        if width == 1:
            groups.append(f"    pin ({name}) {{\n{body}    }}")
        else:
            groups.append(f"    bus ({name}) {{\n      bus_type : bus_{width} ;\n{body}    }}")
    text = (
        "library (esu_lane) {\n"
        "  delay_model : table_lookup ;\n"
        '  time_unit : "1ps" ;\n'
        '  voltage_unit : "1V" ;\n'
        '  current_unit : "1mA" ;\n'
        "  capacitive_load_unit (1, ff) ;\n"
        '  pulling_resistance_unit : "1kohm" ;\n'
        '  leakage_power_unit : "1pW" ;\n'
        "  nom_process : 1.0 ;\n"
        "  nom_voltage : 0.63 ;\n"
        "  nom_temperature : 100.0 ;\n"
        "  default_max_transition : 320.0 ;\n"
        "  input_threshold_pct_rise : 50.0 ;\n"
        "  input_threshold_pct_fall : 50.0 ;\n"
        "  output_threshold_pct_rise : 50.0 ;\n"
        "  output_threshold_pct_fall : 50.0 ;\n"
        "  slew_lower_threshold_pct_rise : 10.0 ;\n"
        "  slew_lower_threshold_pct_fall : 10.0 ;\n"
        "  slew_upper_threshold_pct_rise : 90.0 ;\n"
        "  slew_upper_threshold_pct_fall : 90.0 ;\n"
        + types +
        "  cell (esu_lane) {\n"
        f"    area : {area:.3f} ;\n"
        "    is_macro_cell : true ;\n"
        "    dont_use : true ;\n"
        "    dont_touch : true ;\n"
        + "\n".join(groups)
        + "\n  }\n}\n"
    )
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--pins", help="lane DEF with pins and supply straps, used when it exists")
    parser.add_argument("--width", type=float, default=97.2)
    parser.add_argument("--height", type=float, default=145.8)
    parser.add_argument("--period", type=float, default=1111.0)
    parser.add_argument("--input-budget", type=float, required=True)
    parser.add_argument("--output-budget", type=float, required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    arguments = parser.parse_args()

    width, height = arguments.width, arguments.height
    ports = read_ports(arguments.rtl, {"FEATURE_COLUMNS": 8})
    if arguments.pins and Path(arguments.pins).exists():
        width, height = read_outline(arguments.pins)
        pins = def_pins(arguments.pins)
        missing = {name for name, _ in bits(ports)} - {pin[0] for pin in pins}
        if missing:
            sys.exit(f"{arguments.pins} lacks pins {sorted(missing)[:5]}")
    else:
        pins = planned_pins(ports, width, height)
    write_lef(arguments.lef, pins, width, height)
    write_liberty(arguments.lib, ports, width * height, arguments.period,
                  arguments.input_budget, arguments.output_budget)
    count = sum(1 for _ in bits(ports))
    source = arguments.pins if arguments.pins and Path(arguments.pins).exists() else "planned edges"
    print(f"esu_lane abstract: {width:.3f} x {height:.3f} um, {count} signal pins from {source}")


if __name__ == "__main__":
    main()
