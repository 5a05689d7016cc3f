# Equivalence of the RTL with a copy that carries one surviving mutant
# The copy is synthesized and proved against the reference of the RTL after a
# reset, placed as the engine places it: the whole tile as tile 13 for mutant
# 90, and for mutant 99 the lanes behind a copy of the top's answer path
# (tests/mutants/lanes_answer_hold.sv). Both proofs have ended with no
# answer, so the open prover of tests/mutants/mutants.mk stands in. Mutant 93
# is compared in the query FIFO alone.
MUTANT_EQUIV_DIR ?= $(SYNTH_DIR)/mutants
MUTANT_EQUIV_WALL_S ?= 900
MUTANT_LANES_RTL = rtl/abe_pkg.sv rtl/tile/abe_tile_lanes.sv rtl/tile/abe_tile_multiplier.sv \
	tests/mutants/lanes_answer_hold.sv
MUTANT_90_CONSTANTS = {'dn_in_id[0]': 1, 'dn_in_id[1]': 0, 'dn_in_id[2]': 1, 'dn_in_id[3]': 1, scan_en_in: 0}
MUTANT_93_RTL = rtl/lib/abe_clock_gate.sv rtl/lib/abe_sram_256x256.sv rtl/engine/abe_query_fifo.sv
MUTANT_93_LIBS = $(ASAP7_LIB_DIR)/fakeram7_256x256.lib

$(MUTANT_EQUIV_DIR)/m90/files.f: $(TILE_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(TILE_RTL) > $(@D)/rtl.f
	$(PYTHON) tests/mutants/mutants.py copy 90 --files $(@D)/rtl.f --out $(@D)

$(MUTANT_EQUIV_DIR)/m90/abe_tile.v: tools/synth.tcl $(MUTANT_EQUIV_DIR)/m90/files.f
	$(call synthesize,$(@D),abe_tile,constraints/abe_tile.func.sdc)

$(MUTANT_EQUIV_DIR)/m90/ref.v: $(TILE_RTL)
	mkdir -p $(@D)
	$(SYNTH) ref --top abe_tile $(addprefix --lib ,$(STD_LIBS)) -o $@ --findings $@.findings $(TILE_RTL)

$(MUTANT_EQUIV_DIR)/m99/files.f: $(MUTANT_LANES_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(MUTANT_LANES_RTL) > $(@D)/rtl.f
	$(PYTHON) tests/mutants/mutants.py copy 99 --files $(@D)/rtl.f --out $(@D)
	echo 'create_clock -name clk -period 1176.5 [get_ports clk]' > $(@D)/clock.sdc

$(MUTANT_EQUIV_DIR)/m99/lanes_answer_hold.v: tools/synth.tcl $(MUTANT_EQUIV_DIR)/m99/files.f
	$(call synthesize,$(@D),lanes_answer_hold,$(@D)/clock.sdc)

$(MUTANT_EQUIV_DIR)/m99/ref.v: $(MUTANT_LANES_RTL)
	mkdir -p $(@D)
	$(SYNTH) ref --top lanes_answer_hold $(addprefix --lib ,$(STD_LIBS)) -o $@ --findings $@.findings $(MUTANT_LANES_RTL)

# The query FIFO alone for mutant 93, with its SRAMs as black boxes
$(MUTANT_EQUIV_DIR)/m93/files.f: $(MUTANT_93_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(MUTANT_93_RTL) > $(@D)/rtl.f
	$(PYTHON) tests/mutants/mutants.py copy 93 --files $(@D)/rtl.f --out $(@D)
	echo 'create_clock -name clk -period 1176.5 [get_ports clk]' > $(@D)/clock.sdc

$(MUTANT_EQUIV_DIR)/m93/abe_query_fifo.v: tools/synth.tcl $(MUTANT_EQUIV_DIR)/m93/files.f
	$(call synthesize,$(@D),abe_query_fifo,$(@D)/clock.sdc,macros fakeram7_256x256)

$(MUTANT_EQUIV_DIR)/m93/ref.v: $(MUTANT_93_RTL)
	mkdir -p $(@D)
	$(SYNTH) ref --top abe_query_fifo $(addprefix --lib ,$(STD_LIBS) $(MUTANT_93_LIBS)) -o $@ \
		--findings $@.findings $(MUTANT_93_RTL)

# $(call mutant_job,FOLDER,TOP,RESET,RESET CYCLES,CONSTANTS,MACRO LIBRARIES)
mutant_job = printf '%s\n' \
	"input_paths:" \
	"  - ['$(1)/ref.v', '$(1)/ref.v.boxes']" \
	"  - ['$(1)/$(2).v', '$(1)/ref.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: $(call quoted_list,$(STD_LIBS) $(6))" \
	"mode: reset" \
	"reset: {$(3): 1}" \
	"reset_cycles: $(4)" \
	$(if $(5),"constants: $(5)") \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"hints: ['$(1)/stages']" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(MUTANT_EQUIV_WALL_S)" \
	"report_json: $(1)/equivalence.json" \
	"log_file: $(1)/equivalence.log"

MUTANT_EQUIV_INPUTS = $(addprefix $(MUTANT_EQUIV_DIR)/,m90/ref.v m90/abe_tile.v m99/ref.v m99/lanes_answer_hold.v)

.PHONY: mutant-equivalence
mutant-equivalence: $(MUTANT_EQUIV_INPUTS)
	$(call mutant_job,m90,abe_tile,dn_in_rst,3,$(MUTANT_90_CONSTANTS)) > $(MUTANT_EQUIV_DIR)/m90.equivalence.yaml
	$(call mutant_job,m99,lanes_answer_hold,core_rst,4) > $(MUTANT_EQUIV_DIR)/m99.equivalence.yaml
	cd $(realpath $(MUTANT_EQUIV_DIR)) && { status=0; \
		for mutant in m90 m99; do $(EQUIV) --config $$mutant.equivalence.yaml || status=1; done; \
		exit $$status; }

# The SRAMs are compared at their pins, where mutant 93 shows its write of
# the held beat in a reset, so a difference here does not reach a port of the
# engine. The proof by induction of tests/mutants/mutants.mk stands in.
.PHONY: mutant-equivalence-93
mutant-equivalence-93: MUTANT_EQUIV_WALL_S = 1200
mutant-equivalence-93: $(addprefix $(MUTANT_EQUIV_DIR)/m93/,ref.v abe_query_fifo.v)
	$(call mutant_job,m93,abe_query_fifo,rst,2,{scan_en: 0},$(MUTANT_93_LIBS)) > $(MUTANT_EQUIV_DIR)/m93.equivalence.yaml
	cd $(realpath $(MUTANT_EQUIV_DIR)) && $(EQUIV) --config m93.equivalence.yaml
