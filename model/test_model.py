#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-test of the decoder reference model
# ============================================================================

import argparse
import os
import sys
import tempfile
import traceback

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import polar_model as model
import gen_cases

GENERATOR   = 0b111000100001          # D^11 + D^10 + D^9 + D^5 + 1
WRONG_POLY  = 0x623
CASES_DIR   = os.path.join(HERE, "..", "tests", "cases")

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def long_division(bits):
    register = [int(bit) for bit in bits] + [0] * model.CRC_BITS
    for index in range(len(bits)):
        if register[index]:
            for offset in range(model.CRC_BITS + 1):
                register[index + offset] ^= (GENERATOR >> (model.CRC_BITS - offset)) & 1
    return register[-model.CRC_BITS:]


def small_mask():
    mask = np.zeros(32, dtype=np.uint8)
    mask[16:24] = [0, 0, 0, 1, 0, 1, 1, 1]
    mask[24:] = 1
    return mask


# ============================================================================
# Code construction and channel
# ============================================================================

@test
def crc_matches_long_division():
    rng = np.random.default_rng(1)
    for length in (1, 12, 64, 512, 1013):
        payload = rng.integers(0, 2, length).astype(np.uint8)
        expect(list(model.crc_bits(payload)) == long_division(payload),
               f"CRC of {length} bits differs from long division")


@test
def encoder_round_trip():
    rng = np.random.default_rng(2)
    for n, k in ((5, 12), (7, 70), (10, 523)):
        mask = model.weight_mask(n, k)
        payload = rng.integers(0, 2, k - model.CRC_BITS).astype(np.uint8)
        u, x = model.encode(payload, mask)
        positions = model.information_positions(mask)
        expect(np.array_equal(model.polar_transform(x), u), "transform is not an involution")
        expect(not u[mask == 0].any(), "frozen bit set")
        expect(np.array_equal(u[positions[:len(payload)]], payload), "payload misplaced")
        expect(model.crc_remainder(u[positions]) == 0, "CRC remainder not zero")


@test
def transform_matches_kronecker():
    kernel = np.array([[1, 0], [1, 1]], dtype=np.uint8)
    generator = np.array([[1]], dtype=np.uint8)
    for _ in range(5):
        generator = np.kron(generator, kernel)
    rng = np.random.default_rng(3)
    u = rng.integers(0, 2, 32).astype(np.uint8)
    expect(np.array_equal(model.polar_transform(u), (u @ generator) % 2), "x differs from u G_32")


@test
def weight_order_n8():
    expect(model.reliability_order(3) == [7, 6, 5, 3, 4, 2, 1, 0], "weight order at N = 8")
    expect(list(np.flatnonzero(model.weight_mask(3, 4))) == [3, 5, 6, 7], "weight mask at N = 8")


@test
def pair_mask_keeps_k():
    mask = model.pair_mask(10, 523, [1022, 958])
    expect(int(mask.sum()) == 523, "pair mask popcount")
    expect(mask[1022] == 1 and mask[1023] == 0 and mask[958] == 1 and mask[959] == 0,
           "pair positions")


@test
def channel_range_and_seed():
    rng = np.random.default_rng(4)
    codeword = rng.integers(0, 2, 1024)
    first = model.channel_llr(codeword, -6.0, 0.5, np.random.default_rng(9))
    second = model.channel_llr(codeword, -6.0, 0.5, np.random.default_rng(9))
    expect(np.array_equal(first, second), "channel not deterministic")
    expect(first.min() >= -127 and first.max() <= 127, "LLR out of range")
    clean = model.channel_llr(codeword, 30.0, 0.5, np.random.default_rng(9))
    expect(np.array_equal(clean < 0, codeword == 1), "BPSK mapping")
    expect(np.abs(clean).min() == 127, "saturation")


# ============================================================================
# Decomposition and refusal
# ============================================================================

@test
def decomposition_small_mask():
    leaves = model.decompose(small_mask())
    expect([(leaf.kind, leaf.stage, leaf.position, leaf.steps) for leaf in leaves]
           == [(model.R0, 4, 0, 0), (model.REP, 2, 16, 1), (model.SPC, 2, 20, 4),
               (model.R1, 3, 24, 7)], "leaves of the N = 32 mask")
    expect([leaf.word for leaf in leaves] == [0x10, 0x10409, 0x4050B, 0x7060E], "node words")


@test
def decomposition_root_split():
    leaves = model.decompose(np.ones(32, dtype=np.uint8))
    expect([(leaf.kind, leaf.stage, leaf.position) for leaf in leaves]
           == [(model.R1, 4, 0), (model.R1, 4, 16)], "root must be split")
    leaves = model.decompose(np.array([0] * 31 + [1], dtype=np.uint8))
    expect([(leaf.kind, leaf.stage) for leaf in leaves] == [(model.R0, 4), (model.REP, 4)],
           "REP below the root")


@test
def decomposition_pair():
    leaves = model.decompose(model.pair_mask(10, 523, [1022]))
    tail = [(leaf.kind, leaf.stage, leaf.position) for leaf in leaves[-2:]]
    expect(tail == [(model.REP, 0, 1022), (model.R0, 0, 1023)], "u1022/u1023 pair leaves")


