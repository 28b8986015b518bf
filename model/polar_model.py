#!/usr/bin/env python3
# ============================================================================
# polar_model.py
# Bit-exact decoder reference model and cycle count
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Constants
# ============================================================================

CRC_BITS        = 11
CRC_POLY        = 0x621         # D^10 + D^9 + D^5 + 1, D^11 implied
LIST_SIZE       = 8
LLR_MAX         = 127
PM_MAX          = 65535
MAX_LEAVES      = 256
CHUNK_BITS      = 32
MIN_STAGES      = 5
MAX_STAGES      = 10
MIN_K           = 12

R0              = 0
REP             = 1
R1              = 2
SPC             = 3
LEAF_NAMES      = ("R0", "REP", "R1", "SPC")

# Schedule latencies in cycles
READ_DISTANCE   = 7
BYPASS_DIST     = 2
LAT_FIRST_SORT  = 14
SORT_LOOP       = 4
LAT_SURVIVOR    = 14
LAT_LAST_BEAT   = 11
CRC_RATE        = 4
BUILD_EXTRA     = 4
BUILD_PER_LEAF  = 2

# The channel gives four quantization steps per unit LLR. At rate one half
# and 1 to 2 dB the mean |LLR| is then 10 to 13 steps and no value comes
# near the 127 clamp, while a quarter of a unit LLR is still resolved.
LLR_SCALE       = 4.0


# ============================================================================
# Code construction
# ============================================================================

def stages_of(length):
    n = int(length).bit_length() - 1
    if 1 << n != length:
        raise ValueError(f"length {length} is not a power of two")
    return n


def polarization_weights(n):
    index = np.arange(1 << n)
    weight = np.zeros(1 << n)
    for bit in range(n):
        weight += ((index >> bit) & 1) * 2.0 ** (bit / 4.0)
    return weight


def reliability_order(n):
    # Distinct positions never have equal weights, so the index tie-break
    # only guards against rounding
    weight = polarization_weights(n)
    return sorted(range(1 << n), key=lambda i: (-weight[i], i))


def weight_mask(n, k):
    mask = np.zeros(1 << n, dtype=np.uint8)
    mask[reliability_order(n)[:k]] = 1
    return mask


def pair_mask(n, k, pairs):
    # Every pair puts u[p] in the information set and u[p + 1] in the frozen
    # set, and the remaining information positions follow the weights
    mask = np.zeros(1 << n, dtype=np.uint8)
    forced = set()
    for position in pairs:
        mask[position] = 1
        forced.update((position, position + 1))
    free = k - int(mask.sum())
    if free < 0:
        raise ValueError("more pairs than information bits")
    for position in reliability_order(n):
        if free == 0:
            break
        if position not in forced:
            mask[position] = 1
            free -= 1
    return mask


def information_positions(mask):
    return np.flatnonzero(np.asarray(mask))


def crc_remainder(bits):
    state = 0
    for bit in bits:
        feedback = ((state >> (CRC_BITS - 1)) & 1) ^ int(bit)
        state = (state << 1) & ((1 << CRC_BITS) - 1)
        if feedback:
            state ^= CRC_POLY
    return state


def crc_bits(payload):
    state = crc_remainder(payload)
    return np.array([(state >> (CRC_BITS - 1 - i)) & 1 for i in range(CRC_BITS)],
                    dtype=np.uint8)


def polar_transform(bits):
    # x = u G_N on the last axis, G_N its own inverse
    x = np.array(bits, dtype=np.uint8)
    length = x.shape[-1]
    lead = x.shape[:-1]
    half = 1
    while half < length:
        view = x.reshape(lead + (length // (2 * half), 2, half))
        view[..., 0, :] ^= view[..., 1, :]
        half *= 2
    return x


def encode(payload, mask):
    positions = information_positions(mask)
    payload = np.asarray(payload, dtype=np.uint8)
    if len(payload) + CRC_BITS != len(positions):
        raise ValueError("payload does not fit the mask")
    u = np.zeros(len(mask), dtype=np.uint8)
    u[positions] = np.concatenate([payload, crc_bits(payload)])
    return u, polar_transform(u)


# ============================================================================
# Channel
# ============================================================================

def round_half_away(values):
    return np.sign(values) * np.floor(np.abs(values) + 0.5)


def channel_llr(codeword, ebn0_db, rate, rng):
    # BPSK with bit 0 sent as +1, Eb counted per payload bit
    symbols = 1.0 - 2.0 * np.asarray(codeword, dtype=float)
    sigma2 = 1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))
    received = symbols + np.sqrt(sigma2) * rng.standard_normal(len(symbols))
    scaled = round_half_away(LLR_SCALE * 2.0 * received / sigma2)
    return np.clip(scaled, -LLR_MAX, LLR_MAX).astype(np.int32)


