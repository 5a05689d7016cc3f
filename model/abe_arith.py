"""Bit-exact arithmetic of the attention-backward engine: E4M3, FP32, window sums."""

import math
import struct

# FP32 values are carried as their 32-bit patterns. Every operation works on
# exact integers and rounds once, so no result passes through a Python float.

FP32_MAX = 0x7F7FFFFF


def fp32_fields(bits):
    """Return (sign, magnitude, exponent) with value = +-magnitude * 2^exponent."""
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    if field == 0:
        return 0, 0, 0
    # exponent field 255 is taken as an ordinary binade; such inputs are never
    # produced, and treating them this way makes every result saturate
    return sign, (bits & 0x7FFFFF) | 0x800000, field - 150


def fp32_round(sign, magnitude, exponent):
    """Round +-magnitude * 2^exponent to FP32 (RNE, flush to +0, saturate)."""
    if magnitude == 0:
        return 0

    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    power = exponent + shift + 23

    if power < -126:
        return 0
    if power > 127:
        return (sign << 31) | FP32_MAX
    return (sign << 31) | ((power + 127) << 23) | (kept & 0x7FFFFF)


def fp32_add(a, b):
    sign_a, mag_a, exp_a = fp32_fields(a)
    sign_b, mag_b, exp_b = fp32_fields(b)
    if mag_a == 0:
        return fp32_round(sign_b, mag_b, exp_b)
    if mag_b == 0:
        return fp32_round(sign_a, mag_a, exp_a)

    exponent = min(exp_a, exp_b)
    value_a = (mag_a << (exp_a - exponent)) * (-1 if sign_a else 1)
    value_b = (mag_b << (exp_b - exponent)) * (-1 if sign_b else 1)
    total = value_a + value_b
    return fp32_round(1 if total < 0 else 0, abs(total), exponent)


def fp32_mul(a, b):
    sign_a, mag_a, exp_a = fp32_fields(a)
    sign_b, mag_b, exp_b = fp32_fields(b)
    return fp32_round(sign_a ^ sign_b, mag_a * mag_b, exp_a + exp_b)


def fp32_neg(bits):
    return bits ^ 0x80000000


def fp32_abs(bits):
    return bits & 0x7FFFFFFF


def fp32_from_float(value):
    """Round a float64 to FP32 with the engine's rules (used to build inputs)."""
    if not math.isfinite(value):
        raise ValueError("input must be finite: %r" % value)
    if value == 0.0:
        return 0
    numerator, denominator = abs(value).as_integer_ratio()
    exponent = -(denominator.bit_length() - 1)
    return fp32_round(1 if value < 0 else 0, numerator, exponent)


def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# E4M3

def e4m3_decode(code):
    """Return (sign, significand, exponent); 0x7F/0xFF decode as 480."""
    sign = (code >> 7) & 1
    field = (code >> 3) & 0xF
    mantissa = code & 7
    if field == 0:
        return sign, mantissa, -9
    return sign, 8 + mantissa, field - 10


def e4m3_to_float(code):
    sign, significand, exponent = e4m3_decode(code)
    return math.ldexp(-significand if sign else significand, exponent)


# every positive finite code keyed by its value in units of 2^-9
E4M3_BY_UNITS = {}
for _code in range(1, 0x7F):
    _sign, _significand, _exponent = e4m3_decode(_code)
    E4M3_BY_UNITS[_significand << (_exponent + 9)] = _code


def e4m3_round(sign, magnitude, exponent):
    """Round +-magnitude * 2^exponent to E4M3 (RNE, saturate at 448, never 0x80)."""
    if magnitude == 0:
        return 0x00
    if exponent >= 0:
        saturated = (magnitude << exponent) >= 448
    else:
        saturated = magnitude >= (448 << -exponent)
    if saturated:
        return (sign << 7) | 0x7E

    top = magnitude.bit_length() - 1 + exponent
    quantum = max(top - 3, -9)
    shift = quantum - exponent
    if shift <= 0:
        units = magnitude << -shift
    else:
        units = magnitude >> shift
        rest = magnitude - (units << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and units & 1):
            units += 1
    if units == 0:
        return 0x00
    return (sign << 7) | E4M3_BY_UNITS[units << (quantum + 9)]


