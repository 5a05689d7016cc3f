#!/usr/bin/env python3
"""Writes the engine's test vectors under tests/cases from seeded data and the model."""

import argparse
import filecmp
import math
import multiprocessing
import os
import sys
import tempfile

# One BLAS thread in each worker, because the pool already runs three.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

from abe_arith import (
    e4m3_from_float, e4m3_to_float, fp32_add, fp32_from_float, fp32_from_window, fp32_mul,
    fp32_neg, fp32_to_float, from_signed6,
)
from abe_model import BLOCK_ROWS, HEAD_DIM, Registers, chain_sum, load_stream, run_job

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
KEYS_PER_PASS = (1, 2, 3)
E4M3_MAX = 448.0
FP32_MAX = 0x7F7FFFFF


# Quantization

def block_scale(values):
    """Smallest power-of-two exponent that brings max |values| within 448."""
    amax = float(np.max(np.abs(values))) if values.size else 0.0
    if amax == 0.0:
        return 0
    scale = math.ceil(math.log2(amax / E4M3_MAX))
    while amax > E4M3_MAX * 2.0 ** scale:
        scale += 1
    while amax <= E4M3_MAX * 2.0 ** (scale - 1):
        scale -= 1
    return max(-32, min(31, scale))


def quantize(values, scale):
    flat = [e4m3_from_float(math.ldexp(float(value), -scale)) for value in values.ravel()]
    return np.array(flat, dtype=np.int64).reshape(values.shape)


DECODED = np.array([e4m3_to_float(code) for code in range(256)])


def dequantize(codes, scale):
    return np.ldexp(DECODED[codes], scale)


class Case:
    """Quantized inputs of one job and the float64 forward values that go with them."""

    def __init__(self, query, key, value, grad, sm_scale=1 / math.sqrt(HEAD_DIM)):
        self.num_keys = key.shape[0]
        self.num_blocks = query.shape[0] // BLOCK_ROWS
        self.sm_scale = fp32_from_float(sm_scale)
        self.sm_scale_log2 = fp32_from_float(fp32_to_float(self.sm_scale) * math.log2(math.e))

        self.scale_k = block_scale(key)
        self.scale_v = block_scale(value)
        self.k_codes = quantize(key, self.scale_k)
        self.v_codes = quantize(value, self.scale_v)
        self.scale_q = []
        self.scale_do = []
        self.q_codes = np.zeros(query.shape, dtype=np.int64)
        self.do_codes = np.zeros(grad.shape, dtype=np.int64)
        for block in range(self.num_blocks):
            rows = slice(block * BLOCK_ROWS, (block + 1) * BLOCK_ROWS)
            self.scale_q.append(block_scale(query[rows]))
            self.scale_do.append(block_scale(grad[rows]))
            self.q_codes[rows] = quantize(query[rows], self.scale_q[-1])
            self.do_codes[rows] = quantize(grad[rows], self.scale_do[-1])
        self.lse_offset = {}
        self.delta_offset = {}
        self.ds_scale_init = None

    def dequantized(self):
        """Q, K, V, dO as the engine sees them, in float64."""
        query = np.zeros(self.q_codes.shape)
        grad = np.zeros(self.do_codes.shape)
        for block in range(self.num_blocks):
            rows = slice(block * BLOCK_ROWS, (block + 1) * BLOCK_ROWS)
            query[rows] = dequantize(self.q_codes[rows], self.scale_q[block])
            grad[rows] = dequantize(self.do_codes[rows], self.scale_do[block])
        return (query, dequantize(self.k_codes, self.scale_k),
                dequantize(self.v_codes, self.scale_v), grad)

    def forward(self):
        """Base-2 LSE, D, and the float64 P and dP of every row and key."""
        query, key, value, grad = self.dequantized()
        # products of E4M3 values span few binades, so these sums are exact
        scores = (query @ key.T) * fp32_to_float(self.sm_scale)
        gradients = grad @ value.T
        lse = []
        delta = []
        probabilities = np.zeros(scores.shape)
        for row in range(scores.shape[0]):
            top = max(scores[row])
            total = math.fsum(math.exp(score - top) for score in scores[row])
            natural = top + math.log(total)
            probabilities[row] = [math.exp(score - natural) for score in scores[row]]
            lse.append(natural / math.log(2))
            delta.append(math.fsum(probabilities[row] * gradients[row]))
        return np.array(lse), np.array(delta), probabilities, gradients

    def initial_ds_scale(self, offset=0):
        """dS scale of the first block from its float64 |dS| maximum."""
        lse, delta, probabilities, gradients = self.forward()
        rows = slice(0, BLOCK_ROWS)
        ds = probabilities[rows] * (gradients[rows] - delta[rows, None])
        amax = float(np.max(np.abs(ds))) * fp32_to_float(self.sm_scale)
        if amax == 0.0:
            return offset
        return max(-32, min(31, math.floor(math.log2(amax)) - 7 + offset))

    def registers(self):
        scale_kv = from_signed6(self.scale_k) | (from_signed6(self.scale_v) << 8)
        init = self.ds_scale_init if self.ds_scale_init is not None else self.initial_ds_scale()
        return Registers(self.num_keys, self.num_blocks, scale_kv, from_signed6(init),
                         self.sm_scale, self.sm_scale_log2)

    def key_beats(self):
        beats = []
        for key in range(self.num_keys):
            for codes in (self.k_codes[key], self.v_codes[key]):
                beats.append(pack_bytes(codes[:64]))
                beats.append(pack_bytes(codes[64:]))
        return beats

    def row_beats(self):
        lse, delta, _, _ = self.forward()
        beats = []
        for row in range(self.q_codes.shape[0]):
            for group in range(4):
                beat = 0
                for index in range(4):
                    tile = 15 - 4 * group - index
                    dims = slice(8 * tile, 8 * tile + 8)
                    slice_bits = pack_bytes(self.q_codes[row, dims])
                    slice_bits |= pack_bytes(self.do_codes[row, dims]) << 64
                    beat |= slice_bits << (128 * index)
                beats.append(beat)

            block = row // BLOCK_ROWS
            trailer = fp32_from_float(lse[row] + self.lse_offset.get(row, 0.0))
            trailer |= fp32_from_float(delta[row] + self.delta_offset.get(row, 0.0)) << 32
            trailer |= from_signed6(self.scale_q[block]) << 64
            trailer |= from_signed6(self.scale_do[block]) << 72
            beats.append(trailer)
        return beats


