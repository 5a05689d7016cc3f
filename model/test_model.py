"""Unit tests of the engine's arithmetic and of the committed vectors."""

import os
import subprocess
import sys

import pytest

from abe_arith import (
    EXP_TABLE, WINDOW_ZERO, bank_add, chain_add, e4m3_decode, e4m3_from_float,
    e4m3_rne_sat, e4m3_to_float, exp2_approx, fp32_add, fp32_from_float,
    fp32_from_window, fp32_mul, next_ds_scale, own_sum, product_addend, truncate,
    wsum,
)
from abe_model import BLOCK_ROWS, Registers, run_job

MODEL = os.path.dirname(os.path.abspath(__file__))

ONE = 0x3F800000
FP32_MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def fp32(value):
    return fp32_from_float(value)


# E4M3

@pytest.mark.parametrize("code, value", [
    (0x38, 1.0), (0x7E, 448.0), (0x7F, 480.0), (0xFF, -480.0), (0x01, 2.0 ** -9),
    (0x07, 7 * 2.0 ** -9), (0x08, 2.0 ** -6), (0x80, 0.0), (0xB9, -1.125), (0x40, 2.0),
])
def test_e4m3_decode(code, value):
    assert e4m3_to_float(code) == value


def test_e4m3_fields():
    assert e4m3_decode(0x7E) == (0, 14, 5)
    assert e4m3_decode(0x05) == (0, 5, -9)
    assert e4m3_decode(0xC1) == (1, 9, -2)


@pytest.mark.parametrize("value, code", [
    (1.0, 0x38), (448.0, 0x7E), (447.9, 0x7E), (470.0, 0x7E), (1e6, 0x7E), (-1e6, 0xFE),
    (-448.0, 0xFE),
    (1.0625, 0x38),          # tie, even mantissa kept
    (1.1875, 0x3A),          # tie, rounds up to the even mantissa
    (1.07, 0x39),
    (432.0, 0x7E),           # tie between 416 and 448
    (2.0 ** -10, 0x00),      # half the smallest subnormal rounds to zero
    (-(2.0 ** -10), 0x00),   # never negative zero
    (3 * 2.0 ** -10, 0x02),
    (15 * 2.0 ** -10, 0x08), # rounds up into the smallest normal
    (-(2.0 ** -11), 0x00),
])
def test_e4m3_rne_sat(value, code):
    assert e4m3_rne_sat(fp32(value)) == code


def test_e4m3_special_inputs():
    assert e4m3_rne_sat(0x80000000) == 0x00
    assert e4m3_rne_sat(0x00000001) == 0x00
    assert e4m3_rne_sat(fp32(1.0), 8) == 0x78
    assert e4m3_rne_sat(FP32_MAX) == 0x7E


def test_e4m3_round_trip():
    for code in range(256):
        if code in (0x7F, 0xFF):
            continue
        expected = 0x00 if code == 0x80 else code
        assert e4m3_from_float(e4m3_to_float(code)) == expected


# FP32

def test_fp32_add_ties():
    assert fp32_add(ONE, fp32(2.0 ** -24)) == ONE
    assert fp32_add(ONE + 1, fp32(2.0 ** -24)) == ONE + 2
    assert fp32_add(ONE, fp32(2.0 ** -24 + 2.0 ** -47)) == ONE + 1
    assert fp32_add(fp32(-1.0), fp32(-(2.0 ** -24))) == 0xBF800000


def test_fp32_mul_rounding():
    assert fp32_mul(ONE + 1, ONE + 1) == ONE + 2
    assert fp32_mul(fp32(3.0), fp32(1 / 3)) == ONE
    assert fp32_mul(fp32(-2.0), fp32(0.75)) == fp32(-1.5)
    # 1.5 + 4.5 ulp is a tie with an even lower neighbour
    assert fp32_mul(fp32(1 + 3 * 2.0 ** -23), fp32(1.5)) == 0x3FC00004


