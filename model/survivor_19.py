#!/usr/bin/env python3
# Survivor 19 enumeration

import argparse
import itertools
import random
import sys

from sdm_model import STATES, STEPS

# The mutant holds the alpha validity of state 7 at 1 in one input of the first fill step, the OR
# that forms present[7] of g_fill[1]. The mux that selects value[7] of the same step still reads
# the true validity. The draw names the held bit present[24], its place in the flattened unpacked
# array, and the mutated netlist shows it as bit 7 of the validity word.
MUTANT = (1, 7, "own", 1)
DRAWS = 20000


def patterns(tables):
    """Every alpha validity pattern that the forward recursion gives, with a table that gives it."""
    found = {}
    for table in tables:
        energies = (0,) + table
        for bound in range(STATES):
            valid = 1
            for step in range(STEPS):
                found.setdefault(valid, (table, bound, step))
                reach = 0
                for energy in energies:
                    reach |= valid << energy
                valid = reach & ((2 << bound) - 1)
    return found


def lower_sources(valid, fault=None):
    """The state whose metric each valid state's turn compares with, through the fill steps.

    fault is (step, state, pin, value): a pin of one fill step held at a value. Steps 1 and 2 are
    the fill levels, whose pins are "own" and "from" of the OR and "select" of the mux. Step 3 is
    the last step of four at the turn, whose one pin is its "select".
    """
    def pin(step, s, name, value):
        if fault == (step, s, name, 0):
            return False
        if fault == (step, s, name, 1):
            return True
        return value

    present = [[s == 0 or bool(valid >> s & 1) for s in range(STATES)]]
    source = [list(range(STATES))]

    # Carry the sources up by one and then two states
    for level in (1, 2):
        distance = 1 << (level - 1)
        below_present = present[-1]
        below_source = source[-1]
        level_present = list(below_present)
        level_source = list(below_source)
        for s in range(distance, STATES):
            own = below_present[s]
            take_own = pin(level, s, "select", own)
            level_source[s] = below_source[s] if take_own else below_source[s - distance]
            level_present[s] = (pin(level, s, "own", own)
                                or pin(level, s, "from", below_present[s - distance]))
        present.append(level_present)
        source.append(level_source)

    # Take the last step of four at the turn itself
    lower = {}
    for s in range(1, STATES):
        if not valid >> s & 1:
            continue
        if s > 4:
            take_near = pin(3, s, "select", present[2][s - 1])
            lower[s] = source[2][s - 1] if take_near else source[2][s - 5]
        else:
            lower[s] = source[2][s - 1]
    return lower


def fill_faults():
    """Every pin of the fill steps held at 0 and at 1."""
    faults = []
    for level in (1, 2):
        for s in range(1 << (level - 1), STATES):
            for name in ("own", "from", "select"):
                faults += [(level, s, name, 0), (level, s, name, 1)]
    for s in range(5, STATES):
        faults += [(3, s, "select", 0), (3, s, "select", 1)]
    return faults


def nearest_below(valid, s):
    return max(t for t in range(s) if t == 0 or valid >> t & 1)


def chosen_metric(valid, metrics, lower):
    """Largest unwrapped alpha metric of amplitude 0, with the beta metrics at zero."""
    turns = 0
    best = None
    for s in range(STATES):
        if s > 0 and valid >> s & 1:
            upper = metrics[s]
            below_value = metrics[lower[s]]
            below = (upper & 0x7F) < (below_value & 0x7F)
            up = not upper & 0x80 and below_value & 0x80 and below
            down = upper & 0x80 and not below_value & 0x80 and not below
            turns += 1 if up else -1 if down else 0
        if s == 0 or valid >> s & 1:
            value = metrics[s] + 256 * turns
            best = value if best is None else max(best, value)
    return best


def killing_metrics(valid, original, mutated, seed):
    """Metrics under which the two fills choose different values, or None."""
    rng = random.Random(seed)
    for _ in range(DRAWS):
        metrics = [rng.randrange(256) for _ in range(STATES)]
        if chosen_metric(valid, metrics, original) != chosen_metric(valid, metrics, mutated):
            return metrics
    return None


def describe(valid):
    return " ".join(str(s) for s in range(STATES) if s == 0 or valid >> s & 1)


