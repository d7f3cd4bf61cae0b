#!/usr/bin/env python3
# ==========================================================================
# model_vectors.py  random nodes for the model cross-check
# ==========================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))
import esu_model  # noqa: E402


def random_bf16(rng, centre, spread):
    roll = rng.random()
    sign = rng.getrandbits(1) << 15
    if roll < 0.03:
        return sign
    if roll < 0.05:
        return sign | rng.getrandbits(7)
    if roll < 0.07:
        return sign | 0x7F80 | (rng.getrandbits(7) if rng.random() < 0.5 else 0)
    if roll < 0.10:
        return sign | (rng.randint(1, 254) << 7) | rng.getrandbits(7)
    exponent = max(1, min(254, centre + rng.randint(-spread, spread)))
    return sign | (exponent << 7) | rng.getrandbits(7)


def random_node(rng):
    degree = rng.choice([0, 1, 2, 3, 4, 5, 8, 9, 12, 16, 33, rng.randint(1, 70)])
    threshold = rng.randint(0, 15)
    slope = rng.choice([0, 0xFFFF, 0x3333, rng.getrandbits(16)])
    settings = (slope << 16) | threshold
    node_id = rng.getrandbits(24)
    destination = random_bf16(rng, 127, 6)
    edges = []
    slot = rng.randint(0, 3)
    for _ in range(degree):
        features = [random_bf16(rng, 127, 12) for _ in range(8)]
        edges.append((slot, random_bf16(rng, 127, 6), features))
        slot = 0 if slot == 3 or rng.random() < 0.3 else slot + 1
    return settings, node_id, destination, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one result bit of this node, to see the check fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    for index in range(args.count):
        settings, node_id, destination, edges = random_node(rng)
        result = esu_model.node_result(node_id, destination, edges, settings)
        if index == args.corrupt:
            result ^= 1 << 40
        print(f"{settings:08x} {node_id:06x} {destination:04x} {len(edges)}")
        for slot, source, features in edges:
            row = "".join(f"{x:04x}" for x in reversed(features))
            print(f"{slot} {source:04x} {row}")
        print(f"{result:038x}")


if __name__ == "__main__":
    main()
