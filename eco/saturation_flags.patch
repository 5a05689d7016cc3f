diff --git a/model/abe_arith.py b/model/abe_arith.py
index 76f410c..4c9e34f 100644
--- a/model/abe_arith.py
+++ b/model/abe_arith.py
@@ -114,15 +114,18 @@ for _code in range(1, 0x7F):
     E4M3_BY_UNITS[_significand << (_exponent + 9)] = _code
 
 
+def e4m3_clips(magnitude, exponent):
+    """True when magnitude * 2^exponent is 448 or more, the quantizer's saturating case."""
+    if exponent >= 0:
+        return (magnitude << exponent) >= 448
+    return magnitude >= (448 << -exponent)
+
+
 def e4m3_round(sign, magnitude, exponent):
     """Round +-magnitude * 2^exponent to E4M3 (RNE, saturate at 448, never 0x80)."""
     if magnitude == 0:
         return 0x00
-    if exponent >= 0:
-        saturated = (magnitude << exponent) >= 448
-    else:
-        saturated = magnitude >= (448 << -exponent)
-    if saturated:
+    if e4m3_clips(magnitude, exponent):
         return (sign << 7) | 0x7E
 
     top = magnitude.bit_length() - 1 + exponent
@@ -147,6 +150,12 @@ def e4m3_rne_sat(bits, scale=0):
     return e4m3_round(sign, magnitude, exponent + scale)
 
 
+def e4m3_rne_clips(bits, scale=0):
+    """True when e4m3_rne_sat(bits, scale) saturates. A value that rounds up to 448 does not."""
+    _, magnitude, exponent = fp32_fields(bits)
+    return magnitude != 0 and e4m3_clips(magnitude, exponent + scale)
+
+
 def e4m3_from_float(value):
     """E4M3 code of a float64, rounded once (used to quantize test data)."""
     if value == 0.0:
diff --git a/model/abe_model.py b/model/abe_model.py
index 37d5bd1..a6b67e8 100644
--- a/model/abe_model.py
+++ b/model/abe_model.py
@@ -4,7 +4,7 @@ import math
 from collections import namedtuple
 
 from abe_arith import (
-    WINDOW_ZERO, bank_add, chain_add, e4m3_rne_sat, exp2_approx, fp32_abs,
+    WINDOW_ZERO, bank_add, chain_add, e4m3_rne_clips, e4m3_rne_sat, exp2_approx, fp32_abs,
     fp32_add, fp32_fields, fp32_from_window, fp32_mul, fp32_neg, next_ds_scale,
     own_sum, to_signed6,
 )
@@ -66,7 +66,7 @@ def chain_sum(codes_a, codes_b):
 
 
 def psds(score, gradient, lse, delta, scales, sm_scale, sm_scale_log2, ds_scale):
-    """P/dS unit for one row and key. Returns the P and dS codes and dS (FP32)."""
+    """P/dS unit for one row and key. Returns the P and dS codes, dS and P (FP32)."""
     scale_q, scale_do, scale_k, scale_v = scales
 
     score32 = fp32_from_window(score, scale_q + scale_k)
@@ -79,18 +79,48 @@ def psds(score, gradient, lse, delta, scales, sm_scale, sm_scale_log2, ds_scale)
 
     p_code = e4m3_rne_sat(probability, P_SCALE)
     ds_code = e4m3_rne_sat(ds, -ds_scale)
