#!/usr/bin/env python3
# Reference model checks

import sys

import numpy as np

import sdm_model
from sdm_model import (DEFAULT, LABELS, LATENCY, OUTPUT_LIMIT, PAIR_WORDS, SATURATION, STEPS,
                       BoundError, Config, branch_metrics, dematch, lane_fields, pack_llr,
                       parse_packet, scale_llr, simulate)

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    state = "pass" if condition else "FAIL"
    print(f"{state}: {name}{'' if condition else ' ' + detail}", flush=True)


def max_log(x1, x0, config):
    """Max-log LLRs of a short block by listing every path."""
    steps = len(x1)
    gamma = branch_metrics(scale_llr(x1, config.scale), scale_llr(x0, config.scale))
    energy = np.array(config.energies)
    paths = np.array(np.meshgrid(*[range(4)] * steps, indexing="ij")).reshape(steps, -1).T
    legal = energy[paths].sum(axis=1) <= config.bound
    metric = gamma[np.arange(steps), paths].sum(axis=1)
    result = np.zeros((2, steps), dtype=np.int64)
    for bit in range(2):
        label = np.array([LABELS[j][bit] for j in range(4)])[paths]
        for k in range(steps):
            zero = legal & (label[:, k] == 0)
            one = legal & (label[:, k] == 1)
            if one.any():
                result[bit, k] = metric[zero].max() - metric[one].max()
            else:
                result[bit, k] = OUTPUT_LIMIT
    return np.clip(result, -OUTPUT_LIMIT, OUTPUT_LIMIT)


def pointing(amplitudes, magnitude):
    x1 = np.array([magnitude * (1 - 2 * LABELS[j][0]) for j in amplitudes])
    x0 = np.array([magnitude * (1 - 2 * LABELS[j][1]) for j in amplitudes])
    return x1, x0


def one_block(x1, x0, config=DEFAULT):
    llr1, llr0, _ = dematch(x1[None], x0[None], [config.energies[1:]], [config.bound],
                            [config.scale])
    return llr1[0], llr0[0]


# Scaling
def scaling():
    cases = [(3, 4, 2), (-3, 4, -2), (1, 4, 1), (-1, 4, -1), (5, 3, 2), (3, 1, 0),
             (4, 1, 1), (-4, 1, -1), (11, 1, 1), (12, 1, 2), (63, 1, 8), (-64, 1, -8),
             (14, 8, 14), (15, 8, 15), (-15, 8, -15), (-64, 31, -248), (0, 31, 0)]
    got = [int(scale_llr(x, c)) for x, c, _ in cases]
    want = [int(np.clip(value, -SATURATION, SATURATION)) for _, _, value in cases]
    check(f"scaling rounds half away from zero and saturates at {SATURATION}", got == want,
          str(got))


# Packets
def packets():
    check("default packet parses to the reset set", parse_packet(DEFAULT.packet()) == DEFAULT)
    check("wrong key is rejected", parse_packet(DEFAULT.packet(key=0xC2)) is None)
    check("reserved bit 19 is rejected", parse_packet(DEFAULT.packet(reserved=1)) is None)
    check("reserved bit 33 is rejected", parse_packet(DEFAULT.packet(reserved=1 << 14)) is None)
    check("scale zero is rejected", parse_packet(Config(1, 3, 6, 31, 0).packet()) is None)
    for table in ((0, 1, 2), (2, 2, 5), (3, 2, 5), (1, 4, 4), (1, 4, 3), (0, 0, 0), (7, 7, 7)):
        check(f"table {table} out of order is rejected",
              parse_packet(Config(*table, 31, 8).packet()) is None)
    rising = [(e1, e2, e3) for e1 in range(8) for e2 in range(8) for e3 in range(8)
              if parse_packet(Config(e1, e2, e3, 31, 8).packet()) is not None]
    check("35 tables rise strictly from zero and parse", len(rising) == 35
          and all(0 < e1 < e2 < e3 for e1, e2, e3 in rising), str(len(rising)))
    for fields in (Config(1, 6, 7, 0, 31), Config(5, 6, 7, 31, 1), Config(1, 2, 3, 0, 31)):
        check(f"fields at their limits parse ({fields.e1} {fields.e2} {fields.e3})",
              parse_packet(fields.packet()) == fields)