# ============================================================================
# Node decomposition
# ============================================================================

@dataclass
class Leaf:
    kind:     int
    stage:    int
    position: int
    steps:    int

    @property
    def size(self):
        return 1 << self.stage

    @property
    def word(self):
        return self.kind | (self.stage << 2) | (self.position << 6) | (self.steps << 16)

    def closing_stage(self, n):
        k = self.stage
        while k < n and (self.position >> k) & 1:
            k += 1
        return k


def classify(bits, stage):
    ones = int(np.sum(bits))
    size = len(bits)
    if ones == 0:
        return R0, 0
    if ones == 1 and bits[-1]:
        return REP, 1
    if stage >= 1 and ones == size:
        return R1, min(7, size)
    if stage >= 2 and ones == size - 1 and not bits[0]:
        return SPC, min(8, size)
    return None, 0


def decompose(mask):
    mask = np.asarray(mask, dtype=np.uint8)
    n = stages_of(len(mask))
    leaves = []

    def visit(stage, position, root):
        if not root:
            kind, steps = classify(mask[position:position + (1 << stage)], stage)
            if kind is not None:
                leaves.append(Leaf(kind, stage, position, steps))
                return
        half = 1 << (stage - 1)
        visit(stage - 1, position, False)
        visit(stage - 1, position + half, False)

    visit(n, 0, True)
    return leaves


def refusal(n, k, mask):
    if not MIN_STAGES <= n <= MAX_STAGES:
        return "n out of range"
    if k < MIN_K:
        return "K below 12"
    mask = np.asarray(mask, dtype=np.uint8)[:1 << n]
    if len(mask) != 1 << n or int(mask.sum()) != k:
        return "K differs from mask"
    if len(decompose(mask)) > MAX_LEAVES:
        return "more than 256 leaves"
    return None


# ============================================================================
# Decoder
# ============================================================================

@dataclass
class DecodeResult:
    payload:   np.ndarray
    crc_ok:    bool
    survivor:  int
    metrics:   list
    valid:     list
    crc_pass:  list
    leaves:    int
    trace:     "CodewordTrace" = None


@dataclass
class LeafTrace:
    leaf:       Leaf
    valid:      np.ndarray      # slots valid when the leaf starts
    alpha:      np.ndarray      # [slot, j]
    sums:       np.ndarray      # [slot, (S0, S1)]
    smallest:   np.ndarray      # [slot, i], eight smallest |alpha|
    positions:  np.ndarray      # [slot, i]
    parity:     np.ndarray      # [slot]
    steps:      list            # (source, choice, valid) of each sort step
    metrics:    np.ndarray      # after the leaf
    closing:    int             # closing stage k
    partial:    np.ndarray      # [slot, j], x_k as written


@dataclass
class CodewordTrace:
    leaves:     list
    valid:      np.ndarray
    estimate:   np.ndarray      # [slot, j], x
    u:          np.ndarray      # [slot, j]
    crc_pass:   list
    survivor:   int


def f_step(source):
    half = source.shape[1] // 2
    a = source[:, :half]
    b = source[:, half:]
    return np.sign(a) * np.sign(b) * np.minimum(np.abs(a), np.abs(b))


def g_step(source, partial):
    half = source.shape[1] // 2
    a = source[:, :half]
    b = source[:, half:]
    signed = np.where(partial.astype(bool), -a, a)
    return np.clip(b + signed, -LLR_MAX, LLR_MAX)


def saturate(metric):
    return np.minimum(metric, PM_MAX)


