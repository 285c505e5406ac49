#!/usr/bin/env python3
# Testbench case generator

import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

from sdm_model import (LABELS, LATENCY, PAIR_WORDS, STATES, STEPS, Config, pack_llr, scale_llr,
                       simulate)

GENERATOR = "model/gen_cases.py"
CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Control field bits, shared with tb/sdm_tb.sv
RST_N = 1 << 0
VALID = 1 << 1
FIRST = 1 << 2
CFG = 1 << 3
STROBE = 1 << 4
CHECK = 1 << 5
PAIR_START = 1 << 6
WINDOW = 1 << 7
CLOCK_STOP = 1 << 8
END = 1 << 9

MAX_CYCLES = 16384
REDRAWS = 12


def clip_llr(value):
    return int(np.clip(np.rint(value), -64, 63))


def legal_amplitudes(rng, config, weight=0.35):
    """32 amplitude indices whose energy stays within the bound."""
    energy = config.energies
    left = config.bound
    chosen = []
    for _ in range(STEPS):
        allowed = [j for j in range(4) if energy[j] <= left]
        odds = np.array([np.exp(-weight * energy[j]) for j in allowed])
        j = int(rng.choice(allowed, p=odds / odds.sum()))
        chosen.append(j)
        left -= energy[j]
    return list(rng.permutation(chosen))


def channel_block(rng, amplitudes, mean, spread):
    """(sign, bit 1, bit 0) LLRs that point to the sent bits with Gaussian noise."""
    block = []
    for j in amplitudes:
        fields = [rng.choice([-1, 1]) * mean + rng.normal(0, spread)]
        for bit in LABELS[j]:
            fields.append((1 - 2 * bit) * mean + rng.normal(0, spread))
        block.append(tuple(clip_llr(value) for value in fields))
    return block


def pointing_block(amplitudes, magnitude, sign=0):
    return [(sign, *((1 - 2 * bit) * magnitude for bit in LABELS[j])) for j in amplitudes]