# Trellis against hand-worked blocks
def trellis():
    rng = np.random.default_rng(1)
    x1 = rng.integers(-64, 64, STEPS)
    x0 = rng.integers(-64, 64, STEPS)
    llr1, llr0 = one_block(x1, x0, Config(0, 0, 0, 9, 8))
    check("all energies zero give the scaled input LLRs",
          (llr1 == scale_llr(x1, 8)).all() and (llr0 == scale_llr(x0, 8)).all())

    # Bound 31 with the best path at energy 10 never binds, so LLR(bit) = L
    x1 = rng.integers(1, SATURATION + 1, STEPS)
    x0 = rng.integers(1, SATURATION + 1, STEPS)
    x0[rng.choice(STEPS, 10, replace=False)] *= -1
    llr1, llr0 = one_block(x1, x0)
    check("unscaled bound-31 block with no binding constraint passes LLRs through",
          (llr1 == x1).all() and (llr0 == x0).all())

    llr1, llr0 = one_block(rng.integers(-64, 64, STEPS), rng.integers(-64, 64, STEPS),
                           Config(1, 3, 6, 0, 8))
    check("bound 0 leaves only amplitude 1, so both LLRs are +63",
          (llr1 == 63).all() and (llr0 == 63).all())

    # R1: 8 amplitude-3 symbols, one amplitude-1 symbol, 23 amplitude-3 symbols at 6
    llr1, llr0 = one_block(*pointing([1] * 8 + [0] + [1] * 23, 6))
    want1 = np.full(STEPS, 18)
    want0 = np.full(STEPS, -6)
    want1[8], want0[8] = 30, 12
    check("R1 block gives 18/-6, and 30/12 at step 8",
          (llr1 == want1).all() and (llr0 == want0).all(), f"{llr1} {llr0}")

    # Gray labels: amplitude 5 is 11, so ten of them and 22 amplitude-1 symbols at 8
    gray = [2 if step % 3 == 0 and step < 30 else 0 for step in range(STEPS)]
    llr1, llr0 = one_block(*pointing(gray, 8))
    fives = np.array(gray) == 2
    m = min(8, SATURATION)
    check(f"Gray-label block gives {-m}/{-2 * m} on amplitude 5 and {3 * m}/{m} on amplitude 1",
          (llr1[fives] == -m).all() and (llr0[fives] == -2 * m).all()
          and (llr1[~fives] == 3 * m).all() and (llr0[~fives] == m).all(), f"{llr1} {llr0}")

    # Exhaustive max-log over short blocks
    wrong = 0
    tried = 0
    for _ in range(400):
        steps = int(rng.integers(1, 7))
        config = Config(*(int(v) for v in rng.integers(0, 8, 3)), int(rng.integers(0, 14)),
                        int(rng.integers(1, 32)))
        x1 = rng.integers(-64, 64, steps)
        x0 = rng.integers(-64, 64, steps)
        try:
            llr1, llr0 = one_block(x1, x0, config)
        except BoundError:
            continue
        tried += 1
        want = max_log(x1, x0, config)
        wrong += not ((llr1 == want[0]).all() and (llr0 == want[1]).all())
    check(f"trellis equals exhaustive max-log on {tried} short blocks", wrong == 0,
          f"{wrong} differ")

    # Operand bound assertion, seen to fire once S is raised to 14
    kept = sdm_model.SATURATION
    sdm_model.SATURATION = 14
    try:
        one_block(np.full(STEPS, 14), np.full(STEPS, 14), Config(7, 1, 7, 31, 8))
        fired = False
    except BoundError as error:
        fired = "differ by 182" in str(error)
    finally:
        sdm_model.SATURATION = kept
    check("operand bound assertion fires on table 7 1 7 with every LLR at +14 and S = 14",
          fired)


# Cycle model
class Stimulus:
    def __init__(self, cycles):
        self.rst_n = [1] * cycles
        self.valid = [0] * cycles
        self.first = [0] * cycles
        self.cfg = [0] * cycles
        self.llr = [0] * cycles
        self.strobe = [0] * cycles
        self.rst_n[0:3] = [0, 0, 0]

    def pair(self, start, words, gaps=()):
        for n in range(PAIR_WORDS):
            self.valid[start + n] = int(n not in gaps)
            self.first[start + n] = int(n == 0)
            self.llr[start + n] = words[n]

    def packet(self, cycle, word, first=0):
        self.valid[cycle] = 1
        self.cfg[cycle] = 1
        self.first[cycle] = first
        self.llr[cycle] = word

    def run(self):
        return simulate(self.rst_n, self.valid, self.first, self.cfg, self.llr, self.strobe)


def step_fields(n, lane):
    """LLRs that name word n of a pair and its lane."""
    return (n - 32, 2 * lane + 1, n % 7 + 1)


def step_words(sign=None):
    return [pack_llr([(step_fields(n, lane)[0] if sign is None else sign,
                       *step_fields(n, lane)[1:]) for lane in range(2)])
            for n in range(PAIR_WORDS)]


