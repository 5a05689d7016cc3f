"""Job-level reference model of the engine, from the load stream to the store stream."""

import math
from collections import namedtuple

from abe_arith import (
    WINDOW_ZERO, bank_add, chain_add, e4m3_rne_sat, exp2_approx, fp32_abs,
    fp32_add, fp32_fields, fp32_from_window, fp32_mul, fp32_neg, next_ds_scale,
    own_sum, to_signed6,
)

NUM_TILES = 16
TILE_DIMS = 8
HEAD_DIM = 128
BLOCK_ROWS = 128
KEY_BEATS = 4
ROW_BEATS = 5
P_SCALE = 8

# register words as software writes them
Registers = namedtuple(
    "Registers",
    "num_keys num_blocks scale_kv ds_scale_init sm_scale sm_scale_log2",
)


def beat_bytes(beat, first, count):
    return [(beat >> (8 * (first + index))) & 0xFF for index in range(count)]


def parse_key(beats):
    keys = beat_bytes(beats[0], 0, 64) + beat_bytes(beats[1], 0, 64)
    values = beat_bytes(beats[2], 0, 64) + beat_bytes(beats[3], 0, 64)
    return keys, values


def parse_row(beats):
    """Return Q and dO codes by dimension, and the trailer fields."""
    queries = [0] * HEAD_DIM
    gradients = [0] * HEAD_DIM
    for group in range(4):
        for index in range(4):
            tile = 15 - 4 * group - index
            base = 8 * tile
            queries[base:base + 8] = beat_bytes(beats[group], 16 * index, 8)
            gradients[base:base + 8] = beat_bytes(beats[group], 16 * index + 8, 8)

    trailer = beats[4]
    lse = trailer & 0xFFFFFFFF
    delta = (trailer >> 32) & 0xFFFFFFFF
    scale_q = to_signed6(trailer >> 64)
    scale_do = to_signed6(trailer >> 72)
    return queries, gradients, lse, delta, scale_q, scale_do


def chain_sum(codes_a, codes_b):
    """Partial sum as it leaves tile 0: tile 15 first, each tile adding its own sum."""
    result = WINDOW_ZERO
    for tile in range(NUM_TILES - 1, -1, -1):
        dims = slice(TILE_DIMS * tile, TILE_DIMS * tile + TILE_DIMS)
        own = own_sum(codes_a[dims], codes_b[dims])
        assert -64 <= own[0] <= 63 and abs(own[1]) < 1 << 23, own
        result = chain_add(result, own)
    assert -64 <= result[0] <= 63 and abs(result[1]) < 1 << 27, result
    return result


def psds(score, gradient, lse, delta, scales, sm_scale, sm_scale_log2, ds_scale):
    """P/dS unit for one row and key. Returns the P and dS codes and dS (FP32)."""
    scale_q, scale_do, scale_k, scale_v = scales

    score32 = fp32_from_window(score, scale_q + scale_k)
    x = fp32_add(fp32_mul(score32, sm_scale_log2), fp32_neg(lse))
    probability = exp2_approx(x)

    gradient32 = fp32_from_window(gradient, scale_do + scale_v)
    weight = fp32_mul(fp32_add(gradient32, fp32_neg(delta)), sm_scale)
    ds = fp32_mul(probability, weight)

    p_code = e4m3_rne_sat(probability, P_SCALE)
    ds_code = e4m3_rne_sat(ds, -ds_scale)
    return p_code, ds_code, ds


def load_stream(key_beats, row_beats, passes):
    return list(key_beats) + list(row_beats) * passes


