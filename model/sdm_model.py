# Childers-SDM reference model

from dataclasses import dataclass, field

import numpy as np

STEPS = 32
STATES = 32
PAIR_WORDS = 64
LATENCY = 88
SATURATION = 7
OUTPUT_LIMIT = 63
WIDE_BITS = 13
OPERAND_LIMIT = 127
CONFIG_KEY = 0xC3
STROBE_LEAD = 4
CFG_ERR_DELAY = 4

# Gray labels (bit 1, bit 0) of amplitude index j
LABELS = ((0, 0), (0, 1), (1, 1), (1, 0))

NEVER = -(1 << 40)
ALWAYS = 1 << 40


class BoundError(AssertionError):
    pass


@dataclass(frozen=True)
class Config:
    e1: int = 1
    e2: int = 3
    e3: int = 6
    bound: int = 31
    scale: int = 8

    @property
    def energies(self):
        return (0, self.e1, self.e2, self.e3)

    @property
    def rising(self):
        return 0 < self.e1 < self.e2 < self.e3

    def packet(self, key=CONFIG_KEY, reserved=0):
        return ((key << 34) | (reserved << 19) | (self.scale << 14) | (self.bound << 9)
                | (self.e3 << 6) | (self.e2 << 3) | self.e1)


DEFAULT = Config()


def parse_packet(word):
    """The set that a packet carries, or None when a check rejects it."""
    key = (word >> 34) & 0xFF
    reserved = (word >> 19) & 0x7FFF
    scale = (word >> 14) & 0x1F
    config = Config(e1=word & 7, e2=(word >> 3) & 7, e3=(word >> 6) & 7,
                    bound=(word >> 9) & 0x1F, scale=scale)
    if key != CONFIG_KEY or reserved != 0 or scale == 0 or not config.rising:
        return None
    return config


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def scale_llr(x, scale):
    product = np.asarray(x, dtype=np.int64) * np.asarray(scale, dtype=np.int64)
    magnitude = (np.abs(product) + 4) // 8
    return np.clip(np.sign(product) * magnitude, -SATURATION, SATURATION)


def branch_metrics(l1, l0):
    l1 = np.asarray(l1, dtype=np.int64)
    l0 = np.asarray(l0, dtype=np.int64)
    return np.stack([np.zeros_like(l1), -l0, -l1 - l0, -l1], axis=-1)


def modulo_select(a, a_usable, b, b_usable):
    a_wins = ((a - b) & 0xFF) < 128
    take_a = a_usable & (a_wins | ~b_usable)
    return np.where(take_a, a, b), a_usable | b_usable


class Stats:
    """Largest true differences per block, and the first fault of each block."""

    def __init__(self, blocks, locate=False):
        self.compare = np.zeros(blocks, dtype=np.int64)
        self.unwrap = np.zeros(blocks, dtype=np.int64)
        self.wide = np.zeros(blocks, dtype=np.int64)
        self.first_fault = [None] * blocks
        self.locate = locate
        self.largest = {"compare": [None] * blocks, "unwrap": [None] * blocks,
                        "wide": [None] * blocks}

    def note(self, kind, values, faulty, describe):
        table = getattr(self, kind)
        if self.locate:
            for block in np.flatnonzero(values > table):
                self.largest[kind][block] = describe(block)
        np.maximum(table, values, out=table)
        for block in np.flatnonzero(faulty):
            if self.first_fault[block] is None:
                self.first_fault[block] = describe(block)

    @property
    def ok(self):
        return np.array([fault is None for fault in self.first_fault])


