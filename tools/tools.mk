# Tool commands, options and rules, included by the Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
PNR_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

SYNTH_DIR ?= build/synth
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAMS = fakeram7_256x256 fakeram7_128x64 fakeram_256x64
SRAM_LIBS = $(foreach sram,$(SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib)

TILE_RTL ?= rtl/abe_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/abe_tile*.sv)
ENGINE_RTL ?= rtl/abe_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/engine/*.sv) $(wildcard rtl/abe_engine*.sv) \
	$(wildcard rtl/tile/*.sv) $(wildcard rtl/abe_tile*.sv)

# Slow-corner cells of every threshold, in the order that synthesis reads them
STD_LIBS = $(foreach vt,LVT RVT SLVT,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Synthesis
# $(call synthesize,FOLDER,TOP,SDC,EXTRA ARGUMENTS)
synthesize = $(SYNTH) --run-record $(1)/run.json tools/synth.tcl \
	top $(2) files $(1)/files.f sdc $(3) out $(1) libdir $(ASAP7_LIB_DIR) \
	threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) $(4)

$(SYNTH_DIR)/abe_tile/abe_tile.v: tools/synth.tcl $(TILE_FUNC_SDC) $(TILE_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(TILE_RTL) > $(@D)/files.f
	$(call synthesize,$(@D),abe_tile,$(TILE_FUNC_SDC))

# Tile at another number of keys per pass, for cell counts only
$(SYNTH_DIR)/abe_tile_kp%/abe_tile.v: tools/synth.tcl $(TILE_FUNC_SDC) $(TILE_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(TILE_RTL) > $(@D)/files.f
	$(call synthesize,$(@D),abe_tile,$(TILE_FUNC_SDC),defines ABE_KEYS_PER_PASS=$*)

# Engine with the tiles as black boxes
$(SYNTH_DIR)/abe_engine/abe_engine.v: tools/synth.tcl $(ENGINE_FUNC_SDC) $(ENGINE_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(ENGINE_RTL) > $(@D)/files.f
	$(call synthesize,$(@D),abe_engine,$(ENGINE_FUNC_SDC),blackboxes abe_tile macros "$(SRAMS)")

.PHONY: synth synth-counts
synth: $(SYNTH_DIR)/abe_tile/abe_tile.v $(SYNTH_DIR)/abe_engine/abe_engine.v
synth-counts: $(foreach kp,1 2 3,$(SYNTH_DIR)/abe_tile_kp$(kp)/abe_tile.v) $(SYNTH_DIR)/abe_engine/abe_engine.v

# Engine units for equivalence
# Its own logic with the tiles and the P/dS unit as black boxes, and the P/dS
# unit alone, each a proof of its own.
ENGINE_SHELL_DIR = $(SYNTH_DIR)/abe_engine_shell
PSDS_DIR = $(SYNTH_DIR)/abe_psds

$(ENGINE_SHELL_DIR)/abe_engine.v: tools/synth.tcl $(ENGINE_FUNC_SDC) $(ENGINE_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(ENGINE_RTL) > $(@D)/files.f
	$(call synthesize,$(@D),abe_engine,$(ENGINE_FUNC_SDC),blackboxes "abe_tile abe_psds" macros "$(SRAMS)")

# The unit's ports are all on clk, so a clock alone constrains it.
$(PSDS_DIR)/abe_psds.v: tools/synth.tcl $(ENGINE_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(ENGINE_RTL) > $(@D)/files.f
	echo 'create_clock -name clk -period 1176.5 [get_ports clk]' > $(@D)/clock.sdc
	$(call synthesize,$(@D),abe_psds,$(@D)/clock.sdc)

# Equivalence of a synthesized netlist with its RTL
# The checker refuses links and inputs in its working folder, so it runs in
# the real synthesis folder and reads each level from the folder below.
$(SYNTH_DIR)/abe_tile/ref.v: $(SYNTH_DIR)/abe_tile/abe_tile.v
	$(SYNTH) ref --top abe_tile $(addprefix --lib ,$(STD_LIBS)) -o $@ --findings $@.findings $(TILE_RTL)

$(SYNTH_DIR)/abe_engine/ref.v: $(SYNTH_DIR)/abe_engine/abe_engine.v
	$(SYNTH) ref --top abe_engine --blackbox abe_tile $(addprefix --lib ,$(STD_LIBS)) \
		$(addprefix --lib ,$(SRAM_LIBS)) -o $@ --findings $@.findings $(ENGINE_RTL)

$(ENGINE_SHELL_DIR)/ref.v: $(ENGINE_SHELL_DIR)/abe_engine.v
	$(SYNTH) ref --top abe_engine --blackbox abe_tile --blackbox abe_psds $(addprefix --lib ,$(STD_LIBS)) \
		$(addprefix --lib ,$(SRAM_LIBS)) -o $@ --findings $@.findings $(ENGINE_RTL)

$(PSDS_DIR)/ref.v: $(PSDS_DIR)/abe_psds.v
	$(SYNTH) ref --top abe_psds $(addprefix --lib ,$(STD_LIBS)) -o $@ --findings $@.findings $(ENGINE_RTL)

comma := ,
space := $(subst ,, )
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

# $(call equivalence_job,FOLDER,TOP,CLOCKS,HINTS,MACRO LIBRARIES,GOLDEN X)
equivalence_job = printf '%s\n' \
	"input_paths:" \
	"  - ['$(1)/ref.v', '$(1)/ref.v.boxes']" \
	"  - ['$(1)/$(2).v', '$(1)/ref.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: $(call quoted_list,$(STD_LIBS) $(5))" \
	"mode: replace" \
	"golden_x: $(or $(6),free)" \
	"coarse_cells: true" \
	"clock: $(call quoted_list,$(3))" \
	"hints: ['$(4)']" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(EQUIV_WALL_S)" \
	"report_json: $(1)/equivalence.json" \
	"log_file: $(1)/equivalence.log"

.PHONY: equivalence-tile equivalence-engine
equivalence-tile: $(SYNTH_DIR)/abe_tile/ref.v
	$(call equivalence_job,abe_tile,abe_tile,clk,abe_tile/stages) > $(SYNTH_DIR)/abe_tile.equivalence.yaml
	cd $(realpath $(SYNTH_DIR)) && $(EQUIV) --config abe_tile.equivalence.yaml

# Placed tile, with its scan chains stitched
# Scan enable is held low, and scan_out leaves both sides: the RTL passes
# scan_in straight to it, the placed tile drives it from the chains' lockup
# latches. The copy of the netlist keeps scan_out as an inner wire.
PLACED_TILE ?= $(PHYS_DIR)/tile/place.v
PLACED_TILE_SOURCE ?= $(PHYS_DIR)/tile/synth.v
PLACED_TILE_DIR = $(SYNTH_DIR)/abe_tile_placed

$(PLACED_TILE_DIR)/ref.v: $(TILE_RTL)
	mkdir -p $(@D)
	$(SYNTH) ref --top abe_tile --remove-port scan_out $(addprefix --lib ,$(STD_LIBS)) \
		-o $@ --findings $@.findings $(TILE_RTL)

# The layout renames each scan flop from name$_DFF_P_ (or a like suffix) to
# name_reg, with _reg after the name or ahead of its bit index. The proof
# pairs registers by the names of synthesis and found no answer in 13 minutes
# without them, so the copy takes back every flop's name from the netlist
# that the layout started from and stops if one flop has no partner.
$(PLACED_TILE_DIR)/abe_tile.v: tools/restore_flop_names.py $(PLACED_TILE) $(PLACED_TILE_SOURCE)
	mkdir -p $(@D)
	$(PYTHON) tools/restore_flop_names.py --synthesized-flops '^DFFHQN' --placed-flops '^SDFH' \
		--inner scan_out $(PLACED_TILE_SOURCE) $(PLACED_TILE) $@

placed_tile_job = $(call equivalence_job,$(1),abe_tile,clk,abe_tile/stages); \
	echo "constants: {scan_en_in: 0}"

.PHONY: equivalence-tile-placed equivalence-tile-placed-selftest
equivalence-tile-placed: place-tile-ci $(PLACED_TILE_DIR)/ref.v $(PLACED_TILE_DIR)/abe_tile.v
	($(call placed_tile_job,abe_tile_placed)) > $(SYNTH_DIR)/abe_tile_placed.equivalence.yaml
	cd $(realpath $(SYNTH_DIR)) && $(EQUIV) --config abe_tile_placed.equivalence.yaml

# The same proof on a copy with the gate at up_out_valid's data input
# changed (an AND to an OR) must end in a difference, exit 1. No answer
# (exit 2) fails the self-test as well.
PLACED_CHANGED_DIR = $(SYNTH_DIR)/abe_tile_changed

equivalence-tile-placed-selftest: place-tile-ci $(PLACED_TILE_DIR)/ref.v $(PLACED_TILE_DIR)/abe_tile.v
	mkdir -p $(PLACED_CHANGED_DIR)
	cp $(PLACED_TILE_DIR)/ref.v $(PLACED_TILE_DIR)/ref.v.boxes $(PLACED_CHANGED_DIR)/
	$(PYTHON) tests/equivalence/change_gate.py --register up_out_valid \
		$(PLACED_TILE_DIR)/abe_tile.v $(PLACED_CHANGED_DIR)/abe_tile.v
	($(call placed_tile_job,abe_tile_changed)) > $(SYNTH_DIR)/abe_tile_changed.equivalence.yaml
	cd $(realpath $(SYNTH_DIR)) && { $(EQUIV) --config abe_tile_changed.equivalence.yaml; status=$$?; \
		if [ $$status -eq 1 ]; then echo "PASS equivalence selftest: the changed tile differs (exit 1)"; \
		else echo "FAIL equivalence selftest: exit $$status where a difference (exit 1) was due"; exit 1; fi; }

# The copy keeps the layout's spare flops under their own names, and a flop
# that synthesis lacks under any other name still stops it.
.PHONY: flop-names-selftest
flop-names-selftest: place-tile-ci
	$(PYTHON) tests/equivalence/spare_flop_names.py $(PLACED_TILE_SOURCE) $(PLACED_TILE) --out $(PLACED_TILE_DIR)/flop_names

# Two clocks: the rule on pulses at clocks is off, so glitches and crossings
# are left to the crossing check of sign-off. The reference gives x where the
# block register queue and the drain buffer's outbox read past their third
# entry, so those x may take any value. Without that the proof finds no
# answer, although the pointers never reach a fourth entry. That rests on the
# entry checks in abe_block_queue and abe_drain_buffer, assertions that stop
# every testbench run in which a pointer reads or writes entry 3 out of reset
# (self-test: make -f tests/entry_checks/entry_checks.mk entry-checks-selftest).
engine_job = $(call equivalence_job,$(1),$(2),clk axi_clk,$(1)/stages,$(SRAM_LIBS),dont_care); \
	echo "control_rule: off"

equivalence-engine: $(SYNTH_DIR)/abe_engine/ref.v
	($(call engine_job,abe_engine,abe_engine)) > $(SYNTH_DIR)/abe_engine.equivalence.yaml
	cd $(realpath $(SYNTH_DIR)) && $(EQUIV) --config abe_engine.equivalence.yaml

# Unit by unit, for when the whole engine takes too long
.PHONY: equivalence-engine-units
equivalence-engine-units: $(ENGINE_SHELL_DIR)/ref.v $(PSDS_DIR)/ref.v
	($(call engine_job,abe_engine_shell,abe_engine)) > $(SYNTH_DIR)/abe_engine_shell.equivalence.yaml
	cd $(realpath $(SYNTH_DIR)) && $(EQUIV) --config abe_engine_shell.equivalence.yaml
	$(call equivalence_job,abe_psds,abe_psds,clk,abe_psds/stages) > $(SYNTH_DIR)/abe_psds.equivalence.yaml
	cd $(realpath $(SYNTH_DIR)) && $(EQUIV) --config abe_psds.equivalence.yaml

# Placement and routing
# $(call place_route,SCRIPT,LOG)
place_route = $(PNR) -exit -no_splash -threads $(PNR_THREADS) --run-record $(basename $(2)).run.json -log $(2) $(1)

# Simulation
# $(call simulate,FILE LIST,TOP,SEED,EXTRA WORDS)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4)