def run_job(registers, beats, keys_per_pass=2, trace=None):
    """Return the store stream as (data, last) pairs.

    beats is the whole load stream: the key block, then every pass's rows.
    trace, when a dict, receives the answers and scales of every pass.
    """
    num_keys = registers.num_keys & 0x7F
    num_blocks = registers.num_blocks & 0xFF
    scale_k = to_signed6(registers.scale_kv)
    scale_v = to_signed6(registers.scale_kv >> 8)
    ds_scale_init = to_signed6(registers.ds_scale_init)
    sm_scale = registers.sm_scale
    sm_scale_log2 = registers.sm_scale_log2
    if not 1 <= num_keys <= 64 or num_blocks == 0:
        raise ValueError("job would be refused at START")

    passes = -(-num_keys // keys_per_pass)
    rows = num_blocks * BLOCK_ROWS
    expected = num_keys * KEY_BEATS + passes * rows * ROW_BEATS
    if len(beats) < expected:
        raise ValueError("load stream has %d beats, job needs %d" % (len(beats), expected))

    key_block = [parse_key(beats[KEY_BEATS * key:KEY_BEATS * key + KEY_BEATS])
                 for key in range(num_keys)]
    position = num_keys * KEY_BEATS

    if trace is not None:
        trace.update(answers=[], ds_scales=[])

    # window banks, indexed by bank, key slot and dimension
    banks_dk = [[[WINDOW_ZERO] * HEAD_DIM for _ in range(keys_per_pass)] for _ in range(2)]
    banks_dv = [[[WINDOW_ZERO] * HEAD_DIM for _ in range(keys_per_pass)] for _ in range(2)]

    store = []
    group = 0
    for pass_index in range(passes):
        slots = [pass_index * keys_per_pass + slot for slot in range(keys_per_pass)]
        active = [key < num_keys for key in slots]
        ds_scales = [ds_scale_init] * keys_per_pass
        amax = [0] * keys_per_pass
        acc_dk = [[0] * HEAD_DIM for _ in slots]
        acc_dv = [[0] * HEAD_DIM for _ in slots]
        if trace is not None:
            trace["answers"].append([])
            trace["ds_scales"].append([])

        for block in range(num_blocks):
            # the two banks alternate over every group of the job
            bank = group & 1
            block_scales = None

            for row in range(BLOCK_ROWS):
                queries, gradients, lse, delta, scale_q, scale_do = parse_row(
                    beats[position:position + ROW_BEATS])
                position += ROW_BEATS
                if block_scales is None:
                    block_scales = (scale_q, scale_do)
                scales = block_scales + (scale_k, scale_v)

                answers = []
                for slot, key in enumerate(slots):
                    if not active[slot]:
                        answers.append((0, 0))
                        continue
                    keys, values = key_block[key]
                    score = chain_sum(queries, keys)
                    gradient = chain_sum(gradients, values)
                    p_code, ds_code, ds = psds(score, gradient, lse, delta, scales,
                                               sm_scale, sm_scale_log2, ds_scales[slot])
                    amax[slot] = max(amax[slot], fp32_abs(ds))
                    answers.append((p_code, ds_code))

                for slot, (p_code, ds_code) in enumerate(answers):
                    bank_dv = banks_dv[bank][slot]
                    bank_dk = banks_dk[bank][slot]
                    for dim in range(HEAD_DIM):
                        bank_dv[dim] = bank_add(bank_dv[dim], p_code, gradients[dim])
                        bank_dk[dim] = bank_add(bank_dk[dim], ds_code, queries[dim])

                if trace is not None:
                    trace["answers"][-1].append(answers)

            # promotion of the group's bank
            scale_q, scale_do = block_scales
            for slot in range(keys_per_pass):
                for dim in range(HEAD_DIM):
                    grown_dv = fp32_from_window(banks_dv[bank][slot][dim], scale_do - P_SCALE)
                    grown_dk = fp32_from_window(banks_dk[bank][slot][dim],
                                                ds_scales[slot] + scale_q)
                    if block == 0:
                        acc_dv[slot][dim] = grown_dv
                        acc_dk[slot][dim] = grown_dk
                    else:
                        acc_dv[slot][dim] = fp32_add(acc_dv[slot][dim], grown_dv)
                        acc_dk[slot][dim] = fp32_add(acc_dk[slot][dim], grown_dk)
                banks_dv[bank][slot] = [WINDOW_ZERO] * HEAD_DIM
                banks_dk[bank][slot] = [WINDOW_ZERO] * HEAD_DIM

            if trace is not None:
                trace["ds_scales"][-1].append(list(ds_scales))

            # next block's dS scales
            for slot in range(keys_per_pass):
                if active[slot]:
                    ds_scales[slot] = next_ds_scale(amax[slot], ds_scales[slot])
                amax[slot] = 0
            group += 1

        # drain order: dimension within the tile, tile, key
        beats_out = []
        for offset in range(TILE_DIMS):
            for tile in range(NUM_TILES):
                for slot in range(keys_per_pass):
                    dim = TILE_DIMS * tile + offset
                    beats_out.append((acc_dk[slot][dim] << 32) | acc_dv[slot][dim])
        store.extend((data, index == len(beats_out) - 1) for index, data in enumerate(beats_out))

    return store


def fp32_value(bits):
    """Exact value of an FP32 pattern as a float64 (every FP32 value fits)."""
    sign, magnitude, exponent = fp32_fields(bits)
    return math.ldexp(-magnitude if sign else magnitude, exponent)