def compare_select(candidates, candidates8, usable, stats, step, name):
    """Four-way compare-select over axis 1, exact and in 8-bit modulo order."""
    high = np.where(usable, candidates, NEVER).max(axis=1)
    low = np.where(usable, candidates, ALWAYS).min(axis=1)
    valid = usable.any(axis=1)
    spread = np.where(valid, high - low, 0)
    worst = spread.max(axis=1)
    state = spread.argmax(axis=1)

    def describe(block):
        s = state[block]
        operands = [int(value) for value, ok in
                    zip(candidates[block, :, s], usable[block, :, s]) if ok]
        return (f"{name} compare at step {step}, state {s}: operands {operands} "
                f"differ by {worst[block]}")

    stats.note("compare", worst, worst > OPERAND_LIMIT, describe)

    # Select by a tree of pairwise modulo compares
    left, left_usable = modulo_select(candidates8[:, 0], usable[:, 0],
                                      candidates8[:, 1], usable[:, 1])
    right, right_usable = modulo_select(candidates8[:, 2], usable[:, 2],
                                        candidates8[:, 3], usable[:, 3])
    metric8, _ = modulo_select(left, left_usable, right, right_usable)
    return np.where(valid, high, 0), metric8, valid


def dematch(x1, x0, energies, bound, scale, strict=True, locate=False):
    """Bit LLRs of a batch of blocks.

    x1 and x0 hold the input LLRs of amplitude bits 1 and 0, (blocks, steps).
    energies holds E_1 to E_3 of each block; bound and scale one value a block.
    Returns llr1, llr0 and the Stats; a broken bound raises BoundError if strict.
    With locate set, the Stats also say where each largest difference lies.
    """
    x1 = np.atleast_2d(np.asarray(x1, dtype=np.int64))
    x0 = np.atleast_2d(np.asarray(x0, dtype=np.int64))
    blocks, steps = x1.shape
    energy = np.zeros((blocks, 4), dtype=np.int64)
    energy[:, 1:] = np.asarray(energies, dtype=np.int64).reshape(blocks, 3)
    bound = np.asarray(bound, dtype=np.int64).reshape(blocks)
    scale = np.asarray(scale, dtype=np.int64).reshape(blocks)
    stats = Stats(blocks, locate)

    gamma = branch_metrics(scale_llr(x1, scale[:, None]), scale_llr(x0, scale[:, None]))
    block = np.arange(blocks)[:, None, None]
    state = np.arange(STATES)[None, None, :]
    legal = state[:, 0, :] <= bound[:, None]

    # Forward recursion
    alpha = np.zeros((blocks, steps + 1, STATES), dtype=np.int64)
    alpha8 = np.zeros_like(alpha)
    valid = np.zeros((blocks, steps + 1, STATES), dtype=bool)
    valid[:, 0, 0] = True
    source = state - energy[:, :, None]
    source_usable = (source >= 0) & legal[:, None, :]
    source = np.clip(source, 0, STATES - 1)
    for k in range(steps):
        usable = source_usable & valid[block, k, source]
        candidates = alpha[block, k, source] + gamma[:, k, :, None]
        candidates8 = (alpha8[block, k, source] + gamma[:, k, :, None]) & 0xFF
        alpha[:, k + 1], alpha8[:, k + 1], valid[:, k + 1] = compare_select(
            candidates, candidates8, usable, stats, k, "forward")

    # Backward recursion
    beta = np.zeros((blocks, steps + 1, STATES), dtype=np.int64)
    beta8 = np.zeros_like(beta)
    target = state + energy[:, :, None]
    target_usable = target <= bound[:, None, None]
    target = np.clip(target, 0, STATES - 1)
    for k in range(steps - 1, -1, -1):
        candidates = beta[block, k + 1, target] + gamma[:, k, :, None]
        candidates8 = (beta8[block, k + 1, target] + gamma[:, k, :, None]) & 0xFF
        beta[:, k], beta8[:, k], _ = compare_select(
            candidates, candidates8, target_usable, stats, k, "backward")

    # Check the 8-bit metrics against the exact ones
    alpha_agrees = (~valid | ((alpha & 0xFF) == alpha8)).all(axis=(1, 2))
    beta_agrees = (~legal[:, None, :] | ((beta & 0xFF) == beta8)).all(axis=(1, 2))
    stats.note("compare", np.zeros(blocks, dtype=np.int64), ~(alpha_agrees & beta_agrees),
               lambda b: "an 8-bit metric differs from the exact metric")

    # Unwrap alpha_k from state 0 over the valid states
    index = np.where(valid[:, :steps], np.arange(STATES), -1)
    below = np.maximum.accumulate(index, axis=2)
    below = np.concatenate([np.full((blocks, steps, 1), -1), below[:, :, :-1]], axis=2)
    linked = valid[:, :steps] & (below >= 0)
    below = np.clip(below, 0, STATES - 1)
    step = np.arange(steps)[None, :, None]
    alpha_true = np.where(linked, alpha[:, :steps] - alpha[block, step, below], 0)
    alpha_read = np.where(linked, signed(alpha8[:, :steps] - alpha8[block, step, below], 8), 0)
    alpha_wide = np.where(valid[:, :steps], np.cumsum(alpha_read, axis=2), 0)

    # Unwrap beta_k+1 from state 0 over the states up to the bound
    linked = (np.arange(STATES) >= 1)[None, None, :] & legal[:, None, :]
    beta_true = np.where(linked, np.diff(beta[:, 1:], axis=2, prepend=0), 0)
    beta_read = np.where(linked, signed(np.diff(beta8[:, 1:], axis=2, prepend=0), 8), 0)
    beta_wide = np.where(legal[:, None, :], np.cumsum(beta_read, axis=2), 0)

    for name, true, read in (("alpha", alpha_true, alpha_read), ("beta", beta_true, beta_read)):

        def describe(b, name=name, true=true, read=read):
            wrong = np.argwhere(true[b] != read[b])
            k, s = wrong[0] if len(wrong) else np.unravel_index(np.abs(true[b]).argmax(),
                                                                true[b].shape)
            return (f"{name} unwrap at step {k}, state {s}: true difference "
                    f"{true[b, k, s]} reads as {read[b, k, s]}")

        stats.note("unwrap", np.abs(true).max(axis=(1, 2)), (true != read).any(axis=(1, 2)),
                   describe)

    # Posterior sums in wide arithmetic
    usable = valid[:, :steps, None, :] & target_usable[:, None, :, :]
    shape = (blocks, steps, 4, STATES)
    beta_target = np.take_along_axis(np.broadcast_to(beta_wide[:, :, None, :], shape),
                                     np.broadcast_to(target[:, None], shape), axis=3)
    sums = alpha_wide[:, :, None, :] + beta_target + gamma[:, :, :, None]
    wide = np.maximum(np.abs(alpha_wide).max(axis=(1, 2)), np.abs(beta_wide).max(axis=(1, 2)))
    wide = np.maximum(wide, np.where(usable, np.abs(sums), 0).max(axis=(1, 2, 3)))
    stats.note("wide", wide, wide >= 1 << (WIDE_BITS - 1),
               lambda b: f"wide value {wide[b]} needs more than {WIDE_BITS} bits")
    posterior = np.where(usable, sums, NEVER).max(axis=3)
    present = usable.any(axis=3)

    # Bit LLRs, leaving out empty posteriors
    llrs = []
    for zero, one in (((0, 1), (2, 3)), ((0, 3), (1, 2))):
        favour = np.maximum(posterior[:, :, zero[0]], posterior[:, :, zero[1]])
        against = np.maximum(posterior[:, :, one[0]], posterior[:, :, one[1]])
        against_present = present[:, :, one[0]] | present[:, :, one[1]]
        llr = np.where(against_present, favour - against, OUTPUT_LIMIT)
        llrs.append(np.clip(llr, -OUTPUT_LIMIT, OUTPUT_LIMIT))

    if strict and not stats.ok.all():
        first = int(np.flatnonzero(~stats.ok)[0])
        raise BoundError(f"block {first}: {stats.first_fault[first]}")
    return llrs[0], llrs[1], stats


