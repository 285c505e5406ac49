#!/usr/bin/env python3
# Operand bound search

import argparse
import itertools
import time

import numpy as np

import sdm_model
from sdm_model import SATURATION, STEPS, dematch

LIMIT = 127
MAX_SATURATION = 63


class Best:
    def __init__(self, name):
        self.name = name
        self.value = -1
        self.case = None

    def offer(self, values, table, bound, patterns):
        index = int(np.argmax(values))
        if values[index] > self.value:
            self.value = int(values[index])
            self.case = (table, bound, patterns[index].copy())
            return True
        return False


def evaluate(patterns, table, bound):
    """Largest compare and unwrap differences of each pattern (n, 2, STEPS)."""
    count = len(patterns)
    _, _, stats = dematch(patterns[:, 0], patterns[:, 1], [table] * count,
                          [bound] * count, [8] * count, strict=False)
    return stats.compare, stats.unwrap


def random_patterns(rng, count, saturation):
    kind = rng.integers(0, 3, size=(count, 1, 1))
    extremes = rng.choice([-saturation, 0, saturation], size=(count, 2, STEPS))
    uniform = rng.integers(-saturation, saturation + 1, size=(count, 2, STEPS))

    # Mostly one direction, with a few steps turned around
    base = rng.choice([-saturation, saturation], size=(count, 2, 1))
    flips = rng.random((count, 2, STEPS)) < 0.1
    steady = np.where(flips, -base, base)
    return np.where(kind == 0, extremes, np.where(kind == 1, uniform, steady))


def mutate(rng, pattern, count, saturation):
    children = np.repeat(pattern[None], count, axis=0)
    for child in children:
        for _ in range(rng.integers(1, 5)):
            bit = rng.integers(0, 2)
            step = rng.integers(0, STEPS)
            if rng.random() < 0.7:
                child[bit, step] = rng.choice([-saturation, 0, saturation])
            else:
                child[bit, step] = rng.integers(-saturation, saturation + 1)
    return children


def climb(rng, table, bound, start, objective, saturation, rounds, width):
    """Hill climbing on one objective (0 compare, 1 unwrap) from a start pattern."""
    current = start.copy()
    score = evaluate(current[None], table, bound)[objective][0]
    for _ in range(rounds):
        children = mutate(rng, current, width, saturation)
        scores = evaluate(children, table, bound)[objective]
        index = int(np.argmax(scores))
        if scores[index] >= score:
            current = children[index]
            score = scores[index]
    return current, int(score)


def describe(best, saturation):
    table, bound, pattern = best.case
    ratio = best.value / saturation
    lines = [f"largest {best.name} difference: {best.value} "
             f"({ratio:.2f} S at S = {saturation})",
             f"  table E1 E2 E3 = {table[0]} {table[1]} {table[2]}, bound {bound}",
             f"  L1 = {' '.join(str(v) for v in pattern[0])}",
             f"  L0 = {' '.join(str(v) for v in pattern[1])}"]
    _, _, stats = dematch(pattern[None, 0], pattern[None, 1], [table], [bound], [8],
                          strict=False, locate=True)
    kind = "compare" if best.name.startswith("compare") else "unwrap"
    lines.append(f"  at the {stats.largest[kind][0]}")
    return "\n".join(lines)


def largest_safe(best_cases, saturation):
    """Largest S at which the worst patterns found, rescaled to S, stay in range."""
    safe = 0
    for size in range(1, MAX_SATURATION + 1):
        sdm_model.SATURATION = size
        for best in best_cases:
            table, bound, pattern = best.case
            scaled = np.sign(pattern) * ((np.abs(pattern) * size + saturation // 2) // saturation)
            compare, unwrap = evaluate(scaled[None], table, bound)
            if compare[0] > LIMIT or unwrap[0] > LIMIT:
                sdm_model.SATURATION = saturation
                return safe
        safe = size
    sdm_model.SATURATION = saturation
    return safe


def main():
    parser = argparse.ArgumentParser(
        description="Search energy tables and LLR patterns for the largest operand differences.")
    parser.add_argument("--seconds", type=float, default=120.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--saturation", type=int, default=SATURATION)
    parser.add_argument("--batch", type=int, default=64)
    args = parser.parse_args()
    saturation = args.saturation
    if not 1 <= saturation <= MAX_SATURATION:
        parser.error(f"saturation must lie in 1..{MAX_SATURATION}")

    # Scale 8 is a gain of one, so the input LLRs are the scaled LLRs up to S
    sdm_model.SATURATION = saturation

    rng = np.random.default_rng(args.seed)
    start = time.monotonic()
    deadline = start + args.seconds
    compare_best = Best("compare operand")
    unwrap_best = Best("unwrap step")
    tables = list(itertools.product(range(8), repeat=3))
    print(f"search: S = {saturation}, seed {args.seed}, {args.seconds:.0f} s, "
          f"{len(tables)} energy tables", flush=True)

    # Sweep every table at bounds 31 and 20
    sweep_deadline = start + args.seconds * 0.4
    per_table = []
    broken = set()
    for number, table in enumerate(tables):
        if time.monotonic() > sweep_deadline:
            print(f"sweep: stopped by the time limit after {number} tables", flush=True)
            break
        for bound in (31, 20):
            patterns = random_patterns(rng, args.batch, saturation)
            compare, unwrap = evaluate(patterns, table, bound)
            compare_best.offer(compare, table, bound, patterns)
            unwrap_best.offer(unwrap, table, bound, patterns)
            worst = max(int(compare.max()), int(unwrap.max()))
            index = int(np.argmax(np.maximum(compare, unwrap)))
            per_table.append((worst, table, bound, patterns[index]))
            if worst > LIMIT:
                broken.add(table)
        if number % 64 == 63:
            print(f"sweep: {number + 1} tables, compare {compare_best.value}, "
                  f"unwrap {unwrap_best.value}, tables broken so far {len(broken)}",
                  flush=True)

    # Climb from the worst starting points until the time runs out
    per_table.sort(key=lambda entry: -entry[0])
    rounds = 0
    for _, table, bound, pattern in itertools.cycle(per_table[:32]):
        if time.monotonic() > deadline:
            break
        for objective, best in ((0, compare_best), (1, unwrap_best)):
            found, score = climb(rng, table, bound, pattern, objective, saturation,
                                 rounds=20, width=16)
            if score > LIMIT:
                broken.add(table)
            if best.offer(np.array([score]), table, bound, found[None]):
                print(f"climb: {best.name} {best.value} with table {table}, bound {bound}",
                      flush=True)
        rounds += 1
        if rounds % 8 == 0:
            elapsed = time.monotonic() - start
            print(f"climb: {rounds} starts, {elapsed:.0f} s, compare {compare_best.value}, "
                  f"unwrap {unwrap_best.value}", flush=True)

    # Report
    print(describe(compare_best, saturation))
    print(describe(unwrap_best, saturation))
    print(f"energy tables with a difference above {LIMIT}: {len(broken)} of {len(tables)}")
    safe = largest_safe([compare_best, unwrap_best], saturation)
    print(f"largest S at which the worst cases found, rescaled, stay under 128: {safe}")
    held = compare_best.value <= LIMIT and unwrap_best.value <= LIMIT
    verdict = "holds" if held else "is broken"
    print(f"RESULT: S = {saturation} {verdict} in this search "
          f"(compare {compare_best.value}, unwrap {unwrap_best.value}, limit {LIMIT})")


if __name__ == "__main__":
    main()
