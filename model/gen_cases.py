#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Test vector generator for the decoder testbench
# ============================================================================

import argparse
import os
import re
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import polar_model as model

HERE            = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUT     = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))
DEFAULT_PACKAGE = os.path.normpath(os.path.join(HERE, "..", "rtl", "polar_pkg.sv"))

FLAG_REFUSED = 1
FLAG_CRC_OK  = 2


# ============================================================================
# Sizing
# ============================================================================

def package_fg_per_slice(path=DEFAULT_PACKAGE):
    # The codeword times follow the f/g array size that the RTL is built with
    with open(path) as handle:
        found = re.findall(r"^\s*localparam\s+int\s+FG_PER_SLICE\s*=\s*(\d+)\s*;",
                           handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one FG_PER_SLICE localparam, found {len(found)}")
    value = int(found[0])
    if value not in (8, 16):
        raise ValueError(f"{path}: FG_PER_SLICE is {value}, not 8 or 16")
    return value


# ============================================================================
# Codewords
# ============================================================================

@dataclass
class Codeword:
    note:       str
    n:          int
    k:          int
    mask:       np.ndarray
    llr:        np.ndarray
    payload:    np.ndarray
    tag:        int
    ebn0_db:    float = None
    outcome:    model.Outcome = None
    mask_beats: int = None
    pad:        int = 0


def coded(note, n, k, mask, ebn0_db, seed):
    rng = np.random.default_rng(seed)
    payload = rng.integers(0, 2, k - model.CRC_BITS).astype(np.uint8)
    _, codeword = model.encode(payload, mask)
    llr = model.channel_llr(codeword, ebn0_db, len(payload) / (1 << n), rng)
    return Codeword(note, n, k, mask, llr, payload, 0, ebn0_db)


def refused(note, n, k, mask, seed, llr_length=None, mask_beats=None):
    # The LLR codeword is discarded, so its content only has to be legal
    rng = np.random.default_rng(seed)
    llr = rng.integers(-model.LLR_MAX, model.LLR_MAX + 1, llr_length or 1 << n)
    return Codeword(note, n, k, mask, llr, None, 0, mask_beats=mask_beats)


def first_beat_mask(n, ones):
    # K matches the ones of the first mask beat, so that only n is wrong
    mask = np.zeros(max(64, 1 << n), dtype=np.uint8)
    mask[64 - ones:64] = 1
    return mask


def upper_half_set(word):
    # Bits 63 to 32 of the single N = 32 mask beat are ignored
    word.pad = 0xFFFF_FFFF
    return word


def rep64_mask(n, k, blocks):
    # Aligned 64-bit blocks whose only information bit is the last one,
    # the rest of K at the most reliable positions of the other blocks
    mask = np.zeros(1 << n, dtype=np.uint8)
    for block in blocks:
        mask[64 * block + 63] = 1
    for position in model.reliability_order(n):
        if mask.sum() == k:
            break
        if position // 64 not in blocks:
            mask[position] = 1
    return mask


def leaf_target_mask(n, k, leaves):
    # Add (information, frozen) pairs at the most reliable even positions
    # until the decomposition has the requested number of leaves
    pairs = []
    for position in (p for p in model.reliability_order(n) if p % 2 == 0):
        trial = model.pair_mask(n, k, pairs + [position])
        count = len(model.decompose(trial))
        if count == leaves:
            return trial
        if count < leaves:
            pairs.append(position)
    raise ValueError(f"no mask with {leaves} leaves")


def scattered_mask(n, k, seed):
    mask = np.zeros(1 << n, dtype=np.uint8)
    mask[np.random.default_rng(seed).choice(1 << n, k, replace=False)] = 1
    return mask


# ============================================================================
# Cases
# ============================================================================

def workload_case():
    # 1.0 dB and seed 7 leave one of the six codewords failing its CRC
    mask = model.weight_mask(10, 523)
    return [coded(f"N 1024, K 523, 1.0 dB, seed 7.{i}", 10, 523, mask, 1.0, [7, i])
            for i in range(6)]


# Near the waterfall the list keeps many close metrics and the output
# often is not the transmitted payload, yet it must still match the model
LOW_SNR = (
    (6, 40, 1.0, [91, 6, 6]),
    (7, 70, 1.0, [91, 0, 1]),
    (7, 90, 2.0, [92, 0, 2]),
    (8, 100, 0.5, [91, 3, 13]),
    (8, 140, 1.0, [91, 2, 4]),
    (8, 140, 1.0, [91, 2, 7]),
    (8, 200, 2.0, [92, 3, 3]),
    (9, 267, 1.0, [91, 4, 2]),
    (9, 380, 1.5, [92, 2, 2]),
    (10, 523, 0.5, [91, 7, 2]),
    (10, 523, 0.5, [91, 7, 6]),
)


# Far below the waterfall the metrics reach several hundred, so the last
# place of a full list is decided between metrics on both sides of a
# multiple of 256
DEEP_NOISE = (
    (9, 267, -1.0, [95, 3062]),
)


# Seed picked from the model's traces. Slot 2 takes the path of slot 6 inside
# the left half of a stage 6 node, before that node is read for its right
# child, and the survivor passes its CRC in slot 4.
LIST_COPY = (
    (8, 140, 1.0, [93, 1]),
)


def low_snr(n, k, ebn0_db, seed):
    note = f"N {1 << n}, K {k}, {ebn0_db} dB, low SNR"
    return coded(note, n, k, model.weight_mask(n, k), ebn0_db, seed)


def mixed_case():
    weight = model.weight_mask
    pairs = model.pair_mask
    wide_mask = weight(7, 61)
    over_mask = leaf_target_mask(10, 523, 257)
    return [
        coded("N 64, K 40", 6, 40, weight(6, 40), 5.0, [21, 0]),
        coded("N 128, K 75", 7, 75, weight(7, 75), 4.0, [21, 1]),
        coded("N 256, K 150", 8, 150, weight(8, 150), 4.0, [21, 2]),
        coded("N 512, K 267", 9, 267, weight(9, 267), 3.0, [21, 3]),
        coded("N 1024, K 523, pair u1022/u1023", 10, 523, pairs(10, 523, [1022]), 3.0, [21, 4]),
        coded("N 32, K 20, pair u30/u31", 5, 20, pairs(5, 20, [30]), 8.0, [21, 5]),
        coded("N 1024, K 700, four pairs", 10, 700,
              pairs(10, 700, [1022, 1018, 958, 766]), 3.0, [21, 6]),
        refused("N 1024, 257 leaves (refused)", 10, 523, over_mask, [21, 7]),
        coded("N 1024, K 523, 256 leaves", 10, 523, leaf_target_mask(10, 523, 256), 4.0, [21, 8]),
        refused("N 128, K 60, mask has 61 ones (refused)", 7, 60, wide_mask, [21, 9]),
        coded("N 256, K 140, -1.0 dB (CRC fails)", 8, 140, weight(8, 140), -1.0, [21, 10]),
        coded("N 32, K 32, all information", 5, 32, weight(5, 32), 8.0, [21, 11]),
        refused("n 4 (refused)", 4, 12, weight(4, 12), [21, 12]),
        refused("N 64, K 11 (refused)", 6, 11, weight(6, 11), [21, 13]),
        coded("N 512, K 12", 9, 12, weight(9, 12), 12.0, [21, 14]),
        coded("N 1024, K 1000", 10, 1000, weight(10, 1000), 6.0, [21, 15]),
        coded("N 128, K 64, scattered mask", 7, 64, scattered_mask(7, 64, 5), 12.0, [21, 16]),
        refused("n 11, 128 LLR beats (refused)", 11, 20, first_beat_mask(11, 20), [21, 17]),
        refused("n 15, one mask beat (refused)", 15, 64, first_beat_mask(6, 64), [21, 18], 48, 1),
        refused("n 12, one mask beat (refused)", 12, 64, first_beat_mask(6, 64), [21, 19], 16, 1),
        refused("n 13, one mask beat (refused)", 13, 40, first_beat_mask(6, 40), [21, 20], 32, 1),
        refused("n 14, one mask beat (refused)", 14, 64, first_beat_mask(6, 64), [21, 21], 80, 1),
        refused("n 3 (refused)", 3, 12, first_beat_mask(6, 12), [21, 22], 16),
        refused("N 32, K 0 (refused)", 5, 0, np.zeros(32, dtype=np.uint8), [21, 23]),
        refused("N 128, K 8 (refused)", 7, 8, weight(7, 8), [21, 24]),
        refused("N 32, K 40, above N (refused)", 5, 40, np.ones(32, dtype=np.uint8), [21, 25]),
        refused("N 1024, K 524, mask has 523 ones (refused)", 10, 524, weight(10, 523), [21, 26]),
        upper_half_set(coded("N 32, K 20, mask bits 63 to 32 set", 5, 20, weight(5, 20), 8.0, [21, 27])),
        coded("N 256, K 16, two size-64 REP nodes", 8, 16, rep64_mask(8, 16, [0, 1]), 8.0, [21, 28]),
    ] + [low_snr(n, k, ebn0_db, seed) for n, k, ebn0_db, seed in LOW_SNR + DEEP_NOISE] + [
        # desc_last on the header: the missing mask beats read as frozen
        refused("N 64, K 20, header only (refused)", 6, 20, np.zeros(64, dtype=np.uint8),
                [21, 40], mask_beats=0),
    ] + [low_snr(n, k, ebn0_db, seed) for n, k, ebn0_db, seed in LIST_COPY]


def short_case():
    return [coded("N 64, K 30", 6, 30, model.weight_mask(6, 30), 5.0, [31, 0]),
            coded("N 64, K 45", 6, 45, model.weight_mask(6, 45), 6.0, [31, 1])]


def small_case():
    return [coded("N 32, K 16", 5, 16, model.weight_mask(5, 16), 8.0, [41, 0]),
            coded("N 128, K 70", 7, 70, model.weight_mask(7, 70), 4.0, [41, 1]),
            coded("N 64, K 40, pair u62/u63", 6, 40, model.pair_mask(6, 40, [62]), 6.0, [41, 2]),
            coded("N 32, K 24", 5, 24, model.weight_mask(5, 24), 8.0, [41, 3])]


CASES = (
    ("workload", workload_case, "Six N = 1,024, K = 523 codewords at 1.0 dB, one failing its CRC."),
    ("mixed",    mixed_case,    "Every code size, pair masks, the leaf limit, every refusal and low SNR codewords."),
    ("short",    short_case,    "Two N = 64 codewords for quick runs."),
    ("small",    small_case,    "Four codewords of N = 32 to 128."),
)


def listed_survivor(result):
    # The CRC passed on a slot other than the lowest metric
    valid = [slot for slot in range(model.LIST_SIZE) if result.valid[slot]]
    best = min(valid, key=lambda slot: (result.metrics[slot], slot))
    return result.crc_ok and result.survivor != best


def check_survivor_slots(cases):
    # A CRC-passing survivor in every slot, so that each slot's CRC-11 unit
    # decides some output
    slots = {word.outcome.result.survivor for _, _, codewords in cases for word in codewords
             if word.outcome.refused is None and word.outcome.result.crc_ok}
    missing = sorted(set(range(model.LIST_SIZE)) - slots)
    if missing:
        raise RuntimeError(f"no CRC-passing survivor in slots {missing}")


def check_case(name, codewords):
    # Keep every case doing the job it was built for
    outcomes = [word.outcome for word in codewords]
    passed = [o.refused is None and o.result.crc_ok for o in outcomes]
    if name == "workload" and not 0 < sum(passed) < len(codewords):
        raise RuntimeError("workload must have both CRC passes and failures")
    if name == "mixed":
        reasons = {o.refused for o in outcomes}
        for reason in ("more than 256 leaves", "K differs from mask", "n out of range", "K below 12"):
            if reason not in reasons:
                raise RuntimeError(f"mixed lacks the refusal '{reason}'")
        for word in codewords:
            if "CRC fails" in word.note and word.outcome.result.crc_ok:
                raise RuntimeError("low SNR codeword passes its CRC")
            if "256 leaves" in word.note and word.outcome.result.leaves != 256:
                raise RuntimeError("leaf limit codeword does not have 256 leaves")
        noisy = [word for word in codewords if "low SNR" in word.note]
        if not any(not np.array_equal(word.outcome.result.payload, word.payload) for word in noisy):
            raise RuntimeError("no low SNR codeword decodes to another payload")
        if not any(listed_survivor(word.outcome.result) for word in noisy):
            raise RuntimeError("no low SNR codeword needs the CRC to pick its survivor")


# ============================================================================
# Files
# ============================================================================

def descriptor_beats(word):
    header = (word.n & 0xF) | ((word.k & 0x7FF) << 4) | ((word.tag & 0xFFFF) << 16)
    length = 1 << word.n
    count = max(1, length // 64) if word.mask_beats is None else word.mask_beats
    mask = np.zeros(64 * count, dtype=np.uint8)
    used = min(len(mask), len(word.mask))
    mask[:used] = word.mask[:used]
    beats = [header]
    for start in range(0, 64 * count, 64):
        beats.append(sum(int(bit) << i for i, bit in enumerate(mask[start:start + 64])))
    if length < 64 and count > 0:
        beats[1] |= (word.pad << length) & ((1 << 64) - 1)
    return beats


def llr_beats(word):
    beats = []
    values = [int(value) & 0xFF for value in word.llr]
    for start in range(0, len(values), 16):
        beats.append(sum(value << (8 * i) for i, value in enumerate(values[start:start + 16])))
    return beats


def case_lines(codewords):
    desc, llr, out, info = [], [], [], []
    for word in codewords:
        beats = descriptor_beats(word)
        desc += [f"{int(i == len(beats) - 1):01x}{beat:016x}" for i, beat in enumerate(beats)]

        beats = llr_beats(word)
        llr += [f"{int(i == len(beats) - 1):01x}{beat:032x}" for i, beat in enumerate(beats)]

        outcome = word.outcome
        out += [f"{(error << 2) | (crc_ok << 1) | last:01x}{data:016x}"
                for error, crc_ok, last, data in outcome.beats]

        flags = FLAG_REFUSED if outcome.refused else 0
        if outcome.refused is None and outcome.result.crc_ok:
            flags |= FLAG_CRC_OK
        info.append(f"{len(descriptor_beats(word)):04x}{len(llr_beats(word)):04x}"
                    f"{len(outcome.beats):04x}{outcome.cycles:08x}{word.n:02x}"
                    f"{word.k:04x}{flags:04x}{0:02x}")
    return dict(desc=desc, llr=llr, out=out, info=info, count=[f"{len(codewords):08x}"])


def build_cases(fg_per_slice):
    cases = []
    for number, (name, builder, purpose) in enumerate(CASES):
        codewords = builder()
        for index, word in enumerate(codewords):
            word.tag = (number + 1) << 8 | index
            word.outcome = model.run_descriptor(word.n, word.k, word.mask, word.llr, fg_per_slice)
        check_case(name, codewords)
        cases.append((name, purpose, codewords))
    check_survivor_slots(cases)
    return cases


def summary(codewords):
    decoded = [w for w in codewords if w.outcome.refused is None]
    crc_pass = sum(1 for w in decoded if w.outcome.result.crc_ok)
    match = sum(1 for w in decoded if np.array_equal(w.outcome.result.payload, w.payload))
    return len(codewords), len(codewords) - len(decoded), crc_pass, match


def readme_text(cases, fg_per_slice):
    rows = []
    for name, purpose, codewords in cases:
        total, refusals, crc_pass, match = summary(codewords)
        rows.append((name, str(total), str(refusals), str(crc_pass), str(match)))
    widths = [max(len(row[i]) for row in rows + [("Case", "Codewords", "Refused",
                                                 "CRC pass", "Payload match")]) for i in range(5)]

    def table_row(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    table = [rule, table_row(("Case", "Codewords", "Refused", "CRC pass", "Payload match")),
             rule] + [table_row(row) for row in rows] + [rule]

    purposes = "\n".join(f"- ``{name}``: {purpose}" for name, purpose, _ in cases)
    lines = [
        ".. " + "=" * 76,
        ".. README.rst",
        ".. Decoder test vectors, generated by model/gen_cases.py",
        ".. " + "=" * 76,
        "",
        "======================",
        "Decoder Test Vectors",
        "======================",
        "",
        "1. Vector set",
        "=============",
        "",
        "Every file in this folder is written by ``model/gen_cases.py`` from the",
        "reference model and must not be edited by hand. The set is regenerated",
        "with ``make cases``, which runs ``python3 model/gen_cases.py``. The",
        "generator uses fixed seeds, so the files only change when the model or",
        "the case list changes.",
        "",
        "Each case drives the decoder with descriptors and LLR codewords and gives",
        "the output beats and codeword times that the reference model predicts.",
        "Payloads are random, and the channel is BPSK over AWGN with Eb counted",
        "per payload bit and four quantization steps per unit LLR. The cases are",
        "listed below.",
        "",
        purposes,
        "",
        "The model's results for the cases are given in the following table.",
        "",
        *table,
        "",
        "2. File format",
        "==============",
        "",
        "Every file holds one hexadecimal word a line for ``$readmemh``, without",
        "comments or address markers. The files of a case NAME are listed below.",
        "",
        "==================  ======  ==================================================",
        "File                Digits  Word",
        "==================  ======  ==================================================",
        "``NAME_desc.mem``   17      ``{3'b0, desc_last, desc_data[63:0]}``",
        "``NAME_llr.mem``    33      ``{3'b0, llr_last, llr_data[127:0]}``",
        "``NAME_out.mem``    17      ``{1'b0, dec_error, dec_crc_ok, dec_last, dec_data[63:0]}``",
        "``NAME_info.mem``   32      one line a codeword, fields below",
        "``NAME_count.mem``  8       number of codewords",
        "==================  ======  ==================================================",
        "",
        "The i-th LLR codeword belongs to the i-th descriptor. A refused descriptor",
        "also has its LLR codeword, which the decoder must discard, and one output",
        "beat with ``dec_error`` set. The header tag of codeword i of case number c",
        "(workload 1, mixed 2, short 3, small 4) is 256 c + i.",
        "",
        "The fields of an info word are given in the following table.",
        "",
        "=========  ==============  =============================================",
        "Bits       Field           Content",
        "=========  ==============  =============================================",
        "127:112    desc_beats      descriptor beats, header included",
        "111:96     llr_beats       LLR beats",
        "95:80      out_beats       output beats",
        "79:48      model_cycles    codeword time, 0 for a refused descriptor",
        "47:40      n               log2 N",
        "39:24      k               K from the header",
        "23:8       flags           bit 0 refused, bit 1 survivor CRC passed",
        "7:0        reserved        0",
        "=========  ==============  =============================================",
        "",
        "The codeword time runs from the cycle in which the header is accepted",
        "(cycle 0) to the cycle of the last output beat, for the value",
        f"FG_PER_SLICE = {fg_per_slice} set in the RTL package, with both inputs always",
        "valid, the output always ready and the LLRs of the codeword already",
        "loaded when its header is accepted.",
        "",
    ]
    return "\n".join(lines)


def write_cases(directory, package=DEFAULT_PACKAGE):
    fg_per_slice = package_fg_per_slice(package)
    os.makedirs(directory, exist_ok=True)
    cases = build_cases(fg_per_slice)
    for name, _, codewords in cases:
        for suffix, lines in case_lines(codewords).items():
            with open(os.path.join(directory, f"{name}_{suffix}.mem"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(readme_text(cases, fg_per_slice))
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the decoder test vectors")
    parser.add_argument("--out", default=DEFAULT_OUT, help="output folder")
    parser.add_argument("--package", default=DEFAULT_PACKAGE,
                        help="RTL package that sets FG_PER_SLICE")
    args = parser.parse_args(argv)

    print(f"FG_PER_SLICE {package_fg_per_slice(args.package)} from {args.package}")
    cases = write_cases(args.out, args.package)
    print(f"{'case':10s} {'codewords':>9s} {'refused':>7s} {'crc pass':>8s} {'match':>5s}")
    for name, _, codewords in cases:
        total, refusals, crc_pass, match = summary(codewords)
        print(f"{name:10s} {total:9d} {refusals:7d} {crc_pass:8d} {match:5d}")
        for word in codewords:
            outcome = word.outcome
            if outcome.refused:
                state = f"refused: {outcome.refused}"
            else:
                result = outcome.result
                same = np.array_equal(result.payload, word.payload)
                state = (f"crc {'pass' if result.crc_ok else 'FAIL'}, payload "
                         f"{'match' if same else 'differs'}, slot {result.survivor}, "
                         f"PM {result.metrics[result.survivor]}, leaves {result.leaves}, "
                         f"cycles {outcome.cycles}")
            print(f"  {word.tag:04x} {word.note}: {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