# Port formats
def lane_fields(word, lane):
    lane_bits = (word >> (21 * lane)) & 0x1FFFFF
    return tuple(int(signed(lane_bits >> shift, 7)) for shift in (14, 7, 0))


def lane_word(sign, bit1, bit0):
    return ((int(sign) & 0x7F) << 14) | ((int(bit1) & 0x7F) << 7) | (int(bit0) & 0x7F)


def pack_llr(lanes):
    """Pack [(sign, bit 1, bit 0) of lane 0, the same of lane 1] into 42 bits."""
    return lane_word(*lanes[0]) | (lane_word(*lanes[1]) << 21)


@dataclass
class Pair:
    start: int
    config: Config
    words: list = field(default_factory=list)
    marked: bool = False


class Macro:
    """Cycle model at the ports; edge n samples the inputs of cycle n."""

    def __init__(self):
        # Synchronizer flops and the two flops behind them, unknown at power-up
        self.sync = [None, None]
        self.stage = [None, None]
        self.known = False
        self.pairs = []
        self.outputs = {}
        self.rejected = []
        self.flag = {}
        self.clear()

    def clear(self):
        self.shadow = DEFAULT
        self.strobes = []
        self.current = None

    def active_for(self, start):
        config = DEFAULT
        for cycle, committed in self.strobes:
            if cycle <= start - STROBE_LEAD:
                config = committed
        return config

    # out_cfg_err rises for a rejected packet and falls for an accepted one, both at t + 4
    def reject(self, cycle):
        self.rejected.append(cycle)
        self.flag[cycle + CFG_ERR_DELAY] = 1

    def accept(self, cycle, config):
        self.shadow = config
        self.flag[cycle + CFG_ERR_DELAY] = 0

    def edge(self, n, rst_n, valid, first, cfg, llr, strobe):
        """Advance over edge n; returns whether the internal reset acted at it."""
        resetting = self.stage[1] == 0
        if not rst_n:
            self.sync = [0, 0]
        self.stage = [self.sync[1], self.stage[0]]
        self.sync = [int(rst_n), self.sync[0]]

        # Reset discards every pair in flight and the outputs after this edge
        if resetting:
            self.known = True
            self.clear()
            self.outputs = {m: word for m, word in self.outputs.items() if m <= n}
            self.rejected = [t for t in self.rejected if t + CFG_ERR_DELAY <= n]
            self.flag = {m: level for m, level in self.flag.items() if m <= n}
            self.flag[n + 1] = 0
            return True
        if not self.known:
            return False

        # Commit the shadow set as it was before this cycle's packet
        if strobe:
            self.strobes.append((n, self.shadow))

        pair = self.current
        if pair is not None:
            position = len(pair.words)
            if not valid or first or cfg:
                pair.words.append(None)
                pair.marked = True
                if valid and cfg:
                    self.reject(n)
            else:
                pair.words.append(llr)
            if position == PAIR_WORDS - 1:
                self.finish(pair)
                self.current = None
        elif valid and cfg:
            config = None if first else parse_packet(llr)
            if config is None:
                self.reject(n)
            else:
                self.accept(n, config)
        elif valid and first:
            self.current = Pair(n, self.active_for(n), [llr])
            self.pairs.append(self.current)
        return False

    def finish(self, pair):
        index = self.pairs.index(pair)
        for word in range(PAIR_WORDS):
            self.outputs[pair.start + LATENCY + word] = (index, word)