def main():
    parser = argparse.ArgumentParser(description="Survivor 19 enumeration")
    parser.add_argument("--let-in-non-rising", action="store_true",
                        help="take every table of three 3-bit energies, as release 1.3 did")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--seed", type=int, default=19)
    parser.add_argument("--pins", action="store_true",
                        help="also list every fill pin that no pattern exposes when held at 0 or 1")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # List the tables that the parser accepts
    every = list(itertools.product(range(8), repeat=3))
    rising = [t for t in every if 0 < t[0] < t[1] < t[2]]
    tables = every if args.let_in_non_rising else rising
    kind = "every table" if args.let_in_non_rising else "rising tables"
    say("# Survivor 19: alpha validity of state 7 stuck at 1 in present[7] of g_fill[1]")
    flags = [flag for flag, on in (("--let-in-non-rising", args.let_in_non_rising),
                                   ("--pins", args.pins)) if on]
    say(" ".join(["# written by model/survivor_19.py"] + flags))
    say(f"survivor_19: {len(tables)} {kind}, bounds 0 to {STATES - 1}, steps 0 to {STEPS - 1}")

    # Enumerate the validity patterns
    found = patterns(tables)
    say(f"survivor_19: {len(found)} distinct validity patterns")

    # Compare the sources of every valid state's turn
    broken = []
    differing = []
    for valid, origin in sorted(found.items()):
        original = lower_sources(valid)
        mutated = lower_sources(valid, MUTANT)
        for s, source in original.items():
            if source != nearest_below(valid, s):
                broken.append((valid, origin, s, source))
        if original != mutated:
            differing.append((valid, origin, original, mutated))
    missed = len({entry[0] for entry in broken})
    say(f"survivor_19: {missed} patterns where the fill misses the nearest valid state below")
    say(f"survivor_19: {len(differing)} patterns where the mutant changes a turn's source")
    for valid, (table, bound, step), s, source in broken[:5]:
        say(f"  fill miss: table {table}, bound {bound}, step {step}, state {s} compares with "
            f"{source}; valid states {describe(valid)}")

    # Show that a differing pattern changes the chosen metric
    killed = 0
    for valid, (table, bound, step), original, mutated in differing:
        metrics = killing_metrics(valid, original, mutated, args.seed)
        states = [s for s in original if original[s] != mutated[s]]
        if metrics is None:
            say(f"  no draw of {DRAWS} changes the chosen metric: table {table}, bound {bound}, "
                f"step {step}, states {states}")
            continue
        killed += 1
        if killed <= 5:
            say(f"  mutant seen: table {table}, bound {bound}, step {step}; valid states "
                f"{describe(valid)}")
            for s in states:
                say(f"    state {s} compares with state {mutated[s]} instead of {original[s]}")
            say(f"    chosen metric {chosen_metric(valid, metrics, original)} becomes "
                f"{chosen_metric(valid, metrics, mutated)} with alpha metrics {metrics}")
    say(f"survivor_19: {killed} patterns where a draw of metrics changes the chosen metric")

    # List the fill pins that no pattern exposes when held
    if args.pins:
        every_found = patterns(every)
        clean = {valid: lower_sources(valid) for valid in every_found}

        def hidden(fault, valids):
            return all(lower_sources(valid, fault) == clean[valid] for valid in valids)

        def pins(faults):
            return len({fault[:3] for fault in faults})

        faults = fill_faults()
        held = [fault for fault in faults if hidden(fault, found)]
        kept = [fault for fault in held if not hidden(fault, every_found)]
        say(f"survivor_19: {len(held)} of {len(faults)} holds ({pins(held)} of "
            f"{pins(faults)} fill pins, each held at 0 and at 1) change no turn's source "
            f"on these patterns, {len(kept)} of them ({pins(kept)} pins) exposed when every table "
            f"is let in")
        for step in (1, 2, 3):
            for name in ("own", "from", "select"):
                for value in (0, 1):
                    group = [f for f in held if f[0] == step and f[2] == name and f[3] == value]
                    if group:
                        states = " ".join(f"{f[1]}{'*' if f in kept else ''}" for f in group)
                        say(f"  step {step} {name} at {value}: states {states}")
        say("  (* exposed by a table that is not rising)")

    # Judge the enumeration
    if broken:
        verdict, status = "ERROR, the fill model misses the nearest valid state", 2
    elif differing:
        verdict, status = "FAIL, a validity pattern exposes the mutant", 1
    else:
        verdict, status = "PASS, no validity pattern exposes the mutant", 0
    say(f"survivor_19: {verdict}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