def interleave(blocks):
    """Input words of a pair from blocks[lane][block] lists of 32 triples."""
    return [pack_llr([blocks[lane][n % 2][n // 2] for lane in range(2)])
            for n in range(PAIR_WORDS)]


class Stream:
    """Per-cycle stimulus under construction. Row n is sampled at edge n."""

    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.rows = []
        self.strobes = set()
        self.fixed = set()
        self.window = None
        self.style = {}
        self.ordered = False

    @property
    def cycle(self):
        return len(self.rows)

    def add(self, rst_n=1, valid=0, first=0, cfg=0, llr=None, stop=0):
        if llr is None:
            llr = int(self.rng.integers(0, 1 << 42))
        self.rows.append(dict(rst_n=rst_n, valid=valid, first=first, cfg=cfg,
                              llr=llr, stop=stop))
        return self.cycle - 1

    def idle(self, count=1):
        for _ in range(count):
            self.add()

    def strobe(self, cycle=None):
        self.strobes.add(self.cycle if cycle is None else cycle)

    def reset(self, edges=3, stop=False, busy=False):
        """Hold rst_n low for a number of edges; returns the first accepted cycle."""
        for index in range(edges):
            self.add(rst_n=0, valid=int(busy), stop=int(stop and index == 0))
        return self.cycle + 4

    def idle_until(self, cycle):
        while self.cycle < cycle:
            self.idle()

    def packet(self, config, key=0xC3, reserved=0, first=0):
        if self.ordered:
            config = in_order(config)
        return self.add(valid=1, cfg=1, first=first, llr=config.packet(key, reserved))

    def configure(self, config):
        """Load and commit a set; the next pair may start in the returned cycle."""
        self.packet(config)
        self.strobe()
        self.idle(4)
        return self.cycle

    def data(self, count=1):
        for _ in range(count):
            self.add(valid=1)

    def pair(self, errors=None, words=None, length=PAIR_WORDS, style=None):
        """A pair; errors maps a position to gap, first, cfg, cfg_first, cfg_gap or cfg_table."""
        errors = errors or {}
        start = self.cycle
        for position in range(length):
            kind = errors.get(position)
            word = None if words is None else words[position]
            if kind is None:
                self.add(valid=1, first=int(position == 0), llr=word)
            elif kind == "gap":
                self.add(valid=0)
            elif kind == "first":
                self.add(valid=1, first=1)
            elif kind in ("cfg", "cfg_first"):
                self.add(valid=1, cfg=1, first=int(kind == "cfg_first"),
                         llr=Config(2, 4, 7, 30, 3).packet())
            elif kind == "cfg_table":
                self.add(valid=1, cfg=1, llr=Config(3, 3, 1, 30, 3).packet())
            elif kind == "cfg_gap":
                self.add(valid=0, cfg=1, llr=Config(2, 4, 7, 30, 3).packet())
            else:
                raise ValueError(kind)
        if words is not None:
            self.fixed.add(start)
        if style is not None:
            self.style[start] = style
        return start

    def pairs(self, count, **options):
        return [self.pair(**options) for _ in range(count)]

    # Expected outputs
    def arrays(self):
        rows = self.rows
        strobe = [int(n in self.strobes) for n in range(len(rows))]
        return ([r["rst_n"] for r in rows], [r["valid"] for r in rows],
                [r["first"] for r in rows], [r["cfg"] for r in rows],
                [r["llr"] for r in rows], strobe)

    def fill(self, start, config, scale_down, length=PAIR_WORDS):
        mean, spread = self.style.get(start, (16.0, 8.0))
        mean *= scale_down
        spread *= scale_down
        blocks = [[channel_block(self.rng, legal_amplitudes(self.rng, config), mean, spread)
                   for _ in range(2)] for _ in range(2)]
        for position, word in enumerate(interleave(blocks)[:length]):
            row = self.rows[start + position]
            if row["valid"] and not row["cfg"] and row["rst_n"]:
                row["llr"] = word

    def expect(self):
        """Fill pair data, redraw pairs that break the operand bound, and simulate."""
        while max(self.strobes, default=-1) >= self.cycle:
            self.idle()
        expected = simulate(*self.arrays(), strict=False)
        for pair in expected.started:
            if pair.start not in self.fixed:
                self.fill(pair.start, pair.config, 1.0, len(pair.words))
        factor = {}
        for _ in range(REDRAWS):
            expected = simulate(*self.arrays(), strict=False)
            faulty = [(pair, faults) for pair, (_, _, faults)
                      in zip(expected.pairs, expected.stats) if faults]
            if not faulty:
                break
            for pair, faults in faulty:
                if pair.start in self.fixed:
                    sys.exit(f"{self.name}: directed pair at cycle {pair.start} "
                             f"breaks the bound: {faults[0]}")
                factor[pair.start] = factor.get(pair.start, 1.0) * 0.6
                self.fill(pair.start, pair.config, factor[pair.start])
        self.redrawn = len(factor)
        return simulate(*self.arrays(), strict=True)

    def write(self, folder):
        expected = self.expect()
        cycles = self.cycle
        if cycles >= MAX_CYCLES:
            sys.exit(f"{self.name}: {cycles} cycles exceed the testbench's {MAX_CYCLES}")
        rst_n, valid, first, cfg, llr, strobe = self.arrays()
        lines = [f"// Generated by {GENERATOR} from the reference model; do not edit.",
                 f"// Case {self.name}, seed {self.seed}, {cycles} cycles: {self.summary}",
                 "// Columns: control, in_llr, expected flags, expected out_llr.",
                 "// Control bits: 0 rst_n, 1 in_valid, 2 in_first, 3 in_cfg, "
                 "4 dec_frame_start, 5 check, 6 pair start, 7 steady window, "
                 "8 clock stopped before the edge, 9 end.",
                 "// Expected flags: 0 out_valid, 1 out_first, 2 out_err, 3 out_cfg_err."]
        for n in range(cycles):
            control = (RST_N * rst_n[n] | VALID * valid[n] | FIRST * first[n] | CFG * cfg[n]
                       | STROBE * strobe[n] | CHECK * int(expected.check[n])
                       | PAIR_START * int(expected.pair_start[n])
                       | CLOCK_STOP * self.rows[n]["stop"])
            if self.window and self.window[0] <= n <= self.window[1]:
                control |= WINDOW
            flags = (int(expected.out_valid[n]) | 2 * int(expected.out_first[n])
                     | 4 * int(expected.out_err[n]) | 8 * int(expected.out_cfg_err[n]))
            lines.append(f"{control:03x} {llr[n]:011x} {flags:x} {expected.out_llr[n]:011x}")
        lines.append(f"{END | RST_N:03x} {0:011x} 0 {0:011x}")
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")
        pairs = int(expected.pair_start.sum())
        print(f"{self.name}: {cycles} cycles, {pairs} pairs out, "
              f"{len(expected.started)} started, {len(expected.rejected)} rejected packets "
              f"seen, {len(expected.reset_edges)} reset edges, "
              f"{self.redrawn} pairs redrawn for the bound", flush=True)
        return cycles, pairs


def random_config(rng):
    return Config(int(rng.integers(0, 8)), int(rng.integers(0, 8)), int(rng.integers(0, 8)),
                  int(rng.integers(0, 32)), int(rng.integers(1, 32)))


RISING = [(e1, e2, e3) for e1 in range(1, 8) for e2 in range(e1 + 1, 8) for e3 in range(e2 + 1, 8)]


def in_order(config):
    """The set with its table put in order: fewest energies changed, then the least change."""
    table = (config.e1, config.e2, config.e3)

    def change(other):
        return (sum(a != b for a, b in zip(table, other)),
                sum(abs(a - b) for a, b in zip(table, other)), other)

    e1, e2, e3 = min(RISING, key=change)
    return dataclasses.replace(config, e1=e1, e2=e2, e3=e3)


def start(stream, edges=3):
    """Power-up reset; returns the first cycle in which a word is accepted."""
    first = stream.reset(edges)
    stream.idle_until(first)
    return first


# Cases
def workload(stream):
    start(stream)
    stream.configure(Config(1, 3, 6, 28, 4))
    starts = stream.pairs(40, style=(12.0, 7.0))
    stream.idle(LATENCY + 4)
    stream.window = (starts[0] + LATENCY, starts[-1] + LATENCY + PAIR_WORDS - 1)
    return stream


def config_sweep(stream):
    start(stream)
    rng = stream.rng

    # One packet in a single gap cycle, then two pairs with the strobe at word q
    for q in range(PAIR_WORDS):
        stream.packet(random_config(rng))
        first = stream.pair()
        stream.strobe(first + q)
        stream.pair()

    # Three strictly back-to-back pairs around the t+3 and t+4 edges
    for q in (0, 3, 4, 59, 60, 61, 63):
        stream.packet(random_config(rng))
        stream.idle()
        first = stream.pair()
        stream.strobe(first + q)
        stream.pairs(2)
    stream.idle(LATENCY + 4)
    return stream


def extremes(stream):
    start(stream)
    rng = stream.rng

    # R1 block and Gray-label block under the default set
    r1 = [1] * 8 + [0] + [1] * 23
    gray = [2 if step % 3 == 0 and step < 30 else 0 for step in range(STEPS)]
    r1_block = pointing_block(r1, 6, sign=-64)
    gray_block = pointing_block(gray, 8, sign=63)
    stream.pair(words=interleave([[r1_block, gray_block], [gray_block, r1_block]]))

    # Fixed LLR patterns
    def constant(value):
        return [(value, value, value)] * STEPS

    def alternating():
        return [((-64, 63, 0), (63, -64, 63), (0, 0, -64))[step % 3] for step in range(STEPS)]

    def extremes_block():
        return [tuple(int(v) for v in rng.choice([-64, 63, 0], size=3)) for _ in range(STEPS)]

    patterns = [[[constant(-64), constant(63)], [constant(0), alternating()]],
                [[extremes_block(), extremes_block()], [alternating(), constant(63)]]]

    sets = [Config(1, 3, 6, 0, 8), Config(1, 3, 6, 31, 8), Config(0, 0, 0, 31, 8),
            Config(0, 0, 0, 5, 31), Config(7, 7, 7, 31, 31), Config(7, 7, 7, 20, 1),
            Config(3, 3, 3, 17, 8), Config(5, 5, 2, 12, 16), Config(0, 7, 0, 31, 8),
            Config(7, 0, 7, 9, 31), Config(0, 0, 7, 7, 1), Config(7, 7, 0, 14, 24),
            Config(1, 3, 6, 31, 1), Config(1, 3, 6, 31, 31), Config(6, 6, 6, 6, 8)]
    for config in sets:
        stream.configure(config)
        for words in patterns:
            stream.pair(words=interleave(words))
        stream.pair(style=(40.0, 30.0))

    # Sparse tables, whose unwrap steps over runs of invalid states
    for config in (Config(5, 6, 7, 31, 8), Config(4, 5, 7, 31, 12), Config(3, 7, 7, 31, 8),
                   Config(6, 7, 5, 27, 20), Config(4, 4, 7, 25, 8), Config(5, 7, 6, 18, 31)):
        stream.configure(config)
        stream.pairs(2, style=(30.0, 20.0))

    # A block whose forward metrics wrap upwards between state 27 and the valid state below it
    # The posterior must count that turn, or 36 of the block's LLRs change. No random pair of the
    # other cases makes that turn decide an LLR.
    bit1 = [25, 25, 26, 29, 24, 34, 29, 27, 29, -26, 34, -28, 25, 30, 26, 33,
            29, 29, 29, 31, 29, 28, 31, 26, 23, 25, 34, 32, 24, 27, 25, 31]
    bit0 = [29, 28, 33, 27, 27, 26, 28, 31, -30, 25, 29, 30, 32, -27, 26, 26,
            24, 32, 28, 26, 28, 31, 34, 27, 28, 28, 27, 25, 27, 28, 30, 32]
    turn_block = [(0, one, zero) for one, zero in zip(bit1, bit0)]
    stream.configure(Config(7, 3, 7, 28, 9))
    stream.pair(words=interleave([[turn_block, turn_block], [turn_block, turn_block]]))
    stream.idle(LATENCY + 4)
    return stream


def errors(stream):
    start(stream)
    kept = Config(1, 3, 6, 25, 5)
    other = Config(2, 2, 5, 20, 13)

    # Packets, a strobe and a rejected packet before the first pair
    stream.packet(kept)
    stream.packet(other, key=0x00)
    stream.strobe()
    stream.idle()
    stream.idle(3)
    stream.pair()

    # Every packet check, the first three in consecutive cycles
    stream.packet(other, key=0xC2)
    stream.packet(other, reserved=1)
    stream.packet(other, reserved=1 << 14)
    stream.idle()
    stream.packet(other, key=0x43)
    stream.packet(Config(2, 2, 5, 20, 0))
    stream.idle(2)
    stream.packet(other, first=1)
    stream.packet(other, key=0x3C, reserved=0x2A5)
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # Errors inside pairs
    stream.pair(errors={1: "gap"})
    stream.pair(errors={63: "gap"})
    stream.pair(errors={31: "gap", 32: "gap", 33: "first"})
    stream.pair(errors={5: "first"})
    stream.pair(errors={10: "cfg"})
    stream.pair(errors={40: "cfg_first", 41: "cfg", 62: "first"})
    stream.pair(errors={position: "gap" for position in range(1, PAIR_WORDS)})
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # A packet with in_first outside a pair starts nothing
    stream.packet(other, first=1)
    stream.data(PAIR_WORDS - 1)

    # Data words and in_first without in_valid outside a pair
    stream.data(5)
    stream.add(valid=0, first=1)
    stream.data(3)
    stream.pair()

    # Packet and strobe in one cycle: the strobe commits the older set
    stream.packet(Config(3, 4, 5, 22, 9))
    stream.idle()
    stream.strobe()
    stream.packet(Config(1, 2, 4, 18, 12))
    stream.idle(3)
    stream.pair()
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # Two packets before one strobe: the later one wins
    stream.packet(Config(0, 2, 6, 24, 7))
    stream.packet(Config(2, 3, 4, 30, 10))
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # A strobe with no packet since the last changes nothing
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # Packet in the last word of a pair, then one right after it
    stream.pair(errors={63: "cfg"})
    stream.packet(Config(1, 1, 3, 16, 4))
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # A well-formed packet with in_valid low is a gap inside a pair and nothing outside
    stream.pair(errors={22: "cfg_gap"})
    stream.add(valid=0, cfg=1, llr=Config(2, 4, 7, 30, 3).packet())
    stream.strobe()
    stream.idle(4)
    stream.pair()
    stream.idle(LATENCY + 4)
    return stream


def reset(stream):
    first_cycle = start(stream)

    # First pair in the first allowed cycle
    assert stream.cycle == first_cycle
    stream.pairs(2)

    # Load a set, commit another, then reset in mid-pair
    stream.configure(Config(2, 3, 5, 27, 11))
    stream.pairs(2)
    stream.packet(Config(1, 4, 6, 21, 14))
    fourth = stream.pair()
    stream.strobe(fourth + 10)
    stream.pair(errors={18: "cfg", 19: "cfg"}, length=20)
    after = stream.reset(3, busy=True)
    stream.add(valid=1, first=1)
    stream.strobe()
    stream.packet(Config(3, 3, 3, 9, 2), key=0x11)
    stream.packet(Config(4, 4, 4, 9, 2))
    stream.strobe()
    stream.idle_until(after)
    stream.pair()
    stream.strobe(after + 1)
    stream.idle(2)
    stream.pair()

    # Reset asserted while the clock is stopped, in mid-pair
    stream.pair(length=40)
    after = stream.reset(3, stop=True, busy=True)
    stream.idle_until(after)
    stream.pair()
    stream.pair()

    # Longer reset with outputs in flight, then a packet in the first cycle
    stream.idle(30)
    after = stream.reset(8)
    stream.idle_until(after)
    stream.packet(Config(0, 3, 7, 26, 6))
    stream.strobe()
    stream.idle(4)
    stream.pair()
    stream.idle(LATENCY + 4)

    # Pairs that start in the two edges before the internal reset acts
    for lead in range(2):
        stream.reset(lead)
        stream.add(rst_n=0, valid=1, first=1)
        after = stream.reset(3 - lead, busy=True)
        stream.idle_until(after)
        stream.pair()
        stream.idle(LATENCY + 4)
    return stream


def config_check(stream):
    start(stream)
    sets = [Config(1, 2, 3, 20, 5), Config(2, 3, 4, 26, 13), Config(4, 5, 6, 31, 3),
            Config(5, 6, 7, 29, 20), Config(1, 6, 7, 24, 9), Config(3, 5, 7, 30, 28),
            Config(1, 3, 5, 18, 16), Config(2, 4, 7, 31, 24)]
    refused = Config(2, 2, 6, 17, 11)

    # Each way out of order, alone between accepted sets, then a pair under the accepted one
    # The flag falls at t+4 of each accepted packet and rises three cycles later.
    for accepted, table in zip(sets, ((0, 1, 2), (2, 2, 5), (3, 2, 5), (1, 4, 4), (1, 4, 3))):
        stream.packet(accepted)
        stream.idle(2)
        stream.packet(Config(*table, 17, 11))
        stream.idle()
        stream.strobe()
        stream.idle(4)
        stream.pair()

    # The table and another check at once
    for options in (dict(key=0x3C), dict(reserved=1 << 7), dict(first=1)):
        stream.packet(sets[5])
        stream.idle(3)
        stream.packet(refused, **options)
        stream.idle(3)
    stream.packet(sets[6])
    stream.idle(3)
    stream.packet(Config(0, 4, 4, 17, 0))
    stream.strobe()
    stream.idle(4)
    stream.pair(errors={30: "cfg_table"})

    # One reject held through pairs, strobes, data words and words that are no packets
    stream.packet(sets[0])
    stream.idle(3)
    stream.packet(Config(6, 5, 4, 31, 8))
    stream.strobe()
    stream.idle(4)
    stream.pair()
    stream.add(valid=0, cfg=1, llr=sets[2].packet())
    stream.strobe()
    stream.data(3)
    stream.add(valid=0, first=1)
    stream.pair(errors={20: "cfg_table", 40: "gap"})
    stream.pair()
    stream.idle(30)

    # Several rejects in a row, then the next accepted packet clears the flag
    stream.packet(sets[7])
    stream.idle(5)
    stream.packet(Config(0, 0, 0, 31, 8))
    stream.packet(sets[3], key=0xC2)
    stream.packet(sets[3], reserved=1)
    stream.packet(Config(7, 6, 5, 12, 6))
    stream.packet(Config(5, 6, 7, 31, 0))
    stream.packet(Config(5, 4, 6, 22, 7))
    stream.packet(sets[3], first=1)
    stream.packet(Config(6, 7, 7, 31, 30))
    stream.idle()
    stream.pair()
    stream.packet(sets[3])
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # Reject then accept in the next cycle, with the flag low and then high before
    stream.packet(Config(4, 2, 6, 20, 9))
    stream.packet(sets[4])
    stream.idle(6)
    stream.packet(refused)
    stream.idle(6)
    stream.packet(Config(7, 7, 7, 20, 9))
    stream.packet(sets[7])
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # Accept then reject in the next cycle, with the flag low and then high before
    stream.packet(sets[1])
    stream.packet(Config(3, 3, 3, 15, 2))
    stream.idle(8)
    stream.packet(sets[2])
    stream.packet(Config(1, 1, 1, 15, 2))
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # Strobe in a rejected packet's cycle commits the set accepted just before it
    stream.packet(sets[5])
    stream.strobe()
    stream.packet(refused)
    stream.idle(3)
    stream.pair()

    # Strobe in an accepted packet's cycle commits the older set and clears the flag
    stream.packet(sets[7])
    stream.idle()
    stream.packet(refused)
    stream.idle(3)
    stream.strobe()
    stream.packet(sets[6])
    stream.idle(3)
    stream.pair()
    stream.strobe()
    stream.idle(4)
    stream.pair()

    # A rejected packet in a pair's last word, then an accepted one
    stream.pair(errors={63: "cfg_table"})
    stream.packet(sets[0])
    stream.strobe()
    stream.idle(4)
    stream.pair()
    stream.idle(LATENCY)

    # Reset while the flag is high, with refused packets in and just before it
    # The packet in cycle r+3 is lost, the one in r+4 raises the flag at r+8.
    stream.packet(refused)
    stream.idle(10)
    stream.packet(refused)
    for _ in range(3):
        stream.add(rst_n=0, valid=1, cfg=1, llr=refused.packet())
    stream.idle(3)
    stream.packet(refused)
    stream.packet(refused)
    stream.idle(10)

    # Reset just after a reject, so the flag is high for one cycle, then a set in cycle r+4
    stream.packet(sets[2])
    stream.idle(8)
    stream.packet(refused)
    stream.idle()
    after = stream.reset(3)
    stream.idle_until(after)
    stream.packet(sets[4])
    stream.strobe()
    stream.idle(4)
    stream.pair()
    stream.idle(LATENCY + 4)
    return stream


def prefix_metrics(block, config, steps):
    """Forward metrics after the first steps of a block, by listing every path."""
    metrics = {}
    for path in np.ndindex(*[4] * steps):
        energy = sum(config.energies[j] for j in path)
        if energy > config.bound:
            continue
        total = 0
        for (_, x1, x0), j in zip(block, path):
            total -= (LABELS[j][0] * int(scale_llr(x1, config.scale))
                      + LABELS[j][1] * int(scale_llr(x0, config.scale)))
        metrics[energy] = max(metrics.get(energy, total), total)
    return metrics


def rising_turns(stream):
    start(stream)

    # Four steps that favour amplitude index 3 weakly, with bit 0 held at +7, then index 0
    # Under (5, 6, 7) the metric rises through zero from state 26 to state 27 at step 4. Under
    # (1, 4, 7) states 23 and 24 are invalid at step 4 while 22 and 25 are valid, and the metric
    # of 22 is below zero. The posterior's unwrap must take the right state below in both.
    block = [(0, -2, 7)] * 4 + [(0, 7, 7)] * (STEPS - 4)
    turn = Config(5, 6, 7, 31, 8)
    gap = Config(1, 4, 7, 31, 8)
    alpha = prefix_metrics(block, turn, 4)
    if not (alpha.get(26, 0) < 0 <= alpha.get(27, -1) and alpha[28] == max(alpha.values())):
        sys.exit(f"rising_turns: no turn at state 27 under {turn} ({alpha})")
    alpha = prefix_metrics(block, gap, 4)
    if 23 in alpha or 24 in alpha or 25 not in alpha or alpha.get(22, 0) >= 0:
        sys.exit(f"rising_turns: no gap at states 23 and 24 under {gap} ({alpha})")
    for config in (turn, gap):
        stream.configure(config)
        stream.pair(words=interleave([[block, block], [block, block]]))
    stream.idle(LATENCY + 4)
    return stream


def single_source_steps(config, state, branch):
    """Steps after which a forward state is reachable through one branch alone."""
    energy = config.energies
    valid = [s == 0 for s in range(STATES)]
    steps = []
    for step in range(STEPS):
        sources = [state >= e and valid[state - e] for e in energy]
        if sources == [j == branch for j in range(4)]:
            steps.append(step + 1)
        valid = [s <= config.bound and any(s >= e and valid[s - e] for e in energy)
                 for s in range(STATES)]
    return steps


def single_source(stream):
    start(stream)

    # Send four amplitudes of energy 7 first, so that the best path passes state 28 at step 4
    # With E = (1, 3, 7) no other branch reaches state 28 at that step. A forward unit that drops
    # the E3 branch from the state's validity changes 56 of the 64 output words on its lane.
    config = Config(1, 3, 7, 31, 8)
    steps = single_source_steps(config, 28, 3)
    if 4 not in steps:
        sys.exit(f"single_source: state 28 is not reached through E3 alone at step 4 ({steps})")
    amplitudes = [3] * 4 + [0] * (STEPS - 4)
    pointing = pointing_block(amplitudes, 4)
    noisy = channel_block(stream.rng, amplitudes, 12.0, 4.0)
    stream.configure(config)
    stream.pair(words=interleave([[pointing, noisy], [pointing, noisy]]))
    stream.idle(LATENCY + 4)
    return stream


def random_traffic(stream, index):
    rng = stream.rng
    base = stream.cycle
    start(stream)
    budget = base + 2800
    resets = 1 if index > 1 else 0
    while stream.cycle < budget:
        roll = rng.random()
        if roll < 0.62:
            errors = {}
            if rng.random() < 0.2:
                kinds = ["gap", "first", "cfg", "cfg_first"]
                for _ in range(rng.integers(1, 4)):
                    errors[int(rng.integers(1, PAIR_WORDS))] = str(rng.choice(kinds))
            mean = float(rng.uniform(2, 40))
            stream.pair(errors=errors, style=(mean, float(rng.uniform(1, mean))))
        elif roll < 0.75:
            stream.idle(int(rng.integers(1, 12)))
        elif roll < 0.85:
            stream.packet(random_config(rng))
        elif roll < 0.90:
            kind = rng.integers(0, 4)
            config = random_config(rng)
            if kind == 0:
                stream.packet(config, key=int(rng.integers(0, 256)) ^ 0x01)
            elif kind == 1:
                stream.packet(config, reserved=1 << int(rng.integers(0, 15)))
            elif kind == 2:
                stream.packet(Config(config.e1, config.e2, config.e3, config.bound, 0))
            else:
                stream.packet(config, first=1)
        elif roll < 0.95:
            stream.data(int(rng.integers(1, 4)))
        elif resets and stream.cycle > base + 1000:
            after = stream.reset(int(rng.integers(3, 7)), busy=bool(rng.random() < 0.5))
            stream.idle_until(after)
            resets -= 1
        else:
            stream.add(valid=0, first=1)

        # Strobes at random cycles, independent of the words
        for _ in range(rng.poisson(0.8)):
            stream.strobe(int(rng.integers(max(base, stream.cycle - 64), stream.cycle + 1)))
    stream.idle(LATENCY + PAIR_WORDS + 4)
    return stream


# Name: seed, summary and body of each case
RANDOM = "random mixed traffic with gaps, errors, packets and strobes"
CASES = {
    "workload": (1, "back-to-back pairs of legal blocks on both lanes", workload),
    "config_sweep": (2, "a set committed at every word position of a pair", config_sweep),
    "extremes": (3, "bounds, energy tables, scales and LLRs at their limits", extremes),
    "errors": (4, "protocol errors and packet checks", errors),
    "reset": (5, "resets in traffic, with the clock stopped and at minimum length", reset),
    "random_1": (11, RANDOM, lambda stream: random_traffic(stream, 1)),
    "random_2": (12, RANDOM, lambda stream: random_traffic(stream, 2)),
    "random_3": (13, RANDOM, lambda stream: random_traffic(stream, 3)),
    "single_source": (6, "state 28 reached through the E3 branch alone, on both lanes",
                      single_source),
    "config_check": (7, "out-of-order tables, out_cfg_err held, where requests meet",
                     config_check),
    "ordered_1": (21, "config_sweep and random_1 with every table put in order",
                  lambda stream: in_order_parts(stream, "config_sweep", "random_1")),
    "ordered_2": (22, "extremes, errors, reset, random_2, random_3 in order, unwrap pairs",
                  lambda stream: ordered_2(stream)),
}


def ordered_2(stream):
    in_order_parts(stream, "extremes", "errors", "reset", "random_2", "random_3")
    rising_turns(stream)


def in_order_parts(stream, *parts):
    """Cases one after another, each from its own seed, with every table put in order."""
    stream.ordered = True
    for part in parts:
        seed, _, body = CASES[part]
        stream.rng = np.random.default_rng(seed)
        body(stream)
    stream.rng = np.random.default_rng(stream.seed)


def build(name):
    seed, summary, body = CASES[name]
    stream = Stream(name, seed, summary)
    body(stream)
    return stream


RULE = "=" * 14 + " " + "=" * 8 + " " + "=" * 6 + " " + "=" * 66


def write_readme(folder, table):
    lines = ["Testbench cases",
             "===============",
             "",
             f"These files are generated by ``{GENERATOR}`` from the reference model",
             "(``model/sdm_model.py``). Do not edit them. Run ``python3 model/gen_cases.py``",
             "again after a change of the model or of a case.",
             "",
             "Each line of a case is one clock cycle with four hexadecimal fields that",
             "``$readmemh`` reads: the control bits, ``in_llr``, the expected flags and the",
             "expected ``out_llr``. The header of each file gives the bit assignment. The",
             "testbench takes the case from ``+test=NAME``.",
             "",
             ".. table:: Cases",
             "",
             f"   {RULE}",
             "   case           cycles   pairs  contents",
             f"   {RULE}"]
    for name, cycles, pairs, summary in table:
        lines.append(f"   {name:<14} {cycles:<8} {pairs:<6} {summary}")
    lines.append(f"   {RULE}")
    lines.extend(["",
                  "Most packets of the older cases carry energy tables out of order, which the",
                  "macro rejects. ``ordered_1`` and ``ordered_2`` repeat those cases with every",
                  "table put in order, changing the fewest energies and then the least, so that",
                  "their sets are loaded. Each part starts from a reset and from its own case's",
                  "seed. The parts share two files because the bench takes at most twelve runs.",
                  "``ordered_2`` ends with one pair under (5, 6, 7) whose LLRs depend on the",
                  "posterior's turn at state 27, which the turn block of ``extremes`` reached",
                  "before its table (7, 3, 7) was rejected, and one under (1, 4, 7) whose LLRs",
                  "depend on its fill over the invalid states 23 and 24.",
                  "",
                  f"The cases hold {sum(row[1] for row in table)} cycles in all."])
    (folder / "README.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    args = parser.parse_args()
    names = args.names or list(CASES)
    args.out.mkdir(parents=True, exist_ok=True)
    table = []
    for name in names:
        stream = build(name)
        cycles, pairs = stream.write(args.out)
        table.append((name, cycles, pairs, stream.summary))
    if not args.names:
        write_readme(args.out, table)


if __name__ == "__main__":
    main()