def test_fp32_zero_is_positive():
    assert fp32_add(fp32(1.5), fp32(-1.5)) == 0
    assert fp32_add(fp32(-1.5), fp32(1.5)) == 0
    assert fp32_mul(fp32(-1.5), 0x80000000) == 0
    assert fp32_add(0x80000000, 0x80000000) == 0


def test_fp32_flush_to_zero():
    half_min = fp32_mul(MIN_NORMAL, fp32(0.5))
    assert half_min == 0
    assert fp32_mul(MIN_NORMAL | 0x80000000, fp32(0.5)) == 0
    assert fp32_add(MIN_NORMAL + 1, MIN_NORMAL | 0x80000000) == 0
    assert fp32_mul(MIN_NORMAL, fp32(1.0)) == MIN_NORMAL


def test_fp32_inputs_are_normals_only():
    assert fp32_add(0x00000001, ONE) == ONE
    assert fp32_mul(0x007FFFFF, fp32(2.0 ** 100)) == 0


def test_fp32_saturation():
    assert fp32_mul(FP32_MAX, fp32(2.0)) == FP32_MAX
    assert fp32_mul(FP32_MAX, fp32(-2.0)) == FP32_MAX | 0x80000000
    assert fp32_add(FP32_MAX, FP32_MAX) == FP32_MAX
    assert fp32_add(FP32_MAX, fp32(2.0 ** 103)) == FP32_MAX


# Window numbers

def test_truncate_toward_zero():
    assert truncate(3, 1) == 1
    assert truncate(-3, 1) == -1
    assert truncate(-1, 4) == 0
    assert truncate(-5, -2) == -20


def test_zero_product():
    assert product_addend(0x00, 0x38) == (-45, 0, -64)
    assert product_addend(0x80, 0x7E) == (-45, 0, -64)
    assert wsum([product_addend(0, 0)] * 8) == WINDOW_ZERO


def test_product_top():
    # 448 * 448 = 196 * 2^10, top 17
    assert product_addend(0x7E, 0x7E) == (17, 196, 10)
    assert product_addend(0x01, 0x81) == (-18, -1, -18)


def test_own_sum_truncates_negative_toward_zero():
    # 448 * 448 sets Q = -2; -2^-9 * 1.875 = -15 * 2^-12 is below it and is lost
    codes_a = [0x7E, 0x81] + [0] * 6
    codes_b = [0x7E, 0x3F] + [0] * 6
    assert own_sum(codes_a, codes_b) == (-2, 196 << 12)
    # -1.5 * 2^-1 is -3 quanta of 2^-2; -1.875 * 1.5 = -2.8125 gives -11 quanta, not -12
    codes_a = [0x7E, 0xBF] + [0] * 6
    codes_b = [0x7E, 0x3C] + [0] * 6
    assert own_sum(codes_a, codes_b) == (-2, (196 << 12) - 11)


def test_chain_add_aligns_to_larger_quantum():
    assert chain_add(WINDOW_ZERO, (-20, -12345)) == (-20, -12345)
    assert chain_add((-20, -7), (-18, 100)) == (-18, 99)
    assert chain_add((-18, 100), (-20, 7)) == (-18, 101)
    assert chain_add((-10, 0), (-20, 5)) == (-10, 0)


def test_bank_register_truncation():
    one_one = (0x38, 0x38)   # 1.0 * 1.0, top 0, quantum 2^-19
    assert bank_add(WINDOW_ZERO, *one_one) == (-19, 1 << 19)
    assert bank_add((-19, (1 << 20) - 1), *one_one) == (-18, ((1 << 20) - 1 + (1 << 19)) >> 1)
    negative = bank_add((-19, -((1 << 20) - 1)), 0xB8, 0x38)
    assert negative == (-18, -(((1 << 20) - 1 + (1 << 19)) >> 1))


def test_bank_keeps_quantum_after_cancellation():
    bank = bank_add(WINDOW_ZERO, 0x38, 0x38)
    bank = bank_add(bank, 0xB8, 0x38)
    assert bank == (-19, 0)
    # a fresh bank would take 2^-18 as (-37, 2^19)
    assert bank_add(bank, 0x01, 0x01) == (-19, 2)
    assert bank_add(WINDOW_ZERO, 0x01, 0x01) == (-37, 1 << 19)


