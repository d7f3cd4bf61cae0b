#!/usr/bin/env python3
# ==========================================================================
# esu_model.py  bit-exact node-level reference model
# ==========================================================================

import argparse
import re
import sys
from decimal import Decimal, getcontext
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)
DEFAULT_SETTINGS = 0x33330008

getcontext().prec = 50


def _round_half_up(value):
    return int(value.to_integral_value(rounding="ROUND_HALF_UP"))


EXP2 = [_round_half_up(Decimal(32768) * Decimal(2) ** (Decimal(f) / Decimal(256)))
        for f in range(256)]
RECIP = [_round_half_up(Decimal(1 << 24) / (Decimal(256) + Decimal(i) + Decimal("0.5")))
         for i in range(256)]


def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def fields(bf16):
    return (bf16 >> 15) & 1, (bf16 >> 7) & 0xFF, bf16 & 0x7F


# --------------------------------------------------------------------------
# Score
# --------------------------------------------------------------------------

def score_fixed(bf16):
    sign, exponent, mantissa = fields(bf16)
    if exponent == 0:
        return 0
    if exponent == 255 or exponent >= 135:
        magnitude = 65535
    elif exponent >= 126:
        magnitude = (128 + mantissa) << (exponent - 126)
    else:
        magnitude = (128 + mantissa) >> (126 - exponent)
    return -magnitude if sign else magnitude


def score(source, destination, slope):
    """Returns the integer part I and the fraction F of the edge's score."""
    total = score_fixed(source) + score_fixed(destination)
    if total >= 0:
        leaky = total
    else:
        leaky = (total * slope) >> 16
    leaky = max(-32768, min(32767, leaky))
    return leaky >> 8, leaky & 0xFF


# --------------------------------------------------------------------------
# Scaled features
# --------------------------------------------------------------------------

def scale_feature(bf16, fraction):
    sign, exponent, mantissa = fields(bf16)
    if exponent == 0:
        return 0
    if exponent == 255:
        magnitude = INT32_MAX
    else:
        product = (128 + mantissa) * EXP2[fraction]
        if exponent >= 133:
            magnitude = min(product << (exponent - 133), INT32_MAX)
        else:
            magnitude = product >> (133 - exponent)
    return -magnitude if sign else magnitude


def scaled_row(features, fraction):
    """Nine accumulator inputs: eight scaled columns, then the weight."""
    return [scale_feature(x, fraction) for x in features] + [EXP2[fraction] << 1]


# --------------------------------------------------------------------------
# Running update, merge, normalization
# --------------------------------------------------------------------------

def accumulate(edges):
    """edges: (I, q[9]) in arrival order. Returns the partial (M, acc[9])."""
    maximum = None
    acc = None
    for integer, row in edges:
        if maximum is None:
            maximum = integer
            acc = list(row)
            continue
        shift = min(abs(integer - maximum), 31)
        if integer > maximum:
            acc = [sat32((a >> shift) + q) for a, q in zip(acc, row)]
            maximum = integer
        else:
            acc = [sat32(a + (q >> shift)) for a, q in zip(acc, row)]
    return maximum, acc


def merge(partials):
    final = max(m for m, _ in partials)
    sums = []
    for i in range(9):
        sums.append(sat32(sum(acc[i] >> min(final - m, 31) for m, acc in partials)))
    return sums


def to_bf16(value, lz):
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    product = abs(value)
    lead = product.bit_length() - 1
    if lead >= 8:
        mantissa = (product >> (lead - 7)) & 0x7F
        guard = (product >> (lead - 8)) & 1
        sticky = product & ((1 << (lead - 8)) - 1)
        if guard and (sticky or (mantissa & 1)):
            mantissa += 1
    else:
        mantissa = (product << (7 - lead)) & 0x7F
    exponent = lead + lz + 80
    if mantissa == 0x80:
        mantissa = 0
        exponent += 1
    assert 0 < exponent < 255, "exponent out of range"
    return sign | (exponent << 7) | mantissa


def normalize(sums):
    weight = sums[8]
    assert 65536 <= weight <= INT32_MAX, "weight sum out of range"
    lz = 32 - weight.bit_length()
    index = ((weight << lz) >> 23) & 0xFF
    reciprocal = RECIP[index]
    columns = []
    for j in range(8):
        product = abs(sums[j]) * reciprocal
        columns.append(to_bf16(-product if sums[j] < 0 else product, lz))
    return columns


# --------------------------------------------------------------------------
# Node level
# --------------------------------------------------------------------------

