#!/usr/bin/env python3
# ============================================================================
# nr_frozen_set.py
# TS 38.212 frozen sets from a supplied reliability sequence
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import polar_model as model

# Sub-block interleaver pattern P(i), TS 38.212 section 5.4.1.1
SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)

MIN_PAYLOAD     = 20
CASE_CODEWORDS  = 6
CASE_EBN0_DB    = 1.0
CASE_SEED       = 38212


# ============================================================================
# Construction
# ============================================================================

def read_sequence(path):
    # Table 5.3.1.2-1 is not part of the repository, so the user supplies it
    # as whitespace-separated indices, least reliable first
    with open(path) as handle:
        try:
            sequence = [int(text) for text in handle.read().split()]
        except ValueError as error:
            raise ValueError(f"{path}: {error}") from None
    if sorted(sequence) != list(range(len(sequence))):
        raise ValueError(f"{path}: {len(sequence)} entries that are not a permutation "
                         f"of 0 to {len(sequence) - 1}")
    return sequence


def interleaved_position(index, length):
    block = length // 32
    return SUBBLOCK_PATTERN[index // block] * block + index % block


def shortened_positions(length, k, rate_matched):
    if rate_matched is None or rate_matched >= length:
        return []
    if rate_matched < k:
        raise ValueError(f"E = {rate_matched} is below K = {k}")
    if 16 * k <= 7 * rate_matched:
        raise ValueError(f"K/E = {k}/{rate_matched} is at most 7/16, which TS 38.212 "
                         "punctures, and puncturing is not modelled")
    return sorted(interleaved_position(index, length) for index in range(rate_matched, length))


def nr_mask(n, k, sequence, rate_matched=None):
    # The K most reliable positions of Q_0^(N-1) that rate matching leaves
    length = 1 << n
    if len(sequence) < length:
        raise ValueError(f"the sequence has {len(sequence)} entries, N = {length} needs {length}")
    frozen = set(shortened_positions(length, k, rate_matched))
    order = [position for position in reversed(sequence)
             if position < length and position not in frozen]
    if len(order) < k:
        raise ValueError(f"only {len(order)} positions left for K = {k}")
    mask = np.zeros(length, dtype=np.uint8)
    mask[order[:k]] = 1
    return mask


# ============================================================================
# Testbench vectors
# ============================================================================

def case_codewords(n, k, mask, shortened, rate_matched, fg_per_slice):
    # The receiver knows the shortened bits to be 0 and gives them full weight
    length = 1 << n
    transmitted = length if not shortened else rate_matched
    words = []
    for index in range(CASE_CODEWORDS):
        rng = np.random.default_rng([CASE_SEED, index])
        payload = rng.integers(0, 2, k - model.CRC_BITS).astype(np.uint8)
        _, codeword = model.encode(payload, mask)
        if codeword[shortened].any():
            raise RuntimeError("a shortened position carries a 1, so the sub-block pattern is wrong")
        llr = model.channel_llr(codeword, CASE_EBN0_DB, len(payload) / transmitted, rng)
        llr[shortened] = model.LLR_MAX
        word = gen_cases.Codeword(f"codeword {index}", n, k, mask, llr, payload, 0x100 | index)
        word.outcome = model.run_descriptor(n, k, mask, llr, fg_per_slice)
        words.append(word)
    return words


def write_case(directory, words):
    # Named workload, so that the bench's workload test runs it from +case_dir
    os.makedirs(directory, exist_ok=True)
    for suffix, lines in gen_cases.case_lines(words).items():
        with open(os.path.join(directory, f"workload_{suffix}.mem"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="TS 38.212 frozen set, cycle count and vectors")
    parser.add_argument("--sequence", required=True, metavar="FILE",
                        help="reliability sequence of TS 38.212 Table 5.3.1.2-1, least reliable first")
    parser.add_argument("--n", type=int, default=10, help="log2 N")
    parser.add_argument("--payload", type=int, default=512, help="payload bits A")
    parser.add_argument("--rate-matched", type=int, metavar="E",
                        help="rate-matched length E, shortened when E < N")
    parser.add_argument("--fg", type=int, default=8, choices=(8, 16), help="FG_PER_SLICE for --nodes")
    parser.add_argument("--nodes", action="store_true", help="print the node schedule")
    parser.add_argument("--cases", metavar="DIR",
                        help="write a workload case of six codewords for the testbench")
    args = parser.parse_args(argv)

    if args.payload < MIN_PAYLOAD:
        parser.error(f"below {MIN_PAYLOAD} payload bits TS 38.212 uses a 6-bit CRC")
    if not model.MIN_STAGES <= args.n <= model.MAX_STAGES:
        parser.error(f"n must be {model.MIN_STAGES} to {model.MAX_STAGES}")

    k = args.payload + model.CRC_BITS
    try:
        sequence = read_sequence(args.sequence)
        mask = nr_mask(args.n, k, sequence, args.rate_matched)
        shortened = shortened_positions(1 << args.n, k, args.rate_matched)
    except ValueError as error:
        parser.error(str(error))
    reason = model.refusal(args.n, k, mask)
    if reason is not None:
        print(f"the decoder refuses this mask: {reason}")
        return 1

    label = f"N = {1 << args.n}, A = {args.payload}, K = {k}, TS 38.212 frozen set"
    if shortened:
        label += f", shortened to E = {args.rate_matched}"
    print(model.budget_table(mask, label))
    if args.nodes:
        print()
        print(model.node_listing(mask, args.fg))

    if args.cases:
        fg_per_slice = gen_cases.package_fg_per_slice()
        words = case_codewords(args.n, k, mask, shortened, args.rate_matched, fg_per_slice)
        write_case(args.cases, words)
        passed = sum(1 for word in words if word.outcome.result.crc_ok)
        print()
        print(f"{CASE_CODEWORDS} codewords at {CASE_EBN0_DB} dB, {passed} passing their CRC, "
              f"model time {words[0].outcome.cycles} cycles at FG_PER_SLICE {fg_per_slice}, "
              f"written to {args.cases}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