def pack_bytes(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= int(code) << (8 * index)
    return word


# Cases

def normal_case(seed, num_keys, num_blocks, grad_scale=1e-3):
    rng = np.random.default_rng(seed)
    rows = num_blocks * BLOCK_ROWS
    query = rng.standard_normal((rows, HEAD_DIM))
    key = rng.standard_normal((num_keys, HEAD_DIM))
    value = rng.standard_normal((num_keys, HEAD_DIM))
    grad = rng.standard_normal((rows, HEAD_DIM)) * grad_scale
    return Case(query, key, value, grad)


def case_workload(keys_per_pass):
    return normal_case(101, 8, 2)


def case_scales(keys_per_pass):
    rng = np.random.default_rng(102)
    rows = 3 * BLOCK_ROWS
    query = rng.standard_normal((rows, HEAD_DIM))
    key = rng.standard_normal((6, HEAD_DIM))
    value = rng.standard_normal((6, HEAD_DIM))
    grad = rng.standard_normal((rows, HEAD_DIM)) * 1e-3
    # block 1 has a tiny dS maximum, which takes the next scale to its clamp
    for block, (q_power, do_power) in enumerate([(0, -13), (-3, -16), (2, -12)]):
        query[block * BLOCK_ROWS:(block + 1) * BLOCK_ROWS] *= 2.0 ** q_power
        grad[block * BLOCK_ROWS:(block + 1) * BLOCK_ROWS] *= 2.0 ** do_power
    case = Case(query, key, value, grad)
    case.ds_scale_init = case.initial_ds_scale(1)
    return case


def case_zero_sat(keys_per_pass):
    rng = np.random.default_rng(103)
    rows = 3 * BLOCK_ROWS
    query = rng.standard_normal((rows, HEAD_DIM))
    key = rng.standard_normal((4, HEAD_DIM))
    value = rng.standard_normal((4, HEAD_DIM))
    grad = rng.standard_normal((rows, HEAD_DIM)) * 1e-3
    grad[BLOCK_ROWS:2 * BLOCK_ROWS] = 0.0
    case = Case(query, key, value, grad)

    # codes that quantization never gives: negative zero and 480
    block2 = 2 * BLOCK_ROWS
    case.q_codes[block2 + 80, 0:4] = [0x80, 0x7F, 0xFF, 0x80]
    case.k_codes[0, 5] = 0x80

    # a lowered LSE saturates P, a far-off D saturates dS
    for row in range(40, 44):
        case.lse_offset[row] = -3.0
    for row in range(block2 + 60, block2 + 64):
        case.delta_offset[row] = -1.0
    case.lse_offset[block2 + 70] = -20.0
    case.lse_offset[block2 + 71] = 100.0

    # start the dS scale high, so that block 2 keeping block 0's scale differs from
    # a return to the initial one
    case.ds_scale_init = case.initial_ds_scale(2)
    return case


def case_short(keys_per_pass):
    return normal_case(104, keys_per_pass, 1)


def case_odd_keys(keys_per_pass):
    return normal_case(105, 3, 1)


def case_same_sign(keys_per_pass):
    rng = np.random.default_rng(106)
    rows = 2 * BLOCK_ROWS
    query = rng.random((rows, HEAD_DIM))
    key = rng.random((4, HEAD_DIM))
    value = rng.random((4, HEAD_DIM))
    grad = rng.random((rows, HEAD_DIM)) * 1e-3
    return Case(query, key, value, grad)


def case_restart(keys_per_pass):
    return normal_case(107, 2, 1)


def subnormal_codes(rng, shape):
    """Random E4M3 subnormals of either sign, every mantissa 1 to 7."""
    return rng.integers(1, 8, shape) | (rng.integers(0, 2, shape) << 7)


def case_corners(keys_per_pass):
    rng = np.random.default_rng(108)
    rows = 3 * BLOCK_ROWS
    query = rng.standard_normal((rows, HEAD_DIM))
    key = rng.standard_normal((2, HEAD_DIM))
    value = rng.standard_normal((2, HEAD_DIM))
    grad = rng.standard_normal((rows, HEAD_DIM)) * 1e-3
    case = Case(query, key, value, grad)
    # one dO scale for the three blocks, so that their promoted groups below
    # are in a fixed ratio
    case.scale_do = [case.scale_do[0]] * 3

    # subnormal operands in every lane: dO of block 1, Q of half of block 2,
    # and every fourth dimension of K and of V
    block1 = slice(BLOCK_ROWS, 2 * BLOCK_ROWS)
    case.do_codes[block1] = subnormal_codes(rng, case.do_codes[block1].shape)
    half2 = slice(2 * BLOCK_ROWS, 2 * BLOCK_ROWS + 64)
    case.q_codes[half2] = subnormal_codes(rng, case.q_codes[half2].shape)
    case.k_codes[:, 1::4] = subnormal_codes(rng, case.k_codes[:, 1::4].shape)
    case.v_codes[:, 2::4] = subnormal_codes(rng, case.v_codes[:, 2::4].shape)

    # rows 8 to 55: dimension 0 leads both sums, so tile 0's own sum is ahead
    # of the incoming word in the chain add. Q of dimension 0 takes the sign
    # of K of key (row mod 2), so the other key's score is far lower.
    lead_rows = range(8, 56)
    case.k_codes[:, 0] = rng.integers(0x70, 0x7F, 2) | np.array([0x00, 0x80])
    case.v_codes[:, 0] = rng.integers(0x70, 0x7F, 2) | (rng.integers(0, 2, 2) << 7)
    for row in lead_rows:
        for codes in (case.q_codes, case.do_codes):
            codes[row, 1:] = [e4m3_from_float(e4m3_to_float(int(code)) / 64) for code in codes[row, 1:]]
        case.q_codes[row, 0] = rng.integers(0x70, 0x7F) | (0x80 * (row % 2))
        case.do_codes[row, 0] = rng.integers(0x70, 0x7F) | (0x80 * rng.integers(0, 2))

    # two dimensions per tile are zero but in a few rows whose Q is zero and
    # whose LSE gives P8 exactly 1 or 2^-9. The promoted groups of the first
    # are 2^e, -2^(e-24) and -2^e, so the third add cancels to -2^(e-24). Those
    # of the second are 2^e, -2^(e-24) and 2^(e-25), a tie that rounds up into
    # the next binade.
    cancel = [8 * tile + (tile + 3) % 8 for tile in range(16)]
    carry = [8 * tile + (tile + 5) % 8 for tile in range(16)]
    single = [(100, 0x68, 0x78, 8.0 - 1 / 128),
              (BLOCK_ROWS + 100, 0x81, 0x84, 17.5),
              (2 * BLOCK_ROWS + 100, 0xE8, 0x00, 8.0 - 1 / 128),
              (2 * BLOCK_ROWS + 101, 0x00, 0x02, 17.5)]
    case.do_codes[:, cancel + carry] = 0
    for row, cancel_code, carry_code, _ in single:
        case.do_codes[row, cancel] = cancel_code
        case.do_codes[row, carry] = carry_code
        case.q_codes[row] = 0

    lse, delta, _, _ = case.forward()
    for row, _, _, target in single:
        case.lse_offset[row] = target - lse[row]

    # In the lead rows D equals dP of one key exactly, so dS of that key is
    # exactly zero and any error in dP's low bits shows. LSE puts x of that
    # key at most a few FP32 steps above -58/64, where P8 rounds up to 144;
    # one step of the exponent table lower it rounds down to 128.
    for row in lead_rows:
        slot = row % 2
        window = chain_sum([int(code) for code in case.do_codes[row]],
                           [int(code) for code in case.v_codes[slot]])
        gradient = fp32_from_window(window, case.scale_do[0] + case.scale_v)
        case.delta_offset[row] = fp32_to_float(gradient) - delta[row]

        window = chain_sum([int(code) for code in case.q_codes[row]],
                           [int(code) for code in case.k_codes[slot]])
        score = fp32_mul(fp32_from_window(window, case.scale_q[0] + case.scale_k), case.sm_scale_log2)
        boundary = -58 / 64
        candidates = []
        for step in range(-16, 17):
            lse_bits = fp32_from_float(fp32_to_float(score) - boundary) + step
            x = fp32_to_float(fp32_add(score, fp32_neg(lse_bits)))
            if x >= boundary:
                candidates.append((x, lse_bits))
        case.lse_offset[row] = fp32_to_float(min(candidates)[1]) - lse[row]
    return case


class LargeScaleCase(Case):
    """Software writes the largest FP32 value as both softmax scales."""

    def registers(self):
        return super().registers()._replace(sm_scale=FP32_MAX, sm_scale_log2=FP32_MAX)


def case_overflow(keys_per_pass):
    # P x a x log2(e) and P x (dP - D) x a overflow FP32 and saturate
    rng = np.random.default_rng(110)
    query = rng.standard_normal((BLOCK_ROWS, HEAD_DIM))
    key = rng.standard_normal((2, HEAD_DIM))
    value = rng.standard_normal((2, HEAD_DIM))
    grad = rng.standard_normal((BLOCK_ROWS, HEAD_DIM)) * 1e-3
    return LargeScaleCase(query, key, value, grad)


def case_passes(keys_per_pass):
    return normal_case(109, 49, 1)


CASE_BUILDERS = {
    "workload": case_workload,
    "scales": case_scales,
    "zero_sat": case_zero_sat,
    "short": case_short,
    "odd_keys": case_odd_keys,
    "same_sign": case_same_sign,
    "restart": case_restart,
    "corners": case_corners,
    "passes": case_passes,
    "overflow": case_overflow,
}


# Files

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(folder, name, case, keys_per_pass):
    registers = case.registers()
    key_beats = case.key_beats()
    row_beats = case.row_beats()
    passes = -(-case.num_keys // keys_per_pass)
    store = run_job(registers, load_stream(key_beats, row_beats, passes), keys_per_pass)

    config = list(registers) + [0, 0]
    write_lines(os.path.join(folder, name + ".cfg.hex"), ["%08x" % word for word in config])
    write_lines(os.path.join(folder, name + ".keys.hex"), ["%0128x" % beat for beat in key_beats])
    write_lines(os.path.join(folder, name + ".rows.hex"), ["%0128x" % beat for beat in row_beats])
    write_lines(os.path.join(folder, name + ".out.hex"), ["%016x" % data for data, _ in store])
    write_lines(os.path.join(folder, name + ".len.hex"), ["%08x" % len(store)])


def generate_one(root, keys_per_pass, name):
    folder = os.path.join(root, "kp%d" % keys_per_pass)
    os.makedirs(folder, exist_ok=True)
    write_case(folder, name, CASE_BUILDERS[name](keys_per_pass), keys_per_pass)


def generate(root, keys_per_pass_values, names, workers=3):
    jobs = [(root, keys_per_pass, name) for keys_per_pass in keys_per_pass_values
            for name in names]
    with multiprocessing.Pool(min(workers, len(jobs))) as pool:
        pool.starmap(generate_one, jobs)


def compare(expected_root, actual_root):
    """Return the relative paths that differ or exist on one side only."""
    differences = []
    for folder in sorted(set(os.listdir(expected_root)) | set(os.listdir(actual_root))):
        expected = os.path.join(expected_root, folder)
        actual = os.path.join(actual_root, folder)
        if not (os.path.isdir(expected) and os.path.isdir(actual)):
            if os.path.isdir(expected) or os.path.isdir(actual):
                differences.append(folder + "/")
            continue
        files = sorted(set(os.listdir(expected)) | set(os.listdir(actual)))
        for name in files:
            left = os.path.join(expected, name)
            right = os.path.join(actual, name)
            if not (os.path.isfile(left) and os.path.isfile(right)
                    and filecmp.cmp(left, right, shallow=False)):
                differences.append(os.path.join(folder, name))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES, help="folder of the kp<N> folders")
    parser.add_argument("--kp", type=int, nargs="+", default=list(KEYS_PER_PASS))
    parser.add_argument("--case", nargs="+", default=list(CASE_BUILDERS),
                        choices=list(CASE_BUILDERS))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    args = parser.parse_args()

    if not args.check:
        generate(args.out, args.kp, args.case)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, KEYS_PER_PASS, list(CASE_BUILDERS))
        differences = compare(args.out, scratch)
    for path in differences:
        print("differs: %s" % path)
    print("%d files differ" % len(differences) if differences else "vectors match")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
