# ECO'd engine against the whole synthesis of the patched copy
# Included by the Makefile after the ECO rules, whose folders it uses. Give
# ECO_EQUIV_SYNTH and ECO_EQUIV_ROUTED as absolute paths to compare an
# existing build without letting make rebuild it.
ECO_EQUIV_DIR = build/eco_equivalence
ECO_EQUIV_SYNTH ?= $(ECO_DIR)/synth
ECO_EQUIV_GOLDEN ?= $(ECO_EQUIV_SYNTH)/abe_engine.v
ECO_EQUIV_ROUTED ?= $(ECO_ENGINE_DIR)/final.v
ECO_EQUIV_WALL_S ?= 900

# Tile box
# The tile's ports come from a reference of the copy's RTL, written from the
# files that its synthesis read.
$(ECO_EQUIV_DIR)/rtl/ref.v: $(ECO_EQUIV_GOLDEN)
	mkdir -p $(@D)
	$(SYNTH) ref --top abe_engine --blackbox abe_tile --remove-port scan_out $(addprefix --lib ,$(STD_LIBS)) \
		$(addprefix --lib ,$(SRAM_LIBS)) -o $@ --findings $@.findings $$(cat $(ECO_EQUIV_SYNTH)/files.f)

$(ECO_EQUIV_DIR)/engine/boxes.v: $(ECO_EQUIV_DIR)/rtl/ref.v
	mkdir -p $(@D)
	cp $<.boxes $@

# Golden and candidate
# The synthesis drives scan_out from flops that sample scan_in, the routed
# engine from its stitched chains, so scan_out is kept inside both. The
# layout renamed every flop, and the checker pairs registers by name, so the
# candidate takes back the names of the golden and is refused when a flop
# finds no partner. A metal-only change can't rename a cell, so a flop whose
# register a later RTL renamed takes its new name from ECO_EQUIV_RENAMED
# (LAYOUT=REGISTER, without the suffixes).
$(ECO_EQUIV_DIR)/engine/golden.v: tests/equivalence/inner_ports.py $(ECO_EQUIV_GOLDEN)
	mkdir -p $(@D)
	$(PYTHON) tests/equivalence/inner_ports.py --inner scan_out $(ECO_EQUIV_GOLDEN) $@

$(ECO_EQUIV_DIR)/engine/abe_engine.v: tools/restore_flop_names.py $(ECO_EQUIV_GOLDEN) $(ECO_EQUIV_ROUTED)
	mkdir -p $(@D)
	$(PYTHON) tools/restore_flop_names.py --synthesized-flops '^DFFHQN' --placed-flops '^SDFH' \
		$(addprefix --renamed ,$(ECO_EQUIV_RENAMED)) --inner scan_out $(ECO_EQUIV_GOLDEN) $(ECO_EQUIV_ROUTED) $@

ECO_EQUIV_INPUTS = $(addprefix $(ECO_EQUIV_DIR)/engine/,boxes.v golden.v abe_engine.v)

# Both sides hold the same flops, so the claim is register by register: equal
# outputs, box pins and next states, from any state that the two share.
# $(call eco_equivalence_job,CANDIDATE FOLDER)
eco_equivalence_job = printf '%s\n' \
	"input_paths:" \
	"  - ['engine/golden.v', 'engine/boxes.v']" \
	"  - ['$(1)/abe_engine.v', 'engine/boxes.v']" \
	"verilog_design1_top: 'abe_engine'" \
	"verilog_design2_top: 'abe_engine'" \
	"liberty_files: $(call quoted_list,$(STD_LIBS) $(SRAM_LIBS))" \
	"mode: strict" \
	"registers: paired" \
	"golden_x: free" \
	"coarse_cells: false" \
	"clock: ['clk', 'axi_clk']" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(ECO_EQUIV_WALL_S)" \
	"report_json: $(1)/equivalence.json" \
	"log_file: $(1)/equivalence.log"

# Only the awaited exit passes. No answer (2), a refusal, a crash or the
# time-out, which comes five minutes after the checker's own budget, fails.
# $(call eco_equivalence_run,JOB,EXPECTED EXIT,CHECK NAME)
eco_equivalence_run = cd $(realpath $(ECO_EQUIV_DIR)) || exit 1; status=0; \
	/usr/bin/time -f "$(3): %e s wall, %M kB peak" timeout $$(( $(ECO_EQUIV_WALL_S) + 300 )) \
		$(EQUIV) --config $(1).equivalence.yaml || status=$$?; \
	if [ $$status -eq $(2) ]; then echo "PASS $(3): exit $$status"; \
	else echo "FAIL $(3): exit $$status where exit $(2) was due"; exit 1; fi

.PHONY: eco-equivalence eco-equivalence-selftest
eco-equivalence: $(ECO_EQUIV_INPUTS)
	$(call eco_equivalence_job,engine) > $(ECO_EQUIV_DIR)/engine.equivalence.yaml
	$(call eco_equivalence_run,engine,0,eco equivalence)

# The same job on two changed copies must end in a difference, exit 1: the
# gate at the P_SAT flag's data input (AOI21 to OAI21), and the gate at
# mid_low[23] of the second lane's dS multiplier (XNOR to XOR), one of the
# registers whose cones the two syntheses built differently.
ECO_EQUIV_CHANGES = flag:u_job_control.core_p_saturated \
	multiplier:u_psds.g_lane[1].u_lane.u_ds_multiplier.mid_low[23]

eco-equivalence-selftest: $(ECO_EQUIV_INPUTS) tests/equivalence/change_gate.py
	status=0; for change in $(ECO_EQUIV_CHANGES); do \
		folder=changed_$${change%%:*}; mkdir -p $(ECO_EQUIV_DIR)/$$folder; \
		$(PYTHON) tests/equivalence/change_gate.py --register "$${change#*:}" \
			$(ECO_EQUIV_DIR)/engine/abe_engine.v $(ECO_EQUIV_DIR)/$$folder/abe_engine.v || exit 1; \
		$(call eco_equivalence_job,$$folder) > $(ECO_EQUIV_DIR)/$$folder.equivalence.yaml; \
		($(call eco_equivalence_run,$$folder,1,eco equivalence selftest $$folder)) || status=1; \
	done; exit $$status