def e4m3_rne_sat(bits, scale=0):
    """E4M3 code of the FP32 value bits * 2^scale."""
    sign, magnitude, exponent = fp32_fields(bits)
    return e4m3_round(sign, magnitude, exponent + scale)


def e4m3_from_float(value):
    """E4M3 code of a float64, rounded once (used to quantize test data)."""
    if value == 0.0:
        return 0x00
    numerator, denominator = abs(value).as_integer_ratio()
    exponent = -(denominator.bit_length() - 1)
    return e4m3_round(1 if value < 0 else 0, numerator, exponent)


# Window numbers
#
# A window number is (Q, V) with value V * 2^Q and top Q + 19. An addend of a
# window sum is (top, V, Q), so a product and a window number look alike.

WINDOW_TOP = 19
WINDOW_ZERO = (-64, 0)
ZERO_TOP = -45
BANK_LIMIT = 1 << 20


def product_addend(code_a, code_b):
    sign_a, sig_a, exp_a = e4m3_decode(code_a)
    sign_b, sig_b, exp_b = e4m3_decode(code_b)
    significand = sig_a * sig_b
    if significand == 0:
        return ZERO_TOP, 0, -64
    exponent = exp_a + exp_b
    top = exponent + significand.bit_length() - 1
    return top, -significand if sign_a ^ sign_b else significand, exponent


# all 65536 products, indexed by (code_a << 8) | code_b
PRODUCTS = [product_addend(_a, _b) for _a in range(256) for _b in range(256)]


def window_addend(window):
    quantum, value = window
    return quantum + WINDOW_TOP, value, quantum


def truncate(value, shift):
    """value * 2^-shift rounded toward zero (shift may be negative)."""
    if shift <= 0:
        return value << -shift
    if value >= 0:
        return value >> shift
    return -((-value) >> shift)


def wsum(addends):
    top = max(addend[0] for addend in addends)
    quantum = top - WINDOW_TOP
    total = 0
    for _, value, addend_quantum in addends:
        total += truncate(value, quantum - addend_quantum)
    return quantum, total


def own_sum(codes_a, codes_b):
    """Tile own sum of eight products."""
    return wsum([PRODUCTS[(a << 8) | b] for a, b in zip(codes_a, codes_b)])


def chain_add(incoming, own):
    return wsum([window_addend(incoming), window_addend(own)])


def bank_add(accumulator, code_a, code_b):
    """Add one product to a window bank, then truncate the register to 20 bits."""
    quantum, value = wsum([window_addend(accumulator), PRODUCTS[(code_a << 8) | code_b]])
    if abs(value) >= BANK_LIMIT:
        value = truncate(value, 1)
        quantum += 1
    return quantum, value


def fp32_from_window(window, scale=0):
    quantum, value = window
    return fp32_round(1 if value < 0 else 0, abs(value), quantum + scale)


# P exponent approximation

EXP_TABLE = [math.floor(1024 * (2 ** ((k + 0.5) / 64) - 1) + 0.5) for k in range(64)]


def exp2_approx(x):
    """P = 2^x from the FP32 x, with a 64-entry table over the fraction."""
    sign, magnitude, exponent = fp32_fields(x)
    signed = -magnitude if sign else magnitude
    if exponent + 6 >= 0:
        steps = signed << (exponent + 6)
    else:
        steps = signed >> -(exponent + 6)
    steps = min(steps, 511)
    if steps < -4096:
        return 0
    power = steps >> 6
    return ((power + 127) << 23) | (EXP_TABLE[steps & 63] << 13)


# dS scale

DS_SCALE_MIN = -32
DS_SCALE_MAX = 31


def next_ds_scale(amax, scale):
    """Scale exponent for the next block from this block's |dS| maximum."""
    if fp32_fields(amax)[1] == 0:
        return scale
    power = ((amax >> 23) & 0xFF) - 127
    return max(DS_SCALE_MIN, min(DS_SCALE_MAX, power - 7))


def to_signed6(field):
    field &= 0x3F
    return field - 64 if field & 0x20 else field


def from_signed6(value):
    if not -32 <= value <= 31:
        raise ValueError("scale exponent out of range: %d" % value)
    return value & 0x3F
