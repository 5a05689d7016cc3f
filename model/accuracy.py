#!/usr/bin/env python3
"""Accuracy of the model's dK and dV against float64 attention backward."""

import argparse
import math
import sys

import numpy as np

from abe_arith import e4m3_to_float, fp32_to_float
from abe_model import BLOCK_ROWS, HEAD_DIM, fp32_value, load_stream, run_job
from gen_cases import Case

# Register truncation bias of a growing same-sign sum, after "FP8 Accumulation
# on Hopper, Audited", sections "Result 1" and "Result 3": a relative loss of
# about (writes / 2) * 0.721 * 2^-p. Their p = 14 with K/32 writes gives
# K * 6.9e-7. Our bank keeps p = 20 bits and takes one product a row over a
# group of N_C = 128 rows, the same 128 writes as K = 4096 there, scaled by 2^-6.
# The measured bias is far smaller. Our bank drops a bit only when it passes
# 2^20 (about seven times in a group), and a product loses bits only when it
# lies more than 2^12 below the register's top, so the figure is a bound.
CLOSED_FORM_P14 = 6.9e-7
CLOSED_FORM_P20_NC128 = 4096 * CLOSED_FORM_P14 * 2.0 ** -6


def data_set(kind, num_keys, num_blocks, seed):
    rng = np.random.default_rng(seed)
    rows = num_blocks * BLOCK_ROWS
    if kind == "zero-mean":
        draw = rng.standard_normal
    else:
        draw = rng.random
    query = draw((rows, HEAD_DIM))
    key = draw((num_keys, HEAD_DIM))
    value = draw((num_keys, HEAD_DIM))
    grad = draw((rows, HEAD_DIM)) * 1e-3
    return Case(query, key, value, grad)


def run_model(case, keys_per_pass):
    """Model dK and dV by key and dimension, and the trace of answers."""
    passes = -(-case.num_keys // keys_per_pass)
    trace = {}
    beats = load_stream(case.key_beats(), case.row_beats(), passes)
    store = run_job(case.registers(), beats, keys_per_pass, trace)

    dk = np.zeros((case.num_keys, HEAD_DIM))
    dv = np.zeros((case.num_keys, HEAD_DIM))
    beat = 0
    for pass_index in range(passes):
        for offset in range(8):
            for tile in range(16):
                for slot in range(keys_per_pass):
                    key = pass_index * keys_per_pass + slot
                    data = store[beat][0]
                    beat += 1
                    if key < case.num_keys:
                        dk[key, 8 * tile + offset] = fp32_value(data >> 32)
                        dv[key, 8 * tile + offset] = fp32_value(data & 0xFFFFFFFF)
    return dk, dv, trace


def quantized_sums(case, trace, keys_per_pass):
    """float64 sums of the model's own P and dS codes, so only the window differs."""
    query, _, _, grad = case.dequantized()
    rows = query.shape[0]
    p_values = np.zeros((rows, case.num_keys))
    ds_values = np.zeros((rows, case.num_keys))
    for pass_index, answers in enumerate(trace["answers"]):
        for row, row_answers in enumerate(answers):
            block = row // BLOCK_ROWS
            for slot, (p_code, ds_code) in enumerate(row_answers):
                key = pass_index * keys_per_pass + slot
                if key >= case.num_keys:
                    continue
                ds_scale = trace["ds_scales"][pass_index][block][slot]
                p_values[row, key] = math.ldexp(e4m3_to_float(p_code), -8)
                ds_values[row, key] = math.ldexp(e4m3_to_float(ds_code), ds_scale)
    return ds_values.T @ query, p_values.T @ grad


def exact_backward(case):
    """Plain float64 attention backward on the dequantized inputs."""
    query, _, _, grad = case.dequantized()
    _, delta, probabilities, gradients = case.forward()
    ds = probabilities * (gradients - delta[:, None])
    sm_scale = fp32_to_float(case.sm_scale)
    return sm_scale * (ds.T @ query), probabilities.T @ grad


def bias(model, reference):
    """Relative Frobenius error, mean signed error toward the reference's sign, shares."""
    error = model - reference
    frobenius = np.linalg.norm(error) / np.linalg.norm(reference)
    signed = np.sum(error * np.sign(reference)) / np.sum(np.abs(reference))
    toward_zero = np.mean(np.abs(model) < np.abs(reference))
    exact = np.mean(model == reference)
    return frobenius, signed, toward_zero, exact


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keys", type=int, default=8)
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--kp", type=int, default=2)
    args = parser.parse_args()

    print("%-10s %-3s %-14s %10s %11s %11s %7s" % (
        "data", "out", "reference", "rel frob", "mean signed", "toward zero", "exact"))
    scale_ratios = []
    for seed, kind in enumerate(["zero-mean", "same-sign"], start=11):
        case = data_set(kind, args.keys, args.blocks, seed)
        dk, dv, trace = run_model(case, args.kp)
        window_dk, window_dv = quantized_sums(case, trace, args.kp)
        exact_dk, exact_dv = exact_backward(case)
        for name, model, references in (
                ("dK", dk, (("float64", exact_dk), ("same codes", window_dk))),
                ("dV", dv, (("float64", exact_dv), ("same codes", window_dv)))):
            for label, reference in references:
                frobenius, signed, toward_zero, exact = bias(model, reference)
                print("%-10s %-3s %-14s %10.2e %11.2e %10.1f%% %6.1f%%" % (
                    kind, name, label, frobenius, signed, 100 * toward_zero, 100 * exact))

        # least-squares factor between the model's dK and a * sum(dS * Q)
        scale_ratios.append(np.sum(dk * exact_dk) / np.sum(exact_dk * exact_dk))

    print()
    print("closed form, register truncation, p = 14, per K: %.1e" % CLOSED_FORM_P14)
    print("closed form, p = 20, N_C = 128 (same-sign bound): %.1e" % CLOSED_FORM_P20_NC128)
    sm_scale = 1 / math.sqrt(HEAD_DIM)
    for kind, ratio in zip(["zero-mean", "same-sign"], scale_ratios):
        print("%s: dK / (a * sum dS Q) = %.4f (1/a would give %.2f)" % (kind, ratio, 1 / sm_scale))
    return 0


if __name__ == "__main__":
    sys.exit(main())