def sort_and_prune(metric, candidate_valid):
    # metric and candidate_valid are indexed [slot, choice]
    ranked = sorted((int(metric[index // 2, index % 2]), index)
                    for index in range(2 * LIST_SIZE)
                    if candidate_valid[index // 2, index % 2])
    survivors = {index for _, index in ranked[:LIST_SIZE]}

    taken = [None] * LIST_SIZE
    for slot in range(LIST_SIZE):
        if 2 * slot in survivors:
            taken[slot] = 2 * slot
        elif 2 * slot + 1 in survivors:
            taken[slot] = 2 * slot + 1

    others = sorted(survivors - set(taken))
    free = [slot for slot in range(LIST_SIZE) if taken[slot] is None]
    for slot, index in zip(free, others):
        taken[slot] = index
    return taken


def apply_choice(taken, metric, valid):
    source = np.arange(LIST_SIZE)
    choice = np.zeros(LIST_SIZE, dtype=np.int64)
    new_metric = metric[:, 0].copy()
    new_valid = np.zeros(LIST_SIZE, dtype=bool)
    for slot, index in enumerate(taken):
        if index is None:
            continue
        source[slot] = index // 2
        choice[slot] = index % 2
        new_metric[slot] = metric[index // 2, index % 2]
        new_valid[slot] = True
    return source, choice, new_metric, new_valid


def leaf_decision(leaf, alpha, metric, valid, steps=None):
    # Returns beta, lineage, path metrics and valid flags after the leaf.
    # Each sort step's (source, choice, valid) is appended to steps if given.
    lineage = np.arange(LIST_SIZE)
    negative_sum = np.where(alpha < 0, -alpha, 0).sum(axis=1)
    positive_sum = np.where(alpha > 0, alpha, 0).sum(axis=1)

    if leaf.kind == R0:
        beta = np.zeros(alpha.shape, dtype=np.uint8)
        return beta, lineage, saturate(metric + negative_sum), valid

    if leaf.kind == REP:
        candidates = np.stack([saturate(metric + negative_sum),
                               saturate(metric + positive_sum)], axis=1)
        candidate_valid = np.stack([valid, valid], axis=1)
        taken = sort_and_prune(candidates, candidate_valid)
        source, choice, metric, valid = apply_choice(taken, candidates, valid)
        if steps is not None:
            steps.append((source, choice, valid))
        beta = np.repeat(choice[:, None], leaf.size, axis=1).astype(np.uint8)
        return beta, source, metric, valid

    # R1 and SPC
    magnitude = np.abs(alpha)
    order = np.argsort(magnitude, axis=1, kind="stable")[:, :min(8, leaf.size)]
    smallest = np.take_along_axis(magnitude, order, axis=1)
    hard = (alpha < 0).astype(np.uint8)
    parity = hard.sum(axis=1, dtype=np.int64) & 1
    flips = np.zeros((LIST_SIZE, 8), dtype=bool)

    for step in range(leaf.steps):
        inherited = smallest[lineage]
        if leaf.kind == SPC and step == 0:
            candidates = np.stack([metric + parity[lineage] * inherited[:, 0], metric], axis=1)
            candidate_valid = np.stack([valid, np.zeros(LIST_SIZE, dtype=bool)], axis=1)
            candidates = np.clip(candidates, 0, PM_MAX)
        elif leaf.kind == SPC:
            # Summed exactly and clamped once, which differs from a chain of
            # saturating adders only when PM is near 65,535
            correction = np.where(flips[:, 0], -inherited[:, 0], inherited[:, 0])
            candidates = np.stack([metric, metric + inherited[:, step] + correction], axis=1)
            candidate_valid = np.stack([valid, valid], axis=1)
            candidates = np.clip(candidates, 0, PM_MAX)
        else:
            candidates = np.stack([metric, saturate(metric + inherited[:, step])], axis=1)
            candidate_valid = np.stack([valid, valid], axis=1)

        taken = sort_and_prune(candidates, candidate_valid)
        source, choice, metric, valid = apply_choice(taken, candidates, valid)
        if steps is not None:
            steps.append((source, choice, valid))
        lineage = lineage[source]
        flips = flips[source].copy()
        chosen = choice.astype(bool)

        if leaf.kind == SPC and step == 0:
            flips[:, 0] = parity[lineage].astype(bool)
        elif leaf.kind == SPC:
            flips[chosen, step] = True
            flips[chosen, 0] = ~flips[chosen, 0]
        else:
            flips[chosen, step] = True

    beta = hard[lineage].copy()
    for slot in range(LIST_SIZE):
        for index in np.flatnonzero(flips[slot]):
            beta[slot, order[lineage[slot], index]] ^= 1
    return beta, lineage, metric, valid


def leaf_inputs(leaf, alpha, valid):
    # The special-node unit's view of a leaf, for the trace
    magnitude = np.abs(alpha)
    order = np.argsort(magnitude, axis=1, kind="stable")[:, :min(8, leaf.size)]
    sums = np.stack([np.where(alpha < 0, -alpha, 0).sum(axis=1),
                     np.where(alpha > 0, alpha, 0).sum(axis=1)], axis=1)
    smallest = np.take_along_axis(magnitude, order, axis=1)
    parity = (alpha < 0).sum(axis=1) & 1
    return LeafTrace(leaf, valid.copy(), alpha.copy(), sums, smallest, order, parity, [], None, 0, None)


def decode(llr, mask, trace=False):
    llr = np.clip(np.asarray(llr, dtype=np.int64), -LLR_MAX, LLR_MAX)
    mask = np.asarray(mask, dtype=np.uint8)
    length = len(mask)
    n = stages_of(length)
    leaves = decompose(mask)

    alpha = [None] * (n + 1)
    alpha[n] = np.broadcast_to(llr[:length], (LIST_SIZE, length))
    partial = [np.zeros((LIST_SIZE, 1 << i), dtype=np.uint8) for i in range(n)]
    metric = np.zeros(LIST_SIZE, dtype=np.int64)
    valid = np.zeros(LIST_SIZE, dtype=bool)
    valid[0] = True
    estimate = None
    closing_stage = n
    leaf_records = []

    for index, leaf in enumerate(leaves):
        # Descend to the leaf
        if index == 0:
            top = n - 1
        else:
            alpha[closing_stage] = g_step(alpha[closing_stage + 1], partial[closing_stage])
            top = closing_stage - 1
        for stage in range(top, leaf.stage - 1, -1):
            alpha[stage] = f_step(alpha[stage + 1])

        # Decide and copy path state
        record = leaf_inputs(leaf, alpha[leaf.stage], valid) if trace else None
        beta, lineage, metric, valid = leaf_decision(leaf, alpha[leaf.stage], metric, valid,
                                                     record.steps if trace else None)
        for stage in range(n):
            if alpha[stage] is not None:
                alpha[stage] = alpha[stage][lineage]
            partial[stage] = partial[stage][lineage]

        # Close
        closing_stage = leaf.closing_stage(n)
        combined = beta
        for stage in range(leaf.stage, closing_stage):
            combined = np.concatenate([combined ^ partial[stage], combined], axis=1)
        if closing_stage < n:
            partial[closing_stage] = combined
        else:
            estimate = combined
        if trace:
            record.metrics = metric.copy()
            record.closing = closing_stage
            record.partial = combined
            leaf_records.append(record)

    # End of codeword
    positions = information_positions(mask)
    u = polar_transform(estimate)
    crc_pass = [crc_remainder(u[slot, positions]) == 0 for slot in range(LIST_SIZE)]
    candidates = [slot for slot in range(LIST_SIZE) if valid[slot] and crc_pass[slot]]
    if not candidates:
        candidates = [slot for slot in range(LIST_SIZE) if valid[slot]]
    survivor = min(candidates, key=lambda slot: (int(metric[slot]), slot))

    payload = u[survivor, positions[:len(positions) - CRC_BITS]].copy()
    record = CodewordTrace(leaf_records, valid, estimate, u, crc_pass, survivor) if trace else None
    return DecodeResult(payload, bool(crc_pass[survivor]), survivor,
                        [int(value) for value in metric], [bool(value) for value in valid],
                        crc_pass, len(leaves), record)


def output_beats(payload):
    beats = []
    for start in range(0, len(payload), 64):
        word = 0
        for bit, value in enumerate(payload[start:start + 64]):
            word |= int(value) << bit
        beats.append(word)
    return beats


@dataclass
class Outcome:
    refused:   str
    result:    DecodeResult
    beats:     list
    cycles:    int


def run_descriptor(n, k, mask, llr, fg_per_slice=16):
    # Output beats are (error, crc_ok, last, data)
    reason = refusal(n, k, mask)
    if reason is not None:
        return Outcome(reason, None, [(1, 0, 1, 0)], 0)
    mask = np.asarray(mask, dtype=np.uint8)[:1 << n]
    result = decode(llr, mask)
    words = output_beats(result.payload)
    beats = [(0, int(result.crc_ok), int(index == len(words) - 1), word)
             for index, word in enumerate(words)]
    return Outcome(None, result, beats, schedule(mask, fg_per_slice).total)


# ============================================================================
# Cycle count
# ============================================================================

@dataclass
class LeafTiming:
    leaf:            Leaf
    step_commands:   int
    feed_last:       int
    first_decision:  int
    last_decision:   int
    closing_stage:   int
    close_first:     int
    close_last:      int
    close_commands:  int
    g_commands:      int


@dataclass
class Schedule:
    n:             int
    fg_per_slice:  int
    leaves:        list
    parts:         dict
    counts:        dict
    timing:        list = field(default_factory=list)
    ut_first:      int  = 0
    ut_last:       int  = 0
    survivor:      int  = 0
    out_last:      int  = 0
    total:         int  = 0


def closing_chunk(leaf, k, chunk):
    commands = []
    if leaf.stage <= 4:
        commands.append("CLOSE_G")
    for stage in range(max(leaf.stage, 5), k):
        if not (chunk >> (stage - 5)) & 1:
            commands.append(f"CLOSE_L{stage}")
    if leaf.kind in (R1, SPC):
        commands += ["CLOSE_B"] * (1 if leaf.stage <= 4 else 4)
    return commands or ["CLOSE_N"]


def schedule(mask, fg_per_slice=16):
    mask = np.asarray(mask, dtype=np.uint8)
    length = len(mask)
    n = stages_of(length)
    leaves = decompose(mask)
    elements = fg_per_slice // 2

    def step_commands(stage):
        return max(1, (1 << stage) // elements)

    def step_gap(commands):
        return BYPASS_DIST if commands == 1 else max(1, 8 - commands // 2)

    parts = dict(descriptor=0, build=0, steps=0, leaves=0, closings=0, end=0)
    counts = dict(step_commands=0, sort_steps=0, close_commands=0, ut_commands=0,
                  out_commands=0)
    result = Schedule(n, fg_per_slice, leaves, parts, counts)

    # Descriptor and node list build, header at cycle 0
    mask_beats = max(1, length // 64)
    parts["descriptor"] = mask_beats
    parts["build"] = BUILD_PER_LEAF * len(leaves) + BUILD_EXTRA
    clock = mask_beats + parts["build"]

    previous_step = None
    previous_close = None
    closing_stage = n

    def issue(cycle, part):
        nonlocal clock
        parts[part] += cycle - clock
        clock = cycle

    for index, leaf in enumerate(leaves):
        # f and g steps
        commands_before = 0
        top = n - 1 if index == 0 else closing_stage - 1
        for stage in range(top, leaf.stage - 1, -1):
            commands = step_commands(stage)
            first = clock + 1 if previous_step is None else previous_step[0] + step_gap(previous_step[1])
            issue(first + commands - 1, "steps")
            previous_step = (clock, commands)
            commands_before += commands
            counts["step_commands"] += commands
        feed_last = previous_step[0]

        # Leaf decisions
        if leaf.steps:
            first_decision = feed_last + LAT_FIRST_SORT
            last_decision = first_decision + SORT_LOOP * (leaf.steps - 1)
        else:
            first_decision = last_decision = feed_last
        counts["sort_steps"] += leaf.steps
        ready = last_decision + 1
        issue(ready - 1, "leaves")
        start = ready
        if previous_close is not None:
            start = max(start, previous_close + READ_DISTANCE)

        # Closing with the interleaved g step
        k = leaf.closing_stage(n)
        chunks = 1 << (k - 5) if k >= 5 else 1
        if k >= n:
            g_per_chunk = 0
        elif k >= 5:
            g_per_chunk = CHUNK_BITS // elements
        else:
            g_per_chunk = step_commands(k)
        close_commands = 0
        cycle = start
        for chunk in range(chunks):
            for _ in closing_chunk(leaf, k, chunk):
                issue(cycle, "closings")
                previous_close = cycle
                close_commands += 1
                cycle += 1
            for _ in range(g_per_chunk):
                issue(cycle, "steps")
                cycle += 1
        counts["close_commands"] += close_commands
        if k < n:
            previous_step = (clock, step_commands(k))
            counts["step_commands"] += step_commands(k)

        result.timing.append(LeafTiming(leaf, commands_before, feed_last, first_decision,
                                        last_decision, k, start, previous_close,
                                        close_commands, chunks * g_per_chunk))
        closing_stage = k

    # u transform, survivor choice and output
    chunk_count = length // CHUNK_BITS
    info_chunks = [w for w in range(chunk_count)
                   if mask[w * CHUNK_BITS:(w + 1) * CHUNK_BITS].any()]
    cycle = previous_close + READ_DISTANCE
    result.ut_first = cycle
    chunk_end = None
    for w in info_chunks:
        supersets = 1 << (n - 5 - bin(w).count("1"))
        end = cycle + supersets - 1
        if chunk_end is not None:
            end = max(end, chunk_end + CRC_RATE)
        counts["ut_commands"] += supersets
        chunk_end = end
        cycle = end + 1
    result.ut_last = chunk_end
    result.survivor = chunk_end + LAT_SURVIVOR
    result.out_last = result.survivor + len(info_chunks)
    counts["out_commands"] = len(info_chunks)
    result.total = result.out_last + LAT_LAST_BEAT
    parts["end"] = result.total - clock
    return result


# ============================================================================
# Reports
# ============================================================================

PART_LABELS = (
    ("descriptor", "Header and mask beats"),
    ("build",      "Node list build"),
    ("steps",      "f/g steps"),
    ("leaves",     "Leaf sort steps"),
    ("closings",   "Closings"),
    ("end",        "End phase (UT, survivor, OUT)"),
)


def budget_table(mask, label):
    schedules = [schedule(mask, fg) for fg in (16, 8)]
    first = schedules[0]
    kinds = [sum(1 for leaf in first.leaves if leaf.kind == kind) for kind in range(4)]
    lines = [
        f"Cycle budget, {label}",
        f"Leaves: {len(first.leaves)} "
        + " ".join(f"{LEAF_NAMES[kind]} {kinds[kind]}" for kind in range(4))
        + f", sort steps {first.counts['sort_steps']}",
        "",
        f"{'Part':32s}{'FG_PER_SLICE 16':>18s}{'FG_PER_SLICE 8':>18s}",
        "-" * 68,
    ]
    for key, text in PART_LABELS:
        lines.append(f"{text:32s}" + "".join(f"{item.parts[key]:18d}" for item in schedules))
    lines.append("-" * 68)
    lines.append(f"{'Total (last output beat)':32s}" + "".join(f"{item.total:18d}" for item in schedules))
    lines.append("")
    lines.append(f"{'Commands':32s}{'FG_PER_SLICE 16':>18s}{'FG_PER_SLICE 8':>18s}")
    lines.append("-" * 68)
    for key, text in (("step_commands", "F and G"), ("close_commands", "CLOSE"),
                      ("ut_commands", "UT"), ("out_commands", "OUT")):
        lines.append(f"{text:32s}" + "".join(f"{item.counts[key]:18d}" for item in schedules))
    return "\n".join(lines)


def node_listing(mask, fg_per_slice):
    result = schedule(mask, fg_per_slice)
    lines = [
        f"Node schedule, N = {1 << result.n}, FG_PER_SLICE = {fg_per_slice}",
        "Cycles of the feeding step's last command, the first and last sort decision and",
        "the first and last closing command, with the F/G, CLOSE and interleaved G counts",
        "",
        f"{'leaf':>5s} {'type':>4s} {'s':>2s} {'p':>5s} {'T':>2s} {'F/G':>4s} {'feed':>6s} "
        f"{'sort':>6s} {'to':>6s} {'k':>3s} {'close':>7s} {'to':>7s} {'CLOSE':>5s} {'G':>4s}",
    ]
    for index, item in enumerate(result.timing):
        leaf = item.leaf
        decisions = (f"{item.first_decision:6d} {item.last_decision:6d}" if leaf.steps
                     else f"{'-':>6s} {'-':>6s}")
        lines.append(
            f"{index:5d} {LEAF_NAMES[leaf.kind]:>4s} {leaf.stage:2d} {leaf.position:5d} "
            f"{leaf.steps:2d} {item.step_commands:4d} {item.feed_last:6d} {decisions} "
            f"{item.closing_stage:3d} {item.close_first:7d} {item.close_last:7d} "
            f"{item.close_commands:5d} {item.g_commands:4d}")
    lines.append(f"UT {result.ut_first} to {result.ut_last}, survivor {result.survivor}, "
                 f"last OUT {result.out_last}, last beat {result.total}")
    return "\n".join(lines)


# ============================================================================
# Trace
# ============================================================================

def chunk_words(bits):
    # Bit j of a vector is bit j mod 32 of word j / 32, as in the partial-sum memory
    words = []
    for start in range(0, len(bits), CHUNK_BITS):
        words.append(sum(int(bit) << j for j, bit in enumerate(bits[start:start + CHUNK_BITS])))
    return " ".join(f"{word:08x}" for word in words)


def slot_row(values, valid):
    return " ".join(str(value) if valid[slot] else "-" for slot, value in enumerate(values))


def trace_listing(trace):
    # One line per item, invalid slots left out or shown as -
    lines = []
    for index, item in enumerate(trace.leaves):
        leaf = item.leaf
        lines.append(f"leaf {index} {LEAF_NAMES[leaf.kind]} s {leaf.stage} p {leaf.position} "
                     f"k {item.closing}")
        for slot in np.flatnonzero(item.valid):
            lines.append(f"alpha {index} {slot}: " + " ".join(str(value) for value in item.alpha[slot]))
            lines.append(f"cand {index} {slot}: s0 {item.sums[slot, 0]} s1 {item.sums[slot, 1]} "
                         f"parity {item.parity[slot]} smallest "
                         + " ".join(f"{magnitude}@{position}" for magnitude, position
                                    in zip(item.smallest[slot], item.positions[slot])))
        for step, (source, choice, valid) in enumerate(item.steps):
            decisions = [f"{source[slot]}.{choice[slot]}" for slot in range(LIST_SIZE)]
            lines.append(f"step {index} {step}: " + slot_row(decisions, valid))
        valid = item.steps[-1][2] if item.steps else item.valid
        lines.append(f"metric {index}: " + slot_row(item.metrics, valid))
        for slot in np.flatnonzero(valid):
            lines.append(f"partial {index} {slot}: " + chunk_words(item.partial[slot]))
    for slot in np.flatnonzero(trace.valid):
        lines.append(f"x {slot}: " + chunk_words(trace.estimate[slot]))
        lines.append(f"u {slot}: " + chunk_words(trace.u[slot]))
    lines.append("crc: " + slot_row([int(value) for value in trace.crc_pass], trace.valid))
    lines.append(f"survivor {trace.survivor}")
    return "\n".join(lines)


def read_vectors(prefix):
    # (n, K, mask, LLRs) of each codeword in PREFIX_desc.mem and PREFIX_llr.mem
    def beats(name, width):
        words = [int(line, 16) for line in open(f"{prefix}_{name}.mem") if line.strip()]
        groups, group = [], []
        for word in words:
            group.append(word & ((1 << width) - 1))
            if word >> width & 1:
                groups.append(group)
                group = []
        return groups

    codewords = []
    for descriptor, channel in zip(beats("desc", 64), beats("llr", 128)):
        n = descriptor[0] & 0xF
        k = descriptor[0] >> 4 & 0x7FF
        mask = [beat >> i & 1 for beat in descriptor[1:] for i in range(64)][:1 << n]
        values = [beat >> 8 * i & 0xFF for beat in channel for i in range(16)]
        llr = [value - 256 if value & 0x80 else value for value in values]
        codewords.append((n, k, np.array(mask, dtype=np.uint8), np.array(llr)))
    return codewords


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Decoder reference model")
    parser.add_argument("--budget", action="store_true", help="print the cycle budget")
    parser.add_argument("--nodes", action="store_true", help="print the node schedule")
    parser.add_argument("--n", type=int, default=10, help="log2 N")
    parser.add_argument("--payload", type=int, default=512, help="payload bits A")
    parser.add_argument("--fg", type=int, default=16, choices=(8, 16), help="FG_PER_SLICE")
    parser.add_argument("--trace", metavar="PREFIX",
                        help="print the trace of a codeword of PREFIX_desc.mem and PREFIX_llr.mem")
    parser.add_argument("--codeword", type=int, default=0, help="codeword index for --trace")
    args = parser.parse_args(argv)

    if args.trace:
        n, k, mask, llr = read_vectors(args.trace)[args.codeword]
        reason = refusal(n, k, mask)
        if reason is not None:
            print(f"refused: {reason}")
        else:
            print(trace_listing(decode(llr, mask, trace=True).trace))
        return 0

    k = args.payload + CRC_BITS
    mask = weight_mask(args.n, k)
    label = f"N = {1 << args.n}, A = {args.payload}, K = {k}, polarization weight"
    if not (args.budget or args.nodes):
        parser.print_help()
        return 1
    if args.budget:
        print(budget_table(mask, label))
    if args.nodes:
        if args.budget:
            print()
        print(node_listing(mask, args.fg))
    return 0


if __name__ == "__main__":
    sys.exit(main())