def pair_llrs(pairs, strict=True):
    """Output words of complete pairs, with the largest differences of each pair."""
    if not pairs:
        return [], []
    x = np.zeros((len(pairs), 2, 3, PAIR_WORDS), dtype=np.int64)
    for p, pair in enumerate(pairs):
        for n, word in enumerate(pair.words):
            if word is not None:
                for lane in range(2):
                    x[p, lane, :, n] = lane_fields(word, lane)

    # Split each lane into blocks A and B, in the order (pair, lane, block)
    def blocks_of(values):
        return values.reshape(len(pairs), 2, STEPS, 2).transpose(0, 1, 3, 2).reshape(-1, STEPS)

    configs = [pair.config for pair in pairs for _ in range(4)]
    llr1, llr0, stats = dematch(blocks_of(x[:, :, 1]), blocks_of(x[:, :, 2]),
                                [c.energies[1:] for c in configs],
                                [c.bound for c in configs], [c.scale for c in configs],
                                strict=False)
    llr1 = llr1.reshape(len(pairs), 2, 2, STEPS)
    llr0 = llr0.reshape(len(pairs), 2, 2, STEPS)
    sign = np.clip(x[:, :, 0], -OUTPUT_LIMIT, OUTPUT_LIMIT)

    # Word n carries step 31 - n/2 of block A (n even) or B (n odd)
    words = []
    for p in range(len(pairs)):
        out = []
        for n in range(PAIR_WORDS):
            block, step = n % 2, STEPS - 1 - n // 2
            out.append(pack_llr([(sign[p, lane, 2 * step + block], llr1[p, lane, block, step],
                                  llr0[p, lane, block, step]) for lane in range(2)]))
        words.append(out)

    summary = []
    for p, pair in enumerate(pairs):
        faults = [f"lane {b // 2}, block {'AB'[b % 2]}: {stats.first_fault[4 * p + b]}"
                  for b in range(4) if stats.first_fault[4 * p + b] is not None]
        if strict and faults:
            raise BoundError(f"pair at cycle {pair.start}, {faults[0]}")
        summary.append((int(stats.compare[4 * p:4 * p + 4].max()),
                        int(stats.unwrap[4 * p:4 * p + 4].max()), faults))
    return words, summary


