#!/usr/bin/env python3
"""Copies of the RTL with one surviving mutant, and miter proofs against the RTL."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

# Each change: the file, the text it replaces and the text that stands for the
# mutation, matched exactly once. The last two are the self-test's changes,
# which a port shows within a few cycles.
CHANGES = {
    # drain_hit inverted as the enable of drain_waiting_index
    "90": ("rtl/tile/abe_tile.sv",
           "    if (drain_hit) begin\n      drain_waiting_index <= dn_tag[0 +: DRAIN_TAG_WIDTH];\n",
           "    if (!drain_hit) begin\n      drain_waiting_index <= dn_tag[0 +: DRAIN_TAG_WIDTH];\n"),
    # core_rst stuck at 0 as the reset of hold_valid
    "93": ("rtl/engine/abe_query_fifo.sv",
           "    if (rst)\n      hold_valid <= 1'b0;\n",
           "    if (1'b0)\n      hold_valid <= 1'b0;\n"),
    # answer_valid stuck at 1 as the enable of answer_ds_held alone
    "99": ("rtl/tile/abe_tile_lanes.sv",
           "    if (answer_valid) begin\n      answer_slot_held <= answer_slot;\n"
           "      answer_p_held <= answer_p;\n      answer_ds_held <= answer_ds;\n    end\n",
           "    if (answer_valid) begin\n      answer_slot_held <= answer_slot;\n"
           "      answer_p_held <= answer_p;\n    end\n    answer_ds_held <= answer_ds;\n"),
    # tile 13 given the drain delay of tiles 4, 9 and 14
    "late_drain": ("rtl/tile/abe_tile.sv",
                   "(tile_id == 4'd14);\n",
                   "(tile_id == 4'd14) || (tile_id == 4'd13);\n"),
    # a slice entry released one cycle before the P x dO products read it
    "early_release": ("rtl/tile/abe_tile_lanes.sv",
                      "assign release_valid = answer_p_run;\n",
                      "assign release_valid = answer_wait[1];\n"),
    # Tile mutants, in every tile as the tile's own configuration places them
    # slot bit 0 inverted into the up register outside the reset
    "tile_10": ("rtl/tile/abe_tile.sv",
                "      up_out_slot <= up_slot;\n",
                "      up_out_slot <= up_slot ^ SLOT_WIDTH'(1);\n"),
    # bit 10 of the held dS codes read inverted, so that it toggles while held
    "tile_27": ("rtl/tile/abe_tile_lanes.sv",
                "  always_ff @(posedge clk) begin\n    if (answer_valid) begin\n"
                "      answer_slot_held <= answer_slot;\n      answer_p_held <= answer_p;\n"
                "      answer_ds_held <= answer_ds;\n    end\n",
                "  logic [ANSWER_WIDTH-1:0] answer_ds_stored;\n\n"
                "  assign answer_ds_held = answer_ds_stored ^ ANSWER_WIDTH'(1 << 10);\n\n"
                "  always_ff @(posedge clk) begin\n    if (answer_valid) begin\n"
                "      answer_slot_held <= answer_slot;\n      answer_p_held <= answer_p;\n"
                "      answer_ds_stored <= answer_ds;\n    end else begin\n"
                "      answer_ds_stored <= answer_ds_held;\n    end\n"),
    # entry 0 chosen for the group-last bit whatever the read slot, unless a
    # later entry matches
    "tile_91": ("rtl/tile/abe_tile_slices.sv",
                "        {read_group_last, read_acc_bank, read_slice} = entry[index];\n      end\n",
                "        {read_group_last, read_acc_bank, read_slice} = entry[index];\n      end\n"
                "      if (index == 0) begin\n        read_group_last = entry[index][ENTRY_WIDTH-1];\n      end\n"),
    # FP32 register 3 of a pair written by every promotion result of the pair
    "tile_95": ("rtl/tile/abe_tile_accumulator.sv",
                "      .enable      (result_valid && ({result_lane, result_kind} == 2'(index))),\n",
                "      .enable      (result_valid && (({result_lane, result_kind} == 2'(index)) || (index == 3))),\n"),
    # the bank write strobe kept through the reset
    "tile_100": ("rtl/tile/abe_tile_accumulator.sv",
                 "    if (rst) begin\n      write_valid <= 1'b0;\n",
                 "    if (1'b0) begin\n      write_valid <= 1'b0;\n"),
    # an empty bank's value zeroed before the promotion reads it
    "empty_banks": ("tests/mutants/promote_empty_banks.sv",
                    " = {window_quantum[pair], window_sign[pair], window_magnitude[pair]};\n",
                    " = window_zero[pair] ? '0 : {window_quantum[pair], window_sign[pair], window_magnitude[pair]};\n"),
    # the same with a full bank zeroed too, which the promotion must see
    "all_banks": ("tests/mutants/promote_empty_banks.sv",
                  " = {window_quantum[pair], window_sign[pair], window_magnitude[pair]};\n",
                  " = '0;\n"),
    # tile 15's own row words with slot bit 0 inverted
    "tile_10_own_slot": ("rtl/tile/abe_tile.sv",
                         "      up_slot = product_slot;\n",
                         "      up_slot = product_slot ^ SLOT_WIDTH'(1);\n"),
}

# Proof setups: the change, the files, the wrapper that places the logic as
# the engine does, its parameters and the modules cut out. Mutant 90 sits in
# tile 13, so the whole tile is proved at that position. Mutant 99 sits in
# tile 11's lanes, whose answer path from the top is modelled in front of
# them; their other inputs stay free, so the proof covers every tile. The
# self-tests must find a difference: two changes that a port shows, and
# mutant 99 in lanes whose answer inputs are free.
TILE_FILES = ["rtl/abe_pkg.sv", "tb/ICGx1_ASAP7_75t_R.sv", "rtl/lib/abe_clock_gate.sv",
              "rtl/tile/abe_tile.sv", "rtl/tile/abe_tile_accumulator.sv", "rtl/tile/abe_tile_bank_update.sv",
              "rtl/tile/abe_tile_chain_add.sv", "rtl/tile/abe_tile_fp32_add.sv", "rtl/tile/abe_tile_kv.sv",
              "rtl/tile/abe_tile_lanes.sv", "rtl/tile/abe_tile_multiplier.sv", "rtl/tile/abe_tile_own_queue.sv",
              "rtl/tile/abe_tile_promote.sv", "rtl/tile/abe_tile_slices.sv", "rtl/tile/abe_tile_window_sum.sv",
              "tests/mutants/tile_fixed_id.sv"]
LANES_FILES = ["rtl/abe_pkg.sv", "rtl/tile/abe_tile_lanes.sv", "rtl/tile/abe_tile_multiplier.sv"]
MULTIPLIER = ["abe_tile_multiplier"]
FP32_ADDER = ["abe_tile_fp32_add"]
FIFO_FILES = ["tb/ICGx1_ASAP7_75t_R.sv", "rtl/lib/abe_clock_gate.sv", "rtl/lib/abe_reset_sync.sv",
              "rtl/lib/abe_sram_256x256.sv", "tb/macros/fakeram7_256x256.sv", "rtl/engine/abe_core_reset.sv",
              "rtl/engine/abe_query_fifo.sv", "tests/mutants/query_fifo_rules.sv"]
SRAM_MODELS = 4
TILE_RTL = TILE_FILES[:-1]
ANSWER_FRAME_FILES = LANES_FILES + ["tests/mutants/lanes_answer_hold.sv", "tests/mutants/lanes_answer_frame.sv"]
SLOTS_FILES = ["rtl/abe_pkg.sv", "tb/ICGx1_ASAP7_75t_R.sv", "rtl/lib/abe_clock_gate.sv",
               "rtl/tile/abe_tile_lanes.sv", "rtl/tile/abe_tile_multiplier.sv", "rtl/tile/abe_tile_slices.sv",
               "tests/mutants/lanes_slices_slots.sv"]
PAIR_FILES = ["rtl/abe_pkg.sv", "tb/ICGx1_ASAP7_75t_R.sv", "rtl/lib/abe_clock_gate.sv",
              "rtl/tile/abe_tile_accumulator.sv", "rtl/tile/abe_tile_bank_update.sv", "rtl/tile/abe_tile_fp32_add.sv",
              "rtl/tile/abe_tile_promote.sv", "tests/mutants/pair_promote.sv"]
ACCUMULATOR_FILES = PAIR_FILES[:5] + ["tests/mutants/accumulator_reset.sv"]
PROMOTE_FILES = PAIR_FILES[:3] + ["rtl/tile/abe_tile_fp32_add.sv", "rtl/tile/abe_tile_promote.sv",
                                  "tests/mutants/promote_empty_banks.sv"]
CHAIN_FILES = TILE_RTL + ["rtl/engine/abe_window_unpack.sv", "rtl/engine/abe_fp32_normalize.sv",
                          "rtl/engine/abe_fp32_mul.sv", "rtl/engine/abe_fp32_add.sv", "rtl/engine/abe_fp32_pack.sv",
                          "rtl/engine/abe_exp2_approx.sv", "rtl/engine/abe_e4m3_quant.sv",
                          "rtl/engine/abe_psds_lane.sv", "rtl/engine/abe_psds.sv", "rtl/engine/abe_row_return.sv",
                          "tests/mutants/up_chain_return.sv"]
# The chain proof keeps each tile's own logic, which holds the down and up
# registers, and the top's return side. Everything behind the tile's
# submodules and the P/dS lanes is cut.
CHAIN_CUT = ["abe_tile_lanes", "abe_tile_slices", "abe_tile_kv", "abe_tile_own_queue", "abe_tile_window_sum",
             "abe_tile_chain_add", "abe_tile_accumulator", "abe_tile_promote", "abe_psds_lane"]
SETUPS = {
    "90": ("90", TILE_FILES, "tile_fixed_id", ["TILE_ID=13"], []),
    "99": ("99", LANES_FILES + ["tests/mutants/lanes_answer_hold.sv"], "lanes_answer_hold", [], MULTIPLIER),
    "late_drain": ("late_drain", TILE_FILES, "tile_fixed_id", ["TILE_ID=13"], []),
    "early_release": ("early_release", LANES_FILES + ["tests/mutants/lanes_answer_hold.sv"],
                      "lanes_answer_hold", [], MULTIPLIER),
    "99_free_answer": ("99", LANES_FILES, "abe_tile_lanes", [], MULTIPLIER),
    "93": ("93", FIFO_FILES, "query_fifo_rules", [], []),
    "93_free_reads": ("93", FIFO_FILES, "query_fifo_rules", ["READ_RULE=0"], []),
    "tile_10": ("tile_10", CHAIN_FILES, "up_chain_return", [], CHAIN_CUT),
    "tile_27": ("tile_27", ANSWER_FRAME_FILES, "lanes_answer_frame", [], MULTIPLIER),
    "tile_91": ("tile_91", SLOTS_FILES, "lanes_slices_slots", [], MULTIPLIER),
    "tile_95": ("tile_95", PAIR_FILES, "pair_promote", [], FP32_ADDER),
    "tile_100": ("tile_100", ACCUMULATOR_FILES, "accumulator_reset", [], []),
    "tile_100_empty_banks": ("empty_banks", PROMOTE_FILES, "promote_empty_banks", [], FP32_ADDER),
    "tile_10_own_slot": ("tile_10_own_slot", CHAIN_FILES, "up_chain_return", [], CHAIN_CUT),
    "tile_27_close_answers": ("tile_27", ANSWER_FRAME_FILES, "lanes_answer_frame", ["ANSWER_GAP=1"], MULTIPLIER),
    "tile_91_wide_slots": ("tile_91", SLOTS_FILES, "lanes_slices_slots", ["SLOT_RULE=0"], MULTIPLIER),
    "tile_95_free_drain": ("tile_95", PAIR_FILES, "pair_promote", ["PROMOTE_RULE=0"], FP32_ADDER),
    "tile_100_short_reset": ("tile_100", ACCUMULATOR_FILES, "accumulator_reset", ["RESET_RULE=0"], []),
    "tile_100_all_banks": ("all_banks", PROMOTE_FILES, "promote_empty_banks", [], FP32_ADDER),
}

# Setups with SRAM models, whose contents are registers of the proof. Their
# miter has one output per read data bit, and each bit's cone is proved on its
# own, because a bit's cone holds one column of two SRAMs and not all 1024.
BIT_MITERS = {"93": ("tests/mutants/query_fifo_bits.sv", "query_fifo_bits", 512),
              "93_free_reads": ("tests/mutants/query_fifo_bits.sv", "query_fifo_bits", 512)}

# Induction on the query FIFO: the RTL and a copy of the changed file, its
# module renamed, side by side in one wrapper whose output rises when the
# invariant fails. The SRAM model keeps the one column that a read data bit
# reads, so each bit is built on its own. The self-test drops the read rule.
INVARIANT_FILES = ["tb/ICGx1_ASAP7_75t_R.sv", "rtl/lib/abe_clock_gate.sv", "rtl/lib/abe_reset_sync.sv",
                   "rtl/lib/abe_sram_256x256.sv", "tests/mutants/fakeram7_column.sv",
                   "rtl/engine/abe_core_reset.sv", "rtl/engine/abe_query_fifo.sv"]
INVARIANT_TOP = ("tests/mutants/query_fifo_invariant.sv", "query_fifo_invariant")
INVARIANT_RENAME = ("module abe_query_fifo (", "module abe_query_fifo_changed (")
INDUCTIONS = {"93": ("93", []), "93_free_reads": ("93", ["READ_RULE=0"])}
INDUCTION_FRAMES = 2
# Both SRAM columns of both FIFOs, one register a word
INVARIANT_LEAST_REGISTERS = 1024


def write_copy(change, out):
    path, original, changed = CHANGES[change]
    text = pathlib.Path(path).read_text()
    if text.count(original) != 1:
        sys.exit(f"FAIL mutant {change}: its text is found {text.count(original)} times in {path}, once expected")
    out.mkdir(parents=True, exist_ok=True)
    copy = out / pathlib.Path(path).name
    copy.write_text(f"// Copy of {path} with change {change}, written by tests/mutants/mutants.py\n"
                    + text.replace(original, changed))
    return path, copy


def copy_command(arguments):
    out = pathlib.Path(arguments.out)
    path, copy = write_copy(arguments.change, out)
    files = pathlib.Path(arguments.files).read_text().split()
    if path not in files:
        sys.exit(f"FAIL mutant {arguments.change}: {path} is not in {arguments.files}")
    (out / "files.f").write_text("\n".join(str(copy) if name == path else name for name in files) + "\n")


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def prove_command(arguments):
    name = f"mutant proof {arguments.change}"
    out = pathlib.Path(arguments.out).resolve()
    change, files, top, parameters, cut = SETUPS[arguments.change]
    path, copy = write_copy(change, out)
    golden = [str(pathlib.Path(name).resolve()) for name in files]
    changed = [str(copy) if name == str(pathlib.Path(path).resolve()) else name for name in golden]
    reads = []
    for design, files in (("golden", golden), ("changed", changed)):
        options = " ".join(f"-G {parameter}" for parameter in parameters)
        hierarchy = " --best-effort-hierarchy" if cut else ""
        reads += [f"read_slang --ignore-assertions{hierarchy} --top {top} {options} {' '.join(files)}",
                  f"hierarchy -top {top}",
                  "proc"]
        # The P/dS unit's pipeline arrays are read as memories, which the
        # AIGER writer does not take.
        if arguments.change not in BIT_MITERS:
            reads += ["memory_map"]
        # The SRAM model spoils its array on an unknown enable or address,
        # a test that is false in two-state logic. Its cells are removed so
        # that the spoiling write ports fall away.
        if arguments.change in BIT_MITERS:
            reads += [f"select -assert-count {SRAM_MODELS} t:$eqx",
                      "delete t:$eqx",
                      "setundef -undriven -zero",
                      "opt",
                      "opt_mem"]
        # A cut module leaves both designs: its inputs become outputs that
        # the miter compares, and its outputs become inputs that both designs
        # share. Equal inputs give a function equal outputs, so a proof with
        # the cut also holds with the module in place.
        for module in cut:
            reads += [f"setattr -mod -set keep_hierarchy 1 {module}*"]
        reads += ["flatten"]
        for module in cut:
            reads += [f"expose -evert {top}/t:{module}*"]
        if cut:
            reads += [f"hierarchy -top {top}"]
        reads += ["opt_clean",
                  f"rename {top} {design}",
                  f"design -stash {design}"]

    # Both designs start from zeros and see the same inputs in every step.
    # Clocks and the clock gates' latches become logic of one global step.
    aiger = out / "miter.aig"
    script = reads + ["design -copy-from golden -as golden golden",
                      "design -copy-from changed -as changed changed"]
    if arguments.change in BIT_MITERS:
        bits_file, bits_top, bits = BIT_MITERS[arguments.change]
        script += [f"read_verilog -sv {pathlib.Path(bits_file).resolve()}",
                   f"hierarchy -top {bits_top}",
                   "flatten",
                   "memory_map",
                   "opt_clean",
                   "clk2fflogic",
                   "setundef -undriven -zero",
                   "setundef -init -zero",
                   "opt -fast",
                   "techmap",
                   "opt -fast",
                   "aigmap",
                   "opt_clean",
                   f"write_aiger -zinit {aiger}"]
    else:
        script += ["miter -equiv -flatten golden changed miter",
                   "hierarchy -top miter",
                   "clk2fflogic",
                   "setundef -undriven -zero",
                   "setundef -init -zero",
                   "opt -fast",
                   "techmap",
                   "opt -fast",
                   "abc -g AND",
                   "opt_clean",
                   f"write_aiger -zinit {aiger}"]
    (out / "miter.ys").write_text("\n".join(script) + "\n")
    status = run([arguments.yosys, "-q", "-l", str(out / "yosys.log"), str(out / "miter.ys")], out / "yosys.out")
    if status != 0 or not aiger.exists():
        sys.exit(f"FAIL {name}: the miter was not written (exit {status}, log {out / 'yosys.log'})")
    if arguments.change in BIT_MITERS:
        prove_bits(arguments, name, out, aiger, BIT_MITERS[arguments.change][2])
        return

    # The proof runs dprove, or with --pdr the register merge and property
    # directed reachability alone, for a difference hidden behind a flag that
    # dprove's own time for it does not reach. The self-test merges the
    # registers that match first, so that the bounded search does not have to
    # tell apart the two copies of the multipliers. The merge runs on ABC's
    # newer network (&scorr), which takes the chain of 16 tiles in seconds
    # where scorr had not finished after 25 minutes.
    if arguments.expect_difference:
        commands = (f"read_aiger {aiger}; print_stats; &get; &scorr; &put; print_stats; "
                    f"bmc3 -F {arguments.frames} -v")
    elif arguments.pdr:
        commands = f"read_aiger {aiger}; print_stats; scorr; print_stats; pdr -v -T {arguments.pdr}"
    else:
        commands = f"read_aiger {aiger}; print_stats; dprove -v"
    log = out / "prover.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run([arguments.abc, "-c", commands], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=out).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL {name}: no answer within {arguments.timeout} s (log {log})")
    text = log.read_text()
    proved = "Networks are equivalent" in text or (arguments.pdr and "Property proved" in text)
    frame = re.search(r"Output \d+ of miter .* was asserted in frame \d+", text)
    differs = frame.group(0) if frame else ("not equivalent" if "Networks are NOT EQUIVALENT" in text else "")
    if status != 0:
        sys.exit(f"FAIL {name}: the prover ended with exit {status} (log {log})")
    if arguments.expect_difference:
        if differs and not proved:
            print(f"PASS {name} selftest: the prover finds the change ({differs})")
            return
        sys.exit(f"FAIL {name} selftest: the prover found no difference (log {log})")
    if proved and not differs:
        print(f"PASS {name}: the copy equals the RTL at every port in every step (log {log})")
        return
    sys.exit(f"FAIL {name}: {differs or 'no answer'} (log {log})")


def prove_bit(arguments, out, aiger, bit):
    if arguments.expect_difference:
        check = f"bmc3 -F {arguments.frames} -v"
    else:
        check = "dprove -v"
    log = out / f"prover_bit{bit}.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run([arguments.abc, "-c", f"&r {aiger}; &cone -O {bit}; &put; print_stats; {check}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    cwd=out).returncode
    except subprocess.TimeoutExpired:
        return bit, "no answer", log
    text = log.read_text()
    frame = re.search(r"Output \d+ of miter .* was asserted in frame \d+", text)
    if status != 0:
        return bit, f"exit {status}", log
    if frame or "Networks are NOT EQUIVALENT" in text:
        return bit, frame.group(0) if frame else "not equivalent", log
    if "Networks are equivalent" in text:
        return bit, "equivalent", log
    return bit, "no answer", log


def prove_bits(arguments, name, out, aiger, width):
    bits = range(width) if arguments.bits is None else [int(bit) for bit in arguments.bits.split(",")]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda bit: prove_bit(arguments, out, aiger, bit), bits))
    for bit, result, log in results:
        print(f"  bit {bit}: {result} (log {log})")
    equal = [bit for bit, result, _ in results if result == "equivalent"]
    differ = [bit for bit, result, _ in results
              if result.startswith("Output") or result == "not equivalent"]
    if arguments.expect_difference:
        if differ:
            print(f"PASS {name} selftest: the prover finds the change in {len(differ)} of {len(results)} bits")
            return
        sys.exit(f"FAIL {name} selftest: the prover found no difference in {len(results)} bits")
    if len(equal) == len(results):
        print(f"PASS {name}: {len(results)} of {width} read data bits equal the RTL's in every step")
        return
    sys.exit(f"FAIL {name}: {len(equal)} of {len(results)} bits proved equal")


def induct_bit(arguments, out, copy, parameters, bit):
    folder = out / f"bit{bit}"
    folder.mkdir(exist_ok=True)
    aiger = folder / "invariant.aig"
    files = [str(pathlib.Path(name).resolve()) for name in INVARIANT_FILES] + [
        str(copy), str(pathlib.Path(INVARIANT_TOP[0]).resolve())]
    options = " ".join(f"-G {parameter}" for parameter in parameters + [f"BIT={bit}"])
    # Clocks and the clock gates' latches become logic of one global step,
    # as in the miter proofs.
    script = [f"read_slang --ignore-assertions --top {INVARIANT_TOP[1]} {options} "
              f"-D QUERY_FIFO_COLUMN={bit % 256} {' '.join(files)}",
              f"hierarchy -top {INVARIANT_TOP[1]}",
              "proc",
              "flatten",
              "opt",
              "memory_map",
              "opt_clean",
              "clk2fflogic",
              "setundef -undriven -zero",
              "setundef -init -zero",
              "opt -fast",
              "techmap",
              "opt -fast",
              "aigmap",
              "opt_clean",
              f"write_aiger -zinit {aiger}"]
    (folder / "invariant.ys").write_text("\n".join(script) + "\n")
    try:
        status = subprocess.run([arguments.yosys, "-q", "-l", str(folder / "yosys.log"), str(folder / "invariant.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return bit, "no model", folder
    if status != 0 or not aiger.exists():
        return bit, f"no model (exit {status})", folder

    # The base case checks the first frames from the zero state. The step
    # unrolls INDUCTION_FRAMES frames and checks the last, so with two it
    # proves that the invariant in one step implies it in the next.
    load = f"read_aiger {aiger}; &get; &scl; &put; print_stats"
    checks = {"base": f"{load}; bmc3 -F {2 * INDUCTION_FRAMES}", "step": f"{load}; ind -F {INDUCTION_FRAMES}"}
    texts = {}
    for check, commands in checks.items():
        log = folder / f"{check}.log"
        try:
            with open(log, "w") as handle:
                status = subprocess.run([arguments.abc, "-c", commands], stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout, cwd=folder).returncode
        except subprocess.TimeoutExpired:
            return bit, f"no answer in the {check} case", folder
        if status != 0:
            return bit, f"exit {status} in the {check} case", folder
        texts[check] = log.read_text()
    registers = re.search(r"lat\s*=\s*(\d+)", texts["step"])
    if not registers or int(registers.group(1)) < INVARIANT_LEAST_REGISTERS:
        return bit, "model without the SRAM columns", folder
    frame = re.search(r"Output \d+ of miter .* was asserted in frame \d+", texts["base"])
    if frame:
        return bit, frame.group(0), folder
    if f"No output asserted in {2 * INDUCTION_FRAMES} frames" not in texts["base"]:
        return bit, "no answer in the base case", folder
    if "Networks are equivalent" in texts["step"]:
        return bit, "proved", folder
    if "Networks are UNDECIDED" in texts["step"]:
        return bit, "not inductive", folder
    return bit, "no answer in the step", folder


def induct_command(arguments):
    name = f"mutant proof {arguments.change} by induction"
    out = pathlib.Path(arguments.out).resolve()
    change, parameters = INDUCTIONS[arguments.change]
    _, copy = write_copy(change, out)
    text = copy.read_text()
    if text.count(INVARIANT_RENAME[0]) != 1:
        sys.exit(f"FAIL {name}: the module line is found {text.count(INVARIANT_RENAME[0])} times in {copy}")
    copy.write_text(text.replace(*INVARIANT_RENAME))
    bits = range(512) if arguments.bits is None else [int(bit) for bit in arguments.bits.split(",")]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda bit: induct_bit(arguments, out, copy, parameters, bit), bits))
    for bit, result, folder in results:
        print(f"  bit {bit}: {result} ({folder})")
    proved = [bit for bit, result, _ in results if result == "proved"]
    if arguments.expect_failure:
        # Only a finished check counts: a step that is not inductive or a
        # difference in the base case.
        failed = [bit for bit, result, _ in results if result == "not inductive" or result.startswith("Output")]
        if len(failed) == len(results):
            print(f"PASS {name} selftest: the proof fails in {len(failed)} of {len(results)} bits")
            return
        sys.exit(f"FAIL {name} selftest: {len(failed)} of {len(results)} bits failed as expected")
    if len(proved) == len(results):
        print(f"PASS {name}: {len(proved)} of 512 read data bits equal the RTL's in every step")
        return
    sys.exit(f"FAIL {name}: {len(proved)} of {len(results)} bits proved")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("copy", help="write a changed copy and its file list")
    copy.add_argument("change", choices=sorted(CHANGES))
    copy.add_argument("--files", required=True, help="list of RTL files, one a line")
    copy.add_argument("--out", required=True)
    copy.set_defaults(function=copy_command)
    prove = commands.add_parser("prove", help="prove a changed tile equal to the RTL")
    prove.add_argument("change", choices=sorted(SETUPS))
    prove.add_argument("--out", required=True)
    prove.add_argument("--expect-difference", action="store_true")
    prove.add_argument("--frames", type=int, default=24)
    prove.add_argument("--pdr", type=int, help="prove with pdr alone, for at most this many seconds")
    prove.add_argument("--timeout", type=int, default=3600)
    prove.add_argument("--yosys", default="yosys")
    prove.add_argument("--abc", default="yosys-abc")
    prove.add_argument("--bits", help="read data bits to prove, comma separated (default all)")
    prove.add_argument("--jobs", type=int, default=3)
    prove.set_defaults(function=prove_command)
    induct = commands.add_parser("induct", help="prove the query FIFO's invariant for each read data bit")
    induct.add_argument("change", choices=sorted(INDUCTIONS))
    induct.add_argument("--out", required=True)
    induct.add_argument("--expect-failure", action="store_true")
    induct.add_argument("--timeout", type=int, default=600)
    induct.add_argument("--yosys", default="yosys")
    induct.add_argument("--abc", default="yosys-abc")
    induct.add_argument("--bits", help="read data bits to prove, comma separated (default all)")
    induct.add_argument("--jobs", type=int, default=3)
    induct.set_defaults(function=induct_command)
    arguments = parser.parse_args()
    arguments.function(arguments)


if __name__ == "__main__":
    main()