def test_fp32_from_window_rounds():
    assert fp32_from_window((0, (1 << 24) + 1)) == fp32(2.0 ** 24)
    assert fp32_from_window((0, (1 << 24) + 3)) == fp32(2.0 ** 24 + 4)
    assert fp32_from_window((0, -((1 << 24) + 3))) == fp32(-(2.0 ** 24 + 4))
    assert fp32_from_window((-19, 1 << 19), 3) == fp32(8.0)
    assert fp32_from_window(WINDOW_ZERO) == 0


# P approximation and dS scale

def test_exp_table():
    assert EXP_TABLE == [
        6, 17, 28, 40, 51, 63, 75, 87, 99, 111, 123, 136, 148, 161, 174, 187, 200, 214,
        227, 241, 255, 268, 283, 297, 311, 326, 340, 355, 370, 385, 401, 416, 432, 448,
        464, 480, 496, 513, 530, 547, 564, 581, 599, 616, 634, 652, 670, 689, 708, 726,
        745, 765, 784, 804, 824, 844, 864, 885, 906, 927, 948, 969, 991, 1013]


@pytest.mark.parametrize("x, power, index", [
    (0.0, 0, 0), (1.0, 1, 0), (-1.0 / 64, -1, 63), (0.5, 0, 32), (-0.5, -1, 32),
    (-64.0, -64, 0), (7.99, 7, 63), (8.0, 7, 63), (1e30, 7, 63), (-3.0 - 1 / 128, -4, 63),
])
def test_exp2_approx(x, power, index):
    expected = ((power + 127) << 23) | (EXP_TABLE[index] << 13)
    assert exp2_approx(fp32(x)) == expected


def test_exp2_approx_underflow():
    assert exp2_approx(fp32(-64.01)) == 0
    assert exp2_approx(fp32(-1e30)) == 0


@pytest.mark.parametrize("amax, scale, expected", [
    (0.0, 5, 5), (0.0, -32, -32), (1.0, 0, -7), (300.0, 0, 1), (255.9, 3, 0),
    (2.0 ** 40, 0, 31), (2.0 ** -40, 0, -32), (2.0 ** -25, 0, -32), (2.0 ** -24, 9, -31),
])
def test_next_ds_scale(amax, scale, expected):
    assert next_ds_scale(fp32(amax), scale) == expected


# Job

def simple_job(num_blocks, num_keys=1, keys_per_pass=2):
    """Q = 1, K = 0, dO = 1, V = 0, LSE = 0, D = -1, a = 0.375, dS scale starts at -14.

    S = 0 gives P = 1030/1024 and P8 = 256, so dV = 128 per block. dS = 0.3772
    saturates at scale -14 (dK = 448 * 128 * 2^-14 = 3.5), and the next block's
    scale is -9 (code 192, dK = 48).
    """
    registers = Registers(num_keys, num_blocks, 0, -14 & 0x3F, fp32(0.375), fp32(0.5))
    beats = [0] * (4 * num_keys)
    row = [int("38" * 64, 16)] * 4 + [fp32(-1.0) << 32]
    passes = -(-num_keys // keys_per_pass)
    beats += row * (num_blocks * BLOCK_ROWS * passes)
    return run_job(registers, beats, keys_per_pass)


def test_job_by_hand():
    store = simple_job(2)
    assert len(store) == 256
    dk_dv = [(fp32(51.5) << 32) | fp32(256.0), 0]
    assert [data for data, _ in store] == dk_dv * 128
    assert [index for index, (_, last) in enumerate(store) if last] == [255]


def test_job_passes_and_masked_slot():
    store = simple_job(1, num_keys=3)
    first_pass = [(fp32(3.5) << 32) | fp32(128.0)] * 256
    second_pass = [(fp32(3.5) << 32) | fp32(128.0), 0] * 128
    assert [data for data, _ in store] == first_pass + second_pass
    assert [index for index, (_, last) in enumerate(store) if last] == [255, 511]


# Vectors

def test_committed_vectors_match_generator():
    result = subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