def cycle_model():
    # Positive bit LLRs keep amplitude 0 best, and one other amplitude never breaks bound 31,
    # so the LLRs leave as they came in
    stimulus = Stimulus(300)
    stimulus.packet(7, Config(1, 2, 7, 31, 8).packet())
    stimulus.strobe[8] = 1
    stimulus.pair(12, step_words())
    expected = stimulus.run()
    out = [n for n in range(300) if expected.out_valid[n]]
    check("first word accepted at r+4 and latency 88",
          out == list(range(12 + LATENCY, 12 + LATENCY + PAIR_WORDS))
          and expected.out_first[12 + LATENCY] == 1 and expected.check[3]
          and not expected.check[2])
    order = [[lane_fields(expected.out_llr[12 + LATENCY + n], lane) for lane in range(2)]
             for n in range(PAIR_WORDS)]
    want = [[step_fields(2 * (STEPS - 1 - n // 2) + n % 2, lane) for lane in range(2)]
            for n in range(PAIR_WORDS)]
    check("reverse order A31 B31 ... A0 B0", order == want, str(order[:2]))

    stimulus = Stimulus(300)
    stimulus.pair(12, step_words(sign=-64))
    signs = {lane_fields(expected, lane)[0] for lane in range(2)
             for expected in stimulus.run().out_llr[12 + LATENCY:12 + LATENCY + PAIR_WORDS]}
    check("sign LLR -64 leaves as -63", signs == {-63}, str(signs))

    # A pair at r+3 is ignored
    stimulus = Stimulus(300)
    stimulus.pair(6, step_words())
    check("pair in cycle r+3 is ignored", not stimulus.run().out_valid.any())

    # Strobe at t+4 applies, at t+3 does not
    for lead, applies in ((4, True), (3, False)):
        stimulus = Stimulus(300)
        stimulus.packet(7, Config(1, 3, 6, 0, 8).packet())
        stimulus.strobe[20 - lead] = 1
        stimulus.pair(20, step_words())
        expected = stimulus.run()
        bound0 = lane_fields(expected.out_llr[20 + LATENCY], 0)[1] == 63
        check(f"strobe {lead} cycles before in_first {'applies' if applies else 'waits'}",
              bound0 == applies)

    # Packet and strobe in one cycle: the older shadow set is committed
    stimulus = Stimulus(300)
    stimulus.packet(7, Config(1, 3, 6, 0, 8).packet())
    stimulus.strobe[7] = 1
    stimulus.pair(12, step_words())
    expected = stimulus.run()
    check("strobe in the packet's cycle commits the older set",
          lane_fields(expected.out_llr[12 + LATENCY], 0)[1] != 63)

    # out_cfg_err rises at t+4 of a rejected packet and holds until t+4 of an accepted one
    stimulus = Stimulus(300)
    stimulus.packet(9, DEFAULT.packet(key=0))
    stimulus.packet(10, DEFAULT.packet(), first=1)
    stimulus.packet(40, DEFAULT.packet())
    stimulus.packet(50, Config(2, 2, 5, 31, 8).packet())
    stimulus.packet(51, DEFAULT.packet())
    stimulus.packet(60, DEFAULT.packet())
    stimulus.packet(61, Config(0, 1, 2, 31, 8).packet())
    expected = stimulus.run()
    check("rejected packets raise out_cfg_err from t+4 to t'+4 of the next accepted one",
          list(np.flatnonzero(expected.out_cfg_err)) == list(range(13, 44)) + [54]
          + list(range(65, 300)), str(np.flatnonzero(np.diff(expected.out_cfg_err))))

    # A strobe in a rejected packet's cycle commits the last accepted set
    stimulus = Stimulus(300)
    stimulus.packet(7, Config(1, 3, 6, 0, 8).packet())
    stimulus.packet(8, Config(1, 3, 3, 31, 8).packet())
    stimulus.strobe[8] = 1
    stimulus.pair(12, step_words())
    expected = stimulus.run()
    check("strobe in a rejected packet's cycle commits the last accepted set",
          lane_fields(expected.out_llr[12 + LATENCY], 0)[1] == 63
          and list(np.flatnonzero(expected.out_cfg_err)) == list(range(12, 300)))

    # Reset clears a held out_cfg_err, and a packet from r+4 counts again
    stimulus = Stimulus(300)
    stimulus.packet(9, DEFAULT.packet(key=0))
    stimulus.rst_n[50:53] = [0, 0, 0]
    stimulus.packet(51, DEFAULT.packet(key=0))
    stimulus.packet(56, Config(3, 2, 1, 31, 8).packet())
    stimulus.packet(57, Config(3, 2, 1, 31, 8).packet())
    expected = stimulus.run()
    check("reset at a = 50 clears out_cfg_err from cycle 53, reject at r+3 is lost, at r+4 = 57 "
          "sets it at 61",
          list(np.flatnonzero(expected.out_cfg_err)) == list(range(13, 53))
          + list(range(61, 300)), str(np.flatnonzero(np.diff(expected.out_cfg_err))))

    # A gap inside a pair is an erasure and marks the pair
    stimulus = Stimulus(300)
    stimulus.pair(12, step_words(), gaps=(1,))
    expected = stimulus.run()
    check("gap marks all 64 words with out_err",
          expected.out_err[12 + LATENCY:12 + LATENCY + PAIR_WORDS].all())

    # Reset in mid-pair: outputs low from a+3, next pair at r+4
    stimulus = Stimulus(400)
    stimulus.pair(12, step_words())
    stimulus.rst_n[110:113] = [0, 0, 0]
    stimulus.pair(117, step_words())
    expected = stimulus.run()
    out = np.flatnonzero(expected.out_valid)
    check("reset at a = 110 stops outputs from cycle 113, pair at r+4 = 117 runs",
          out[0] == 100 and 112 in out and 113 not in out
          and expected.out_first[117 + LATENCY] == 1)


def main():
    for group in (scaling, packets, trellis, cycle_model):
        print(f"{group.__name__}:", flush=True)
        group()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