@dataclass
class Expected:
    check: np.ndarray
    out_valid: np.ndarray
    out_first: np.ndarray
    out_err: np.ndarray
    out_cfg_err: np.ndarray
    out_llr: list
    pair_start: np.ndarray
    pairs: list
    stats: list
    started: list
    reset_edges: list
    rejected: list


def simulate(rst_n, in_valid, in_first, in_cfg, in_llr, dec_frame_start, strict=True):
    """Expected outputs of a per-cycle stimulus; row n holds the inputs of cycle n.

    Outputs are those sampled at each edge. check is low until the power-up
    reset has acted. pairs lists the pairs whose words come out, with stats
    (largest compare and unwrap differences, faults) beside them.
    """
    cycles = len(rst_n)
    macro = Macro()
    reset_edges = []
    for n in range(cycles):
        if macro.edge(n, rst_n[n], in_valid[n], in_first[n], in_cfg[n], int(in_llr[n]),
                      dec_frame_start[n]):
            reset_edges.append(n)

    shown = sorted({p for m, (p, _) in macro.outputs.items() if m < cycles})
    pairs = [macro.pairs[p] for p in shown]
    words, stats = pair_llrs(pairs, strict=strict)
    index = {p: i for i, p in enumerate(shown)}

    check = np.zeros(cycles, dtype=bool)
    if reset_edges:
        check[reset_edges[0] + 1:] = True
    out_valid = np.zeros(cycles, dtype=np.uint8)
    out_first = np.zeros(cycles, dtype=np.uint8)
    out_err = np.zeros(cycles, dtype=np.uint8)
    out_cfg_err = np.zeros(cycles, dtype=np.uint8)
    out_llr = [0] * cycles
    pair_start = np.zeros(cycles, dtype=np.uint8)
    for m, (p, word) in macro.outputs.items():
        if m >= cycles:
            continue
        out_valid[m] = 1
        out_first[m] = word == 0
        out_err[m] = macro.pairs[p].marked
        out_llr[m] = words[index[p]][word]
        if word == 0:
            pair_start[macro.pairs[p].start] = 1

    # The flag holds its level between changes
    level = 0
    for m in range(cycles):
        level = macro.flag.get(m, level)
        out_cfg_err[m] = level
    rejected = [t for t in macro.rejected if t + CFG_ERR_DELAY < cycles]
    return Expected(check, out_valid, out_first, out_err, out_cfg_err, out_llr, pair_start,
                    pairs, stats, macro.pairs, reset_edges, rejected)