-    return p_code, ds_code, ds
+    return p_code, ds_code, ds, probability
+
+
+class Clips:
+    """Saturation record of one kind of value (P or dS) over a job."""
+
+    def __init__(self):
+        self.first = None
+        self.blocks = set()
+        self.count = 0
+        self.largest = 0.0
+
+    def add(self, pass_index, row, bits, scale, clipped):
+        """Record one quantized value, bits (FP32) times 2^scale, of row in its pass."""
+        self.largest = max(self.largest, math.ldexp(abs(fp32_value(bits)), scale))
+        if not clipped:
+            return
+        self.count += 1
+        self.blocks.add((pass_index, row // BLOCK_ROWS))
+        if self.first is None:
+            self.first = (pass_index, row)
+
+
+def flag_words(saturation):
+    """DS_SAT, its first clip pass and row, then the same for P_SAT (0 when clear)."""
+    words = []
+    for kind in ("ds", "p"):
+        first = saturation[kind].first
+        words += [0, 0, 0] if first is None else [1, first[0], first[1]]
+    return words
 
 
 def load_stream(key_beats, row_beats, passes):
     return list(key_beats) + list(row_beats) * passes
 
 
-def run_job(registers, beats, keys_per_pass=2, trace=None):
+def run_job(registers, beats, keys_per_pass=2, trace=None, saturation=None):
     """Return the store stream as (data, last) pairs.
 
     beats is the whole load stream: the key block, then every pass's rows.
     trace, when a dict, receives the answers and scales of every pass.
+    saturation, when a dict, receives the Clips of dS ("ds") and of P ("p").
     """
     num_keys = registers.num_keys & 0x7F
     num_blocks = registers.num_blocks & 0xFF
@@ -114,6 +144,9 @@ def run_job(registers, beats, keys_per_pass=2, trace=None):
 
     if trace is not None:
         trace.update(answers=[], ds_scales=[])
+    clips = {"ds": Clips(), "p": Clips()}
+    if saturation is not None:
+        saturation.update(clips)
 
     # window banks, indexed by bank, key slot and dimension
     banks_dk = [[[WINDOW_ZERO] * HEAD_DIM for _ in range(keys_per_pass)] for _ in range(2)]
@@ -137,7 +170,8 @@ def run_job(registers, beats, keys_per_pass=2, trace=None):
             bank = group & 1
             block_scales = None
 
-            for row in range(BLOCK_ROWS):
+            for block_row in range(BLOCK_ROWS):
+                row = block * BLOCK_ROWS + block_row
                 queries, gradients, lse, delta, scale_q, scale_do = parse_row(
                     beats[position:position + ROW_BEATS])
                 position += ROW_BEATS
@@ -153,9 +187,14 @@ def run_job(registers, beats, keys_per_pass=2, trace=None):
                     keys, values = key_block[key]
                     score = chain_sum(queries, keys)
                     gradient = chain_sum(gradients, values)
-                    p_code, ds_code, ds = psds(score, gradient, lse, delta, scales,
-                                               sm_scale, sm_scale_log2, ds_scales[slot])
+                    p_code, ds_code, ds, probability = psds(
+                        score, gradient, lse, delta, scales, sm_scale, sm_scale_log2,
+                        ds_scales[slot])
                     amax[slot] = max(amax[slot], fp32_abs(ds))
+                    clips["ds"].add(pass_index, row, ds, -ds_scales[slot],
+                                    e4m3_rne_clips(ds, -ds_scales[slot]))
+                    clips["p"].add(pass_index, row, probability, P_SCALE,
+                                   e4m3_rne_clips(probability, P_SCALE))
                     answers.append((p_code, ds_code))
 
                 for slot, (p_code, ds_code) in enumerate(answers):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index be1f145..26175f0 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,7 +18,9 @@ from abe_arith import (
     e4m3_from_float, e4m3_to_float, fp32_add, fp32_from_float, fp32_from_window, fp32_mul,
     fp32_neg, fp32_to_float, from_signed6,
 )
-from abe_model import BLOCK_ROWS, HEAD_DIM, Registers, chain_sum, load_stream, run_job
+from abe_model import (
+    BLOCK_ROWS, HEAD_DIM, Registers, chain_sum, flag_words, load_stream, psds, run_job,
+)
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(REPOSITORY, "tests", "cases")
@@ -352,6 +354,140 @@ def case_passes(keys_per_pass):
     return normal_case(109, 49, 1)
 
 
+# Saturation cases
+
+def row_unit(case, row, key, ds_scale):
+    """P/dS unit of the model for one row and key, as a function of L and D."""
+    block = row // BLOCK_ROWS
+    score = chain_sum([int(code) for code in case.q_codes[row]],
+                      [int(code) for code in case.k_codes[key]])
+    gradient = chain_sum([int(code) for code in case.do_codes[row]],
+                         [int(code) for code in case.v_codes[key]])
+    scales = (case.scale_q[block], case.scale_do[block], case.scale_k, case.scale_v)
+
+    def unit(lse_bits, delta_bits):
+        return psds(score, gradient, lse_bits, delta_bits, scales, case.sm_scale,
+                    case.sm_scale_log2, ds_scale)
+    return unit
+
+
+def nearby_bits(start, accept, span=4096):
+    """The FP32 pattern nearest to start, within span steps, that accept takes, or None."""
+    for step in range(span):
+        for bits in (start + step, start - step):
+            if accept(bits):
+                return bits
+    return None
+
+
+def set_lse(case, row, bits):
+    lse, _, _, _ = case.forward()
+    case.lse_offset[row] = fp32_to_float(bits) - lse[row]
+    assert fp32_from_float(lse[row] + case.lse_offset[row]) == bits
+
+
+def set_delta(case, row, bits):
+    _, delta, _, _ = case.forward()
+    case.delta_offset[row] = fp32_to_float(bits) - delta[row]
+    assert fp32_from_float(delta[row] + case.delta_offset[row]) == bits
+
+
+def leading_rows(case, key, start):
+    """Rows from start on in which key has more than 0.6 of P."""
+    _, _, probabilities, _ = case.forward()
+    return [row for row in range(start, case.q_codes.shape[0]) if probabilities[row, key] > 0.6]
+
+
+def place_p(case, row, key, mantissa):
+    """Lower L of row so that P of key is 1 + mantissa / 1024 exactly."""
+    lse, delta, probabilities, _ = case.forward()
+    target = 0x3F800000 | (mantissa << 13)
+    delta_bits = fp32_from_float(delta[row])
+    unit = row_unit(case, row, key, 0)
+
+    def accept(lse_bits):
+        return unit(lse_bits, delta_bits)[3] == target
+
+    guess = lse[row] + math.log2(probabilities[row, key]) - math.log2(fp32_to_float(target))
+    bits = nearby_bits(fp32_from_float(guess), accept)
+    if bits is None:
+        raise ValueError("no L of row %d gives P = %08x" % (row, target))
+    set_lse(case, row, bits)
+
+
+def place_ds(case, row, key, target):
+    """Set D of row so that dS of key is the FP32 value target exactly, and say if one does."""
+    lse, _, _, gradients = case.forward()
+    ds_scale = case.ds_scale_init
+    lse_bits = fp32_from_float(lse[row])
+    unit = row_unit(case, row, key, ds_scale)
+    probability = fp32_to_float(unit(lse_bits, 0)[3])
+
+    def accept(delta_bits):
+        return unit(lse_bits, delta_bits)[2] == target
+
+    value = fp32_to_float(target)
+    guess = gradients[row, key] - value / (fp32_to_float(case.sm_scale) * probability)
+    bits = nearby_bits(fp32_from_float(guess), accept)
+    if bits is not None:
+        set_delta(case, row, bits)
+    return bits is not None
+
+
+def case_ds_first(keys_per_pass):
+    case = normal_case(111, 2, 2)
+    case.ds_scale_init = case.initial_ds_scale(-2)
+    return case
+
+
+def case_ds_growing(keys_per_pass):
+    rng = np.random.default_rng(112)
+    rows = 2 * BLOCK_ROWS
+    query = rng.standard_normal((rows, HEAD_DIM))
+    key = rng.standard_normal((2, HEAD_DIM))
+    value = rng.standard_normal((2, HEAD_DIM))
+    grad = rng.standard_normal((rows, HEAD_DIM)) * 1e-3
+    # dO, and with it dS, three times larger in block 1
+    grad[BLOCK_ROWS:] *= 3.0
+    return Case(query, key, value, grad)
+
+
+def case_p_clip(keys_per_pass):
+    case = normal_case(113, 3, 2)
+    # room for the larger P of the placed rows, whose dS grows with it
+    case.ds_scale_init = case.initial_ds_scale(2)
+    # Key 2 leads P in both placed rows, so the clip falls in a later pass at
+    # KP = 1 and 2. P * 2^8 is 447.25 in the first, which rounds to 448
+    # without clipping, and 452 in the second, the next value of the table.
+    below, above = leading_rows(case, 2, 60)[:2]
+    place_p(case, below, 2, 765)
+    place_p(case, above, 2, 784)
+    return case
+
+
+def boundary_case(below):
+    case = normal_case(114, 3, 1)
+    case.ds_scale_init = case.initial_ds_scale(1)
+    limit = fp32_from_float(math.ldexp(E4M3_MAX, case.ds_scale_init)) - (1 if below else 0)
+    # Key 2 reaches the limit with a positive dS and key 1 with a negative one,
+    # each in a row that it leads, so the other keys' dS stay lower. P takes
+    # only the table's values and w moves in steps of more than one FP32 step
+    # of dS, so some rows can't reach the limit and the next is tried.
+    for key, sign, start in ((2, 0, 50), (1, 1, 90)):
+        rows = leading_rows(case, key, start)
+        if not any(place_ds(case, row, key, limit | (sign << 31)) for row in rows):
+            raise ValueError("no row from %d reaches dS = %08x" % (start, limit))
+    return case
+
+
+def case_ds_boundary(keys_per_pass):
+    return boundary_case(below=False)
+
+
+def case_ds_below(keys_per_pass):
+    return boundary_case(below=True)
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "scales": case_scales,
@@ -363,9 +499,73 @@ CASE_BUILDERS = {
     "corners": case_corners,
     "passes": case_passes,
     "overflow": case_overflow,
+    "ds_first": case_ds_first,
+    "ds_growing": case_ds_growing,
+    "p_clip": case_p_clip,
+    "ds_boundary": case_ds_boundary,
+    "ds_below": case_ds_below,
 }
 
 
+# Saturation targets
+
+class TargetMissed(Exception):
+    pass
+
+
+def expect(condition, message):
+    if not condition:
+        raise TargetMissed(message)
+
+
+def target_ds_first(ds, p):
+    expect(ds.count > 0, "dS never clips")
+    later = sorted(block for block in ds.blocks if block[1] > 0)
+    expect(not later, "dS clips in (pass, block) %s, after a first block" % later)
+
+
+def target_ds_growing(ds, p):
+    expect(ds.count > 0, "dS never clips")
+    first = sorted(block for block in ds.blocks if block[1] == 0)
+    expect(not first, "dS clips in the first block, (pass, block) %s" % first)
+
+
+def target_p_clip(ds, p):
+    expect(p.count > 0, "P never clips")
+    expect(ds.count == 0, "dS clips %d times" % ds.count)
+
+
+def target_ds_boundary(ds, p):
+    expect(ds.largest == E4M3_MAX, "largest scaled |dS| is %r, not 448" % ds.largest)
+    expect(ds.count > 0, "dS never clips")
+
+
+def target_ds_below(ds, p):
+    expect(ds.count == 0, "dS clips %d times" % ds.count)
+    expect(432.0 <= ds.largest < E4M3_MAX,
+           "largest scaled |dS| is %r, which does not round to 448" % ds.largest)
+
+
+TARGETS = {
+    "ds_first": target_ds_first,
+    "ds_growing": target_ds_growing,
+    "p_clip": target_p_clip,
+    "ds_boundary": target_ds_boundary,
+    "ds_below": target_ds_below,
+}
+
+
+def check_target(name, saturation):
+    """Raise TargetMissed unless the job clips as its case intends."""
+    if name not in TARGETS:
+        return
+    ds, p = saturation["ds"], saturation["p"]
+    TARGETS[name](ds, p)
+    # the dS cases leave P unclipped, so that each flag is tested alone
+    if name != "p_clip":
+        expect(p.count == 0, "P clips %d times" % p.count)
+
+
 # Files
 
 def write_lines(path, lines):
@@ -373,12 +573,24 @@ def write_lines(path, lines):
         handle.write("".join(line + "\n" for line in lines))
 
 
-def write_case(folder, name, case, keys_per_pass):
+def run_case(case, keys_per_pass):
+    """Registers, beats, store stream and saturation record of one job."""
     registers = case.registers()
     key_beats = case.key_beats()
     row_beats = case.row_beats()
     passes = -(-case.num_keys // keys_per_pass)
-    store = run_job(registers, load_stream(key_beats, row_beats, passes), keys_per_pass)
+    saturation = {}
+    store = run_job(registers, load_stream(key_beats, row_beats, passes), keys_per_pass,
+                    saturation=saturation)
+    return registers, key_beats, row_beats, store, saturation
+
+
+def write_case(folder, name, case, keys_per_pass):
+    registers, key_beats, row_beats, store, saturation = run_case(case, keys_per_pass)
+    try:
+        check_target(name, saturation)
+    except TargetMissed as error:
+        raise TargetMissed("%s at KP = %d: %s" % (name, keys_per_pass, error)) from None
 
     config = list(registers) + [0, 0]
     write_lines(os.path.join(folder, name + ".cfg.hex"), ["%08x" % word for word in config])
@@ -386,6 +598,8 @@ def write_case(folder, name, case, keys_per_pass):
     write_lines(os.path.join(folder, name + ".rows.hex"), ["%0128x" % beat for beat in row_beats])
     write_lines(os.path.join(folder, name + ".out.hex"), ["%016x" % data for data, _ in store])
     write_lines(os.path.join(folder, name + ".len.hex"), ["%08x" % len(store)])
+    write_lines(os.path.join(folder, name + ".flags.hex"),
+                ["%08x" % word for word in flag_words(saturation)])
 
 
 def generate_one(root, keys_per_pass, name):
@@ -431,13 +645,16 @@ def main():
                         help="regenerate into a temporary folder and compare with --out")
     args = parser.parse_args()
 
-    if not args.check:
-        generate(args.out, args.kp, args.case)
-        return 0
-
-    with tempfile.TemporaryDirectory() as scratch:
-        generate(scratch, KEYS_PER_PASS, list(CASE_BUILDERS))
-        differences = compare(args.out, scratch)
+    try:
+        if not args.check:
+            generate(args.out, args.kp, args.case)
+            return 0
+        with tempfile.TemporaryDirectory() as scratch:
+            generate(scratch, KEYS_PER_PASS, list(CASE_BUILDERS))
+            differences = compare(args.out, scratch)
+    except TargetMissed as error:
+        print("error: %s" % error)
+        return 1
     for path in differences:
         print("differs: %s" % path)
     print("%d files differ" % len(differences) if differences else "vectors match")
diff --git a/model/test_model.py b/model/test_model.py
index 8a93bcd..9343f18 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,16 +3,18 @@
 import os
 import subprocess
 import sys
+import tempfile
 
 import pytest
 
 from abe_arith import (
     EXP_TABLE, WINDOW_ZERO, bank_add, chain_add, e4m3_decode, e4m3_from_float,
-    e4m3_rne_sat, e4m3_to_float, exp2_approx, fp32_add, fp32_from_float,
+    e4m3_rne_clips, e4m3_rne_sat, e4m3_to_float, exp2_approx, fp32_add, fp32_from_float,
     fp32_from_window, fp32_mul, next_ds_scale, own_sum, product_addend, truncate,
     wsum,
 )
-from abe_model import BLOCK_ROWS, Registers, run_job
+from abe_model import BLOCK_ROWS, Clips, Registers, flag_words, psds, run_job
+import gen_cases
 
 MODEL = os.path.dirname(os.path.abspath(__file__))
 
@@ -65,6 +67,27 @@ def test_e4m3_special_inputs():
     assert e4m3_rne_sat(FP32_MAX) == 0x7E
 
 
+@pytest.mark.parametrize("value, scale, clips, code", [
+    (448.0, 0, True, 0x7E), (-448.0, 0, True, 0xFE), (470.0, 0, True, 0x7E),
+    (448.0 - 2.0 ** -15, 0, False, 0x7E),   # one FP32 step below rounds to 448
+    (440.0, 0, False, 0x7E), (432.0, 0, False, 0x7E), (-440.0, 0, False, 0xFE),
+    (0.875, 9, True, 0x7E), (0.875, 8, False, 0x76),
+    (1.765625, 8, True, 0x7E),              # P of table entry 52, 452 after scaling
+    (1.7470703125, 8, False, 0x7E),         # P of table entry 51, 447.25
+    (0.0, 0, False, 0x00),
+])
+def test_e4m3_clips(value, scale, clips, code):
+    assert e4m3_rne_clips(fp32(value), scale) == clips
+    assert e4m3_rne_sat(fp32(value), scale) == code
+
+
+def test_e4m3_clips_extremes():
+    assert e4m3_rne_clips(FP32_MAX)
+    assert e4m3_rne_clips(FP32_MAX | 0x80000000, -40)
+    assert not e4m3_rne_clips(0x80000000, 40)
+    assert not e4m3_rne_clips(0x00000001, 200)
+
+
 def test_e4m3_round_trip():
     for code in range(256):
         if code in (0x7F, 0xFF):
@@ -252,3 +275,177 @@ def test_committed_vectors_match_generator():
     result = subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--check"],
                             capture_output=True, text=True)
     assert result.returncode == 0, result.stdout + result.stderr
+
+
+# Saturation flags
+
+SMALL_A = fp32(0.375)
+SMALL_C = fp32(0.5)
+
+
+def repeat_code(code, count):
+    return int(("%02x" % code) * count, 16)
+
+
+def flag_job(num_keys=1, num_blocks=2, keys_per_pass=2, trailers=None, masked=(),
+             key_codes=None, ds_scale_init=-9):
+    """Q = 1, dO = 1 (0 in the masked rows), L = 0, D = -1, a = 0.375, c = 0.5.
+
+    K = V = 0 unless key_codes gives (K, V) codes by key. Then S = 0, P =
+    1030/1024 and dS = 0.3772, which is 193 at the scale -9 of every block.
+    trailers maps a row to its (L, D) patterns. Returns the flag words.
+    """
+    registers = Registers(num_keys, num_blocks, 0, ds_scale_init & 0x3F, SMALL_A, SMALL_C)
+    key_codes = key_codes or {}
+    beats = []
+    for key in range(num_keys):
+        k_code, v_code = key_codes.get(key, (0, 0))
+        beats += [repeat_code(k_code, 64)] * 2 + [repeat_code(v_code, 64)] * 2
+
+    rows = []
+    for row in range(num_blocks * BLOCK_ROWS):
+        gradient = 0 if row in masked else repeat_code(0x38, 8)
+        beat = 0
+        for field in range(4):
+            beat |= (repeat_code(0x38, 8) | (gradient << 64)) << (128 * field)
+        lse, delta = (trailers or {}).get(row, (0, fp32(-1.0)))
+        rows += [beat] * 4 + [lse | (delta << 32)]
+
+    passes = -(-num_keys // keys_per_pass)
+    saturation = {}
+    run_job(registers, beats + rows * passes, keys_per_pass, saturation=saturation)
+    return flag_words(saturation)
+
+
+def test_flags_clear():
+    assert flag_job() == [0] * 6
+    assert flag_job(num_keys=3) == [0] * 6
+
+
+def test_flags_spec_example():
+    # D = -4 gives dS = 1.509, 773 at scale -9, in row 130 only
+    assert flag_job(trailers={130: (0, fp32(-4.0))}) == [1, 0, 130, 0, 0, 0]
+
+
+# (L, D, dS, clips): dS of a row with S = 0 and dP = 0 at the scale -9
+BOUNDARY_ROWS = [
+    (fp32(-1 / 16), 0xC00E3FA9, 0x3F600000, True),     # 448 exactly
+    (fp32(-1 / 16), 0x400E3FA9, 0xBF600000, True),     # -448 exactly
+    (0, 0xC01476A3, 0x3F5FFFFF, False),                 # one FP32 step below 448
+    (fp32(-1 / 16), 0xC00BB562, 0x3F5C0000, False),    # 440
+]
+
+
+@pytest.mark.parametrize("lse, delta, ds_bits, clips", BOUNDARY_ROWS)
+def test_ds_flag_boundary(lse, delta, ds_bits, clips):
+    p_code, ds_code, ds, _ = psds(WINDOW_ZERO, WINDOW_ZERO, lse, delta, (0, 0, 0, 0),
+                                  SMALL_A, SMALL_C, -9)
+    assert ds == ds_bits
+    assert ds_code == 0x7E | (ds_bits >> 31 << 7)
+    expected = [1, 0, 200, 0, 0, 0] if clips else [0] * 6
+    assert flag_job(trailers={200: (lse, delta)}) == expected
+
+
+@pytest.mark.parametrize("x, clips", [(0.8125, True), (0.8125 - 1 / 64, False), (8.0, True)])
+def test_p_flag_boundary(x, clips):
+    # D = 0 keeps dS of the row at 0
+    expected = [0, 0, 0, 1, 0, 70] if clips else [0] * 6
+    assert flag_job(trailers={70: (fp32(-x), 0)}) == expected
+
+
+def test_masked_row_counts():
+    # dO = 0 leaves dP = 0, so dS is -P * D * a as in every other row
+    assert flag_job(trailers={130: (0, fp32(-4.0))}, masked={130}) == [1, 0, 130, 0, 0, 0]
+    assert flag_job(trailers={5: (fp32(-1.0), fp32(0.0))}, masked={5}) == [0, 0, 0, 1, 0, 5]
+
+
+def test_masked_key_slot_never_counts():
+    # K = -2 puts x at -128, so key 0 has P = 0 and dS = 0. A key with K = V = 0
+    # clips dS at the scale -14, and the masked slot of the same pass must not.
+    key_codes = {0: (0xC0, 0x00)}
+    assert flag_job(num_keys=1, keys_per_pass=2, key_codes=key_codes, ds_scale_init=-14) == [0] * 6
+    assert flag_job(num_keys=1, keys_per_pass=3, key_codes=key_codes, ds_scale_init=-14) == [0] * 6
+    assert flag_job(num_keys=2, keys_per_pass=2, key_codes=key_codes,
+                    ds_scale_init=-14) == [1, 0, 0, 0, 0, 0]
+
+
+@pytest.mark.parametrize("keys_per_pass, first_pass", [(1, 2), (2, 1), (3, 0)])
+def test_first_clip_in_later_pass(keys_per_pass, first_pass):
+    # V = 1 gives key 2 dP = 128 and dS = 48.7, which clips in every row of
+    # block 0, while keys 0 and 1 never clip
+    key_codes = {2: (0x00, 0x38)}
+    flags = flag_job(num_keys=3, keys_per_pass=keys_per_pass, key_codes=key_codes)
+    assert flags == [1, first_pass, 0, 0, 0, 0]
+
+
+def test_clip_in_first_block_only():
+    # block 0 runs at the scale -14 and clips; block 1 takes -9 from the amax
+    saturation = {}
+    registers = Registers(1, 2, 0, -14 & 0x3F, SMALL_A, SMALL_C)
+    row = [repeat_code(0x38, 64)] * 4 + [fp32(-1.0) << 32]
+    run_job(registers, [0] * 4 + row * (2 * BLOCK_ROWS), 2, saturation=saturation)
+    assert saturation["ds"].blocks == {(0, 0)}
+    assert saturation["ds"].count == BLOCK_ROWS
+    assert saturation["ds"].largest == 6180.0
+
+
+# Generator targets
+
+def test_target_check_finds_wrong_scale():
+    # ds_first with the scale that its first block's amax asks for does not clip
+    case = gen_cases.case_ds_first(2)
+    case.ds_scale_init = case.initial_ds_scale()
+    saturation = gen_cases.run_case(case, 2)[4]
+    with pytest.raises(gen_cases.TargetMissed, match="never clips"):
+        gen_cases.check_target("ds_first", saturation)
+    with tempfile.TemporaryDirectory() as folder:
+        with pytest.raises(gen_cases.TargetMissed, match="ds_first at KP = 2"):
+            gen_cases.write_case(folder, "ds_first", case, 2)
+        assert os.listdir(folder) == []
+
+
+def test_target_check_finds_wrong_limit():
+    saturation = gen_cases.run_case(gen_cases.case_ds_below(2), 2)[4]
+    gen_cases.check_target("ds_below", saturation)
+    with pytest.raises(gen_cases.TargetMissed, match="not 448"):
+        gen_cases.check_target("ds_boundary", saturation)
+
+
+def clips_record(blocks=(), largest=0.0):
+    record = Clips()
+    for pass_index, block in blocks:
+        record.add(pass_index, block * BLOCK_ROWS, fp32(largest), 0, True)
+    record.largest = largest
+    return record
+
+
+# every way in which a record misses its target, with the error expected
+MISSES = [
+    ("ds_first", [], [], "dS never clips"),
+    ("ds_first", [(0, 0), (1, 1)], [], r"\(1, 1\)\], after a first block"),
+    ("ds_first", [(0, 0)], [(0, 0)], "P clips 1 times"),
+    ("ds_growing", [], [], "dS never clips"),
+    ("ds_growing", [(0, 1), (1, 0)], [], r"first block, \(pass, block\) \[\(1, 0\)\]"),
+    ("p_clip", [], [], "P never clips"),
+    ("p_clip", [(0, 0)], [(0, 1)], "dS clips 1 times"),
+    ("ds_boundary", [], [], "is 0.0, not 448"),
+    ("ds_boundary", [(0, 0)], [], "is 500.0, not 448"),
+    ("ds_below", [(0, 0)], [], "dS clips 1 times"),
+    ("ds_below", [], [], "0.0, which does not round to 448"),
+]
+
+
+@pytest.mark.parametrize("name, ds_blocks, p_blocks, message", MISSES)
+def test_target_misses(name, ds_blocks, p_blocks, message):
+    largest = 500.0 if ds_blocks else 0.0
+    saturation = {"ds": clips_record(ds_blocks, largest),
+                  "p": clips_record(p_blocks, 500.0 if p_blocks else 0.0)}
+    with pytest.raises(gen_cases.TargetMissed, match=message):
+        gen_cases.check_target(name, saturation)
+
+
+def test_target_check_finds_wrong_kind():
+    saturation = gen_cases.run_case(gen_cases.case_p_clip(2), 2)[4]
+    gen_cases.check_target("p_clip", saturation)
+    with pytest.raises(gen_cases.TargetMissed, match="dS never clips"):
+        gen_cases.check_target("ds_growing", saturation)
diff --git a/rtl/engine/abe_e4m3_quant.sv b/rtl/engine/abe_e4m3_quant.sv
index 1c49ba2..c467655 100644
--- a/rtl/engine/abe_e4m3_quant.sv
+++ b/rtl/engine/abe_e4m3_quant.sv
@@ -4,7 +4,8 @@ module abe_e4m3_quant (
   input  logic              zero,
   input  logic signed [9:0] exponent,
   input  logic [22:0]       fraction,
-  output logic [7:0]        code
+  output logic [7:0]        code,
+  output logic              saturated
 );
 
   logic signed [9:0] subnormal_shift;
@@ -26,6 +27,7 @@ module abe_e4m3_quant (
   assign magnitude = {exponent_field, 3'd0} + {3'd0, aligned[31:28]} + {6'd0, round_up};
 
   assign saturate = (exponent > 10'sd8) || ((exponent == 10'sd8) && (fraction[22:21] == 2'b11));
+  assign saturated = saturate;
 
   always_comb begin
     if (zero)
diff --git a/rtl/engine/abe_engine.sv b/rtl/engine/abe_engine.sv
index 38046fb..0a2a71a 100644
--- a/rtl/engine/abe_engine.sv
+++ b/rtl/engine/abe_engine.sv
@@ -74,6 +74,10 @@ module abe_engine
   logic         core_busy;
   logic         core_done;
   logic [6:0]   core_passes_done;
+  logic         core_p_saturated;
+  logic         core_ds_saturated;
+  logic         p_clipped;
+  logic         ds_clipped;
   logic         job_start;
   logic [6:0]   num_keys;
   logic [7:0]   num_blocks;
@@ -227,7 +231,9 @@ module abe_engine
     .core_busy         (core_busy),
     .core_done         (core_done),
     .core_in_reset     (core_rst),
-    .core_passes_done  (core_passes_done)
+    .core_passes_done  (core_passes_done),
+    .core_p_saturated  (core_p_saturated),
+    .core_ds_saturated (core_ds_saturated)
   );
 
   abe_job_control u_job_control (
@@ -256,7 +262,11 @@ module abe_engine
     .ds_init           (ds_init),
     .sm_scale          (sm_scale),
     .sm_scale_log2     (sm_scale_log2),
-    .pass_stored       (pass_stored)
+    .pass_stored       (pass_stored),
+    .p_clipped         (p_clipped),
+    .ds_clipped        (ds_clipped),
+    .core_p_saturated  (core_p_saturated),
+    .core_ds_saturated (core_ds_saturated)
   );
 
   // Load side
@@ -472,7 +482,9 @@ module abe_engine
     .out_ds         (dn_ans_ds[0]),
     .ds_scale       (ds_scale),
     .ds_scale_next  (ds_scale_next),
-    .ds_scale_ready (ds_scale_ready)
+    .ds_scale_ready (ds_scale_ready),
+    .p_clipped      (p_clipped),
+    .ds_clipped     (ds_clipped)
   );
 
   // Drain and store
diff --git a/rtl/engine/abe_job_control.sv b/rtl/engine/abe_job_control.sv
index 7bd372b..59a0315 100644
--- a/rtl/engine/abe_job_control.sv
+++ b/rtl/engine/abe_job_control.sv
@@ -33,7 +33,13 @@ module abe_job_control
   output logic [31:0] sm_scale_log2,
 
   // Store port
-  input  logic        pass_stored
+  input  logic        pass_stored,
+
+  // Saturation flags
+  input  logic        p_clipped,
+  input  logic        ds_clipped,
+  output logic        core_p_saturated,
+  output logic        core_ds_saturated
 );
 
   localparam int KP = KEYS_PER_PASS;
@@ -109,4 +115,17 @@ module abe_job_control
     end
   end
 
+  // Saturation flags, cleared where the core takes a START
+  always_ff @(posedge clk) begin
+    if (rst || start_request) begin
+      core_p_saturated <= 1'b0;
+      core_ds_saturated <= 1'b0;
+    end else begin
+      if (p_clipped)
+        core_p_saturated <= 1'b1;
+      if (ds_clipped)
+        core_ds_saturated <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/engine/abe_psds.sv b/rtl/engine/abe_psds.sv
index 3807e74..30576c4 100644
--- a/rtl/engine/abe_psds.sv
+++ b/rtl/engine/abe_psds.sv
@@ -38,7 +38,11 @@ module abe_psds
   // dS scales
   output logic [6*KEYS_PER_PASS-1:0]   ds_scale,
   output logic [6*KEYS_PER_PASS-1:0]   ds_scale_next,
-  output logic                         ds_scale_ready
+  output logic                         ds_scale_ready,
+
+  // Requantization clipped a P or dS value of a row's enabled key slot
+  output logic                         p_clipped,
+  output logic                         ds_clipped
 );
 
   localparam int QUANT_STAGE = 8;
@@ -102,6 +106,9 @@ module abe_psds
     end
   end
 
+  logic [KEYS_PER_PASS-1:0]   lane_p_saturated;
+  logic [KEYS_PER_PASS-1:0]   lane_ds_saturated;
+
   // Key lanes
   for (genvar key = 0; key < KEYS_PER_PASS; key++) begin : g_lane
     abe_psds_lane u_lane (
@@ -123,10 +130,18 @@ module abe_psds
       .out_p               (out_p[8*key +: 8]),
       .out_ds              (out_ds[8*key +: 8]),
       .ds_scale            (ds_scale[6*key +: 6]),
-      .ds_scale_next       (ds_scale_next[6*key +: 6])
+      .ds_scale_next       (ds_scale_next[6*key +: 6]),
+      .p_saturated         (lane_p_saturated[key]),
+      .ds_saturated        (lane_ds_saturated[key])
     );
   end
 
+  // Clips of the rows' enabled key slots
+  // P8 is formed at cycle 6 and carried to the answer register, so its clip
+  // takes the valid and key mask bits of cycle 6, which belong to the same row.
+  assign p_clipped = valid[6] && |(key_mask[6] & lane_p_saturated);
+  assign ds_clipped = valid[QUANT_STAGE] && |(key_mask[QUANT_STAGE] & lane_ds_saturated);
+
   // Answer control and scale strobe
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/engine/abe_psds_lane.sv b/rtl/engine/abe_psds_lane.sv
index 19f9575..76d795c 100644
--- a/rtl/engine/abe_psds_lane.sv
+++ b/rtl/engine/abe_psds_lane.sv
@@ -39,7 +39,11 @@ module abe_psds_lane (
   output logic [7:0]        out_p,
   output logic [7:0]        out_ds,
   output logic signed [5:0] ds_scale,
-  output logic signed [5:0] ds_scale_next
+  output logic signed [5:0] ds_scale_next,
+
+  // Quantizers' saturating cases, P at cycle 6 and dS at cycle 8
+  output logic              p_saturated,
+  output logic              ds_saturated
 );
 
   logic              s_sign;
@@ -196,7 +200,8 @@ module abe_psds_lane (
     .zero     (probability_exponent == 8'd0),
     .exponent ($signed({2'd0, probability_exponent}) - 10'sd119),
     .fraction ({probability_fraction, 13'd0}),
-    .code     (p_code_value)
+    .code     (p_code_value),
+    .saturated (p_saturated)
   );
 
   always_ff @(posedge clk) begin
@@ -223,7 +228,8 @@ module abe_psds_lane (
     .zero     (ds[30:23] == 8'd0),
     .exponent (ds_exponent),
     .fraction (ds[22:0]),
-    .code     (ds_code)
+    .code     (ds_code),
+    .saturated (ds_saturated)
   );
 
   // Running amax and the next block's scale, floor(log2(amax)) - 7 within the scale range
diff --git a/rtl/engine/abe_regfile.sv b/rtl/engine/abe_regfile.sv
index e1fe26d..e77e376 100644
--- a/rtl/engine/abe_regfile.sv
+++ b/rtl/engine/abe_regfile.sv
@@ -41,7 +41,9 @@ module abe_regfile
   input  logic        core_busy,
   input  logic        core_done,
   input  logic        core_in_reset,
-  input  logic [6:0]  core_passes_done
+  input  logic [6:0]  core_passes_done,
+  input  logic        core_p_saturated,
+  input  logic        core_ds_saturated
 );
 
   // Register map, as word addresses
@@ -270,9 +272,18 @@ module abe_regfile
     endcase
   end
 
+  // Revision 1 bits
+  // They join the read data through an OR of their own, so that the ECO can
+  // add them beside the logic of revision 0, and the signal is kept for that.
+  // ID[7:4] reads the revision, 1, and STATUS[4:3] the saturation flags.
+  (* keep *) logic [4:3] revision_bits;
+
+  assign revision_bits[3] = read_addr == ADDR_STATUS && core_ds_saturated;
+  assign revision_bits[4] = (read_addr == ADDR_STATUS && core_p_saturated) || read_addr == ADDR_ID;
+
   always_ff @(posedge axi_clk) begin
     if (ar_held)
-      s_axi_rdata <= read_value;
+      s_axi_rdata <= read_value | {27'd0, revision_bits, 3'd0};
   end
 
   // Reads have no error case.
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 76b8968..4f12766 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,7 +17,7 @@ file differs, is missing or is extra. The model's unit tests
 (``python3 -m pytest model``) include this check. The generator needs Python 3
 and numpy only.
 
-Each folder holds the same ten jobs for one setting of ``KEYS_PER_PASS``
+Each folder holds the same fifteen jobs for one setting of ``KEYS_PER_PASS``
 (KP), and a testbench reads the folder that matches the package. The load data
 of a job is the same in every folder, except for ``short``, whose key count is
 KP. The expected store stream differs from folder to folder.
@@ -27,68 +27,140 @@ Files
 
 Every file loads with ``$readmemh``, one word a line, with no comment line.
 
-=================== ====================== ==========================================
-File                Lines                  Content
-=================== ====================== ==========================================
-``<case>.cfg.hex``  8                      register words NUM_KEYS, NUM_BLOCKS,
-                                           SCALE_KV, DS_SCALE_INIT, SM_SCALE,
-                                           SM_SCALE_LOG2, then two zero words
-``<case>.keys.hex`` NUM_KEYS x 4           key block beats of 512 bits, bit 511 first
-``<case>.rows.hex`` NUM_BLOCKS x 128 x 5   the rows of one pass, five beats a row
-``<case>.out.hex``  store beats of the job 64-bit store beats, dV in bits 31:0
-``<case>.len.hex``  1                      number of store beats
-=================== ====================== ==========================================
+==================== ====================== ==========================================
+File                 Lines                  Content
+==================== ====================== ==========================================
+``<case>.cfg.hex``   8                      register words NUM_KEYS, NUM_BLOCKS,
+                                            SCALE_KV, DS_SCALE_INIT, SM_SCALE,
+                                            SM_SCALE_LOG2, then two zero words
+``<case>.keys.hex``  NUM_KEYS x 4           key block beats of 512 bits, bit 511 first
+``<case>.rows.hex``  NUM_BLOCKS x 128 x 5   the rows of one pass, five beats a row
+``<case>.out.hex``   store beats of the job 64-bit store beats, dV in bits 31:0
+``<case>.len.hex``   1                      number of store beats
+``<case>.flags.hex`` 6                      DS_SAT, pass and row of the first dS
+                                            clip, P_SAT, pass and row of the first
+                                            P clip
+==================== ====================== ==========================================
 
 The load stream of a job is the key block followed by the rows once for every
 pass, and a job has ceil(NUM_KEYS / KP) passes. Each pass ends with
 ``st_last`` on its last beat, which is beat 128 x KP of the pass.
 
+Saturation flags
+----------------
+
+The flags file gives DS_SAT and P_SAT as a STATUS read shows them after the
+job in revision 1, and the first clip of each. A value clips when the
+quantizer saturates it, by the rule of the interface document (section
+Saturation flags), which also counts masked rows and skips masked key slots.
+The first clip is the first row in load order in which any key of the pass
+clipped, given as its pass and its row within the pass (0 to 128 x
+NUM_BLOCKS - 1). The testbench takes the flag's read window from it. Pass and
+row are 0 when the flag is clear. For example, ``kp2/p_clip.flags.hex`` holds
+0, 0, 0, 1, 1 and 61, so P first clips in row 61 of pass 1 and dS never clips.
+
+The last five cases are built to clip in a given way, and the generator checks
+each of them in the model at every KP before it writes their files. It stops with
+an error when ``ds_first`` clips dS after a first block or never, when
+``ds_growing`` clips dS in a first block or never, when ``p_clip`` never clips
+P or clips dS, when the largest scaled \|dS\| of ``ds_boundary`` is not
+exactly 448, when ``ds_below`` clips dS or its largest scaled \|dS\| is below
+432, or when one of the four dS cases clips P.
+
 Cases
 -----
 
-Row numbers count from 0 within a pass.
-
-============= ==== ====== =====================================================
-Case          Keys Blocks What it covers
-============= ==== ====== =====================================================
-``workload``  8    2      Q, K, V and dO drawn from normal distributions and
-                          quantized with power-of-two scales per block. LSE and
-                          D come from a float64 forward pass, so P is a real
-                          softmax, and a = 1/sqrt(128).
-``scales``    6    3      The Q and dO scales differ in every block, and so
-                          does the dS scale. Block 1 has so small a dS that
-                          block 2's scale stops at its lower clamp (-32), and
-                          some of block 2's dS saturate.
-``zero_sat``  4    3      Block 1 has dO = 0, so its dS is zero and block 2
-                          keeps the scale that block 0 gave, which differs
-                          from the initial dS scale. Rows 40 to 43 saturate P
-                          (lowered LSE), rows 316 to 319 saturate dS (far-off
-                          D), row 326 reaches the clamp at x = 8, and row 327
-                          gives P = 0. Row 336 has the codes 0x80, 0x7F and
-                          0xFF in Q, and key 0 has 0x80 in K.
-``short``     KP   1      The shortest job, one pass.
-``odd_keys``  3    1      With KP = 2 the last pass has a masked key slot,
-                          whose results are zero.
-``same_sign`` 4    2      All of Q, K, V and dO are positive.
-``restart``   2    1      A second small job, for runs after a reset.
-``corners``   2    3      Arithmetic corners. All of block 1's dO, the Q of
-                          rows 256 to 319, and every fourth dimension of K and
-                          of V are subnormal. In rows 8 to 55 dimension 0
-                          leads both sums, so tile 0's own sum is ahead in the
-                          chain add. D equals dP of key (row mod 2) exactly,
-                          so that dS of that key is +0, and LSE puts x of that
-                          key just above -58/64, where P8 rounds up. Two
-                          dimensions per tile have dO = 0 except in rows 100,
-                          228, 356 and 357, whose Q is zero and whose LSE sets
-                          P8 to 1 or 2^-9. Their promoted groups are 2^e,
-                          -2^(e-24) and then -2^e or 2^(e-25), so the last
-                          promotion cancels down to -2^(e-24) in one and
-                          rounds up into the next binade in the other.
-``overflow``  2    1      SM_SCALE and SM_SCALE_LOG2 hold the largest FP32
-                          value, so the products that use them saturate.
-``passes``    49   1      17 passes or more at every KP (25 at KP = 2), for
-                          PASSES_DONE past 16.
-============= ==== ====== =====================================================
-
-Masked key slots also appear in ``workload`` and ``zero_sat`` with KP = 3. With
-KP = 1 no pass has a masked slot.
+Row numbers count from 0 within a pass. The Clips column names the flags that
+the job sets, which are the same at every KP.
+
+=============== ==== ====== ===== ===============================================
+Case            Keys Blocks Clips What it covers
+=============== ==== ====== ===== ===============================================
+``workload``    8    2      none  Q, K, V and dO drawn from normal
+                                  distributions and quantized with
+                                  power-of-two scales per block. LSE and D come
+                                  from a float64 forward pass, so P is a real
+                                  softmax, and a = 1/sqrt(128).
+``scales``      6    3      dS    The Q and dO scales differ in every block,
+                                  and so does the dS scale. Block 1 has so
+                                  small a dS that block 2's scale stops at its
+                                  lower clamp (-32), and some of block 2's dS
+                                  saturate, first in row 257.
+``zero_sat``    4    3      dS, P Block 1 has dO = 0, so its dS is zero and
+                                  block 2 keeps the scale that block 0 gave,
+                                  which differs from the initial dS scale. Rows
+                                  40 to 43 saturate P (lowered LSE), rows 316
+                                  to 319 saturate dS (far-off D), row 326
+                                  reaches the clamp at x = 8, and row 327 gives
+                                  P = 0. Row 336 has the codes 0x80, 0x7F and
+                                  0xFF in Q, and key 0 has 0x80 in K.
+``short``       KP   1      none  The shortest job, one pass.
+``odd_keys``    3    1      none  With KP = 2 the last pass has a masked key
+                                  slot, whose results are zero.
+``same_sign``   4    2      none  All of Q, K, V and dO are positive.
+``restart``     2    1      none  A second small job, for runs after a reset.
+``corners``     2    3      dS    Arithmetic corners. All of block 1's dO, the
+                                  Q of rows 256 to 319, and every fourth
+                                  dimension of K and of V are subnormal. In
+                                  rows 8 to 55 dimension 0 leads both sums, so
+                                  tile 0's own sum is ahead in the chain add. D
+                                  equals dP of key (row mod 2) exactly, so that
+                                  dS of that key is +0, and LSE puts x of that
+                                  key just above -58/64, where P8 rounds up.
+                                  Two dimensions per tile have dO = 0 except in
+                                  rows 100, 228, 356 and 357, whose Q is zero
+                                  and whose LSE sets P8 to 1 or 2^-9. Their
+                                  promoted groups are 2^e, -2^(e-24) and then
+                                  -2^e or 2^(e-25), so the last promotion
+                                  cancels down to -2^(e-24) in one and rounds
+                                  up into the next binade in the other. The
+                                  small dS of block 1 sets a low scale for
+                                  block 2, whose dS nearly all clip from row
+                                  256 on.
+``overflow``    2    1      dS, P SM_SCALE and SM_SCALE_LOG2 hold the largest
+                                  FP32 value, so the products that use them
+                                  saturate. P clips wherever it is not zero,
+                                  and so does dS (130 of the 256 values, first
+                                  in row 1).
+``passes``      49   1      none  17 passes or more at every KP (25 at KP = 2),
+                                  for PASSES_DONE past 16.
+``ds_first``    2    2      dS    DS_SCALE_INIT is 2 below the scale that block
+                                  0's float64 amax asks for, so dS clips in the
+                                  first block of every pass (541.5 at most
+                                  after scaling, first in row 124). Block 1
+                                  takes its scale from block 0's amax and does
+                                  not clip.
+``ds_growing``  2    2      dS    dO, and with it dS, is three times larger in
+                                  block 1. Block 0 does not clip. In block 1
+                                  the largest \|dS\| of each key is 3.1 times
+                                  block 0's amax, which is 733 and 729 at the
+                                  scale that amax gave (first in row 249).
+``p_clip``      3    2      P     LSE of rows 60 and 61 is lowered so that P of
+                                  key 2 is 1.7470703125 in row 60 (447.25 after
+                                  scaling, which rounds to 448 but does not
+                                  clip) and 1.765625 in row 61 (452, which
+                                  clips). DS_SCALE_INIT is 2 above the scale
+                                  that block 0's float64 amax asks for, to
+                                  leave room for the larger dS of those rows.
+                                  Key 2 is in pass 2, 1 and 0 at KP = 1, 2 and
+                                  3.
+``ds_boundary`` 3    1      dS    D of row 52 makes dS of key 2 exactly 448 x
+                                  2^DS_SCALE_INIT, and D of row 94 makes dS of
+                                  key 1 exactly -448 x 2^DS_SCALE_INIT. Both
+                                  clip, and every other scaled \|dS\| is 202 or
+                                  less (DS_SCALE_INIT is 1 above the scale that
+                                  block 0's float64 amax asks for). At KP = 1
+                                  the first clip is in row 94 of pass 1.
+``ds_below``    3    1      none  The Q, K, V and dO of ``ds_boundary``, with D
+                                  of row 65 (key 2) and row 91 (key 1) set so
+                                  that their dS is 448 - 2^-15 and its negative
+                                  after scaling, one FP32 step inside 448. Both
+                                  quantize to 448 (0x7E and 0xFE) and do not
+                                  clip.
+=============== ==== ====== ===== ===============================================
+
+A pass has masked key slots whenever NUM_KEYS is not a multiple of KP. With
+KP = 2 these are ``odd_keys``, ``passes``, ``p_clip``, ``ds_boundary`` and
+``ds_below``, and with KP = 3 every case except ``scales``, ``short``,
+``odd_keys``, ``p_clip``, ``ds_boundary`` and ``ds_below``. With KP = 1 no pass
+has a masked slot.