@test
def refusal_cases():
    mask = model.weight_mask(10, 523)
    expect(model.refusal(10, 523, mask) is None, "legal descriptor refused")
    expect(model.refusal(4, 12, model.weight_mask(4, 12)) == "n out of range", "n = 4")
    expect(model.refusal(11, 523, np.zeros(2048)) == "n out of range", "n = 11")
    expect(model.refusal(6, 11, model.weight_mask(6, 11)) == "K below 12", "K = 11")
    expect(model.refusal(10, 524, mask) == "K differs from mask", "K and popcount")
    alternating = np.tile(np.array([1, 0], dtype=np.uint8), 512)
    expect(model.refusal(10, 512, alternating) == "more than 256 leaves", "1,024 leaves")
    expect(model.refusal(10, 523, gen_cases.leaf_target_mask(10, 523, 256)) is None,
           "256 leaves refused")
    expect(model.refusal(10, 523, gen_cases.leaf_target_mask(10, 523, 257))
           == "more than 256 leaves", "257 leaves")
    outcome = model.run_descriptor(6, 11, model.weight_mask(6, 11), np.zeros(64))
    expect(outcome.beats == [(1, 0, 1, 0)] and outcome.cycles == 0, "refused output beat")


# ============================================================================
# Decoder
# ============================================================================

@test
def f_and_g():
    a = np.array([[5, -5, 0, 7, -127, 127]])
    b = np.array([[-3, -9, 4, 0, -127, 127]])
    source = np.concatenate([a, b], axis=1)
    expect(model.f_step(source).tolist() == [[-3, 5, 0, 0, 127, 127]], "f")
    zero = np.zeros((1, 6), dtype=np.uint8)
    one = np.ones((1, 6), dtype=np.uint8)
    expect(model.g_step(source, zero).tolist() == [[2, -14, 4, 7, -127, 127]], "g with u = 0")
    expect(model.g_step(source, one).tolist() == [[-8, -4, 4, -7, 0, 0]], "g with u = 1")


@test
def sort_slot_assignment():
    metric = np.array([[1, 2], [90, 91], [3, 80], [70, 4], [5, 6], [92, 93], [7, 94], [95, 96]])
    valid = np.ones((8, 2), dtype=bool)
    valid[7] = False
    taken = model.sort_and_prune(metric, valid)
    expect(taken == [0, 1, 4, 6, 8, 7, 12, 9], f"slot assignment {taken}")
    valid[:] = False
    valid[0] = True
    taken = model.sort_and_prune(metric, valid)
    expect(taken == [0, 1] + [None] * 6, f"start of codeword {taken}")


@test
def decoder_high_snr():
    rng = np.random.default_rng(5)
    for n, k, ebn0 in ((5, 24, 8.0), (6, 40, 6.0), (7, 70, 5.0), (8, 150, 4.0),
                       (9, 267, 4.0), (10, 523, 3.0), (10, 900, 5.0)):
        mask = model.weight_mask(n, k)
        for _ in range(3):
            payload = rng.integers(0, 2, k - model.CRC_BITS).astype(np.uint8)
            _, x = model.encode(payload, mask)
            llr = model.channel_llr(x, ebn0, len(payload) / (1 << n), rng)
            result = model.decode(llr, mask)
            expect(result.crc_ok and np.array_equal(result.payload, payload),
                   f"N = {1 << n}, K = {k} not recovered")


@test
def output_packing():
    payload = np.zeros(70, dtype=np.uint8)
    payload[[0, 63, 64, 69]] = 1
    expect(model.output_beats(payload) == [(1 << 63) | 1, (1 << 5) | 1], "beat packing")


# ============================================================================
# Cycle count
# ============================================================================

@test
def cycles_small_mask():
    expect(model.schedule(small_mask(), 16).total == 145, "N = 32 codeword time")
    mask = np.concatenate([np.zeros(32, dtype=np.uint8), np.ones(32, dtype=np.uint8)])
    expect(model.schedule(mask, 16).total == 98, "N = 64 codeword time at 16")
    expect(model.schedule(mask, 8).total == 106, "N = 64 codeword time at 8")


@test
def cycles_deterministic():
    mask = model.weight_mask(10, 523)
    for fg in (16, 8):
        first = model.schedule(mask, fg)
        second = model.schedule(mask.copy(), fg)
        expect(first.total == second.total and first.parts == second.parts,
               f"count changes between runs at {fg}")
        expect(sum(first.parts.values()) == first.total, "parts do not add up")


# ============================================================================
# Vectors
# ============================================================================

@test
def vectors_up_to_date():
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.write_cases(directory)
        names = sorted(os.listdir(directory))
        expect(names == sorted(os.listdir(CASES_DIR)), "file list differs")
        for name in names:
            with open(os.path.join(directory, name)) as fresh, \
                 open(os.path.join(CASES_DIR, name)) as committed:
                expect(fresh.read() == committed.read(), f"{name} is stale")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model self-test")
    parser.add_argument("--bad-crc", action="store_true",
                        help="use a wrong CRC polynomial, so that the checks must fail")
    args = parser.parse_args(argv)
    if args.bad_crc:
        model.CRC_POLY = WRONG_POLY

    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