def settings_fields(word):
    threshold = min(8, max(4, word & 0xF))
    return threshold, (word >> 16) & 0xFFFF


def node_columns(destination, edges, threshold, slope):
    """edges: (slot, source, features[8]) in stream order."""
    if not edges:
        return [0] * 8
    segments = {}
    split = len(edges) > threshold
    for slot, source, features in edges:
        integer, fraction = score(source, destination, slope)
        lane = slot if split else 0
        segments.setdefault(lane, []).append((integer, scaled_row(features, fraction)))
    partials = [accumulate(segments[lane]) for lane in sorted(segments)]
    return normalize(merge(partials))


def result_word(node_id, columns):
    word = node_id & 0xFFFFFF
    for j, value in enumerate(columns):
        word |= value << (16 * j + 24)
    return word


def node_result(node_id, destination, edges, settings=DEFAULT_SETTINGS):
    threshold, slope = settings_fields(settings)
    return result_word(node_id, node_columns(destination, edges, threshold, slope))


# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

def read_package_tables(path):
    text = path.read_text()
    tables = {}
    for name in ("EXP2_TABLE", "RECIP_TABLE"):
        body = re.search(name + r".*?'\{(.*?)\};", text, re.S).group(1)
        tables[name] = [int(v) for v in re.findall(r"16'd(\d+)", body)]
    return tables


def hexes(words):
    return [int(w, 16) for w in words]


def run_case_line(line):
    """Returns (description, got, expected) for one line of a worked example file."""
    left, right = [part.split() for part in line.split("=")]
    kind, args = left[0], left[1:]
    if kind == "fixed":
        return line, score_fixed(int(args[0], 16)), int(right[0])
    if kind == "score":
        source, destination, slope = hexes(args)
        return line, score(source, destination, slope), tuple(int(v) for v in right)
    if kind == "scale":
        return line, scale_feature(int(args[0], 16), int(args[1])), int(right[0])
    if kind == "exp2":
        return line, EXP2[int(args[0])], int(right[0])
    if kind == "recip":
        return line, RECIP[int(args[0])], int(right[0])
    if kind == "accumulate":
        edges = []
        for item in args:
            integer, value = item.split(":")
            edges.append((int(integer), [int(value)] * 9))
        maximum, acc = accumulate(edges)
        return line, (maximum, acc[0]), tuple(int(v) for v in right)
    if kind == "merge":
        partials = []
        for item in args:
            maximum, value = item.split(":")
            partials.append((int(maximum), [int(value)] * 9))
        return line, merge(partials)[0], int(right[0])
    if kind == "normalize":
        sums = [int(v) for v in args]
        return line, normalize(sums), hexes(right)
    raise ValueError("unknown line: " + line)


def run_node_case(lines):
    header = lines[0].split()
    settings, node_id, destination = hexes(header[1:4])
    edges = []
    for line in lines[1:-1]:
        words = line.split()
        edges.append((int(words[1]), int(words[2], 16), hexes(words[3:11])))
    expected = int(lines[-1].split()[1], 16)
    got = node_result(node_id, destination, edges, settings)
    return "node " + header[2], f"{got:x}", f"{expected:x}"


def worked_examples(path):
    checks = []
    node_lines = None
    for raw in path.read_text().splitlines():
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if line.startswith("node"):
            node_lines = [line]
        elif node_lines is not None:
            node_lines.append(line)
            if line.startswith("result"):
                checks.append(run_node_case(node_lines))
                node_lines = None
        else:
            checks.append(run_case_line(line))
    return checks


def self_test(case_folder):
    failures = 0
    assert EXP2[0] == 32768 and EXP2[255] == 65359
    assert RECIP[0] == 65408 and RECIP[255] == 32800

    tables = read_package_tables(ROOT / "tb/esu_tables_pkg.sv")
    if tables["EXP2_TABLE"] != EXP2 or tables["RECIP_TABLE"] != RECIP:
        print("FAIL tables differ from tb/esu_tables_pkg.sv")
        failures += 1

    cases = sorted(Path(case_folder).glob("worked_*.txt"))
    if not cases:
        print("FAIL no worked examples found")
        failures += 1
    count = 0
    for path in cases:
        for description, got, expected in worked_examples(path):
            count += 1
            if got != expected:
                failures += 1
                print(f"FAIL {path.name}: {description}: got {got}")
    print(f"{count} worked checks, {failures} failures")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default=str(ROOT / "tests/cases"))
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.cases) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
