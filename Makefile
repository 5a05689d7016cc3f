# Venosa-ABE build and checks. Tool commands live in tools/tools.mk.

include tools/tools.mk
include tools/layout.mk
include tools/sim_checks.mk

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS = abe_tile abe_engine

.PHONY: all cases cases-check model-test bench mutants early check ci signoff clean

all: ci

# Reference model and its vectors
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model

# Testbench on the RTL, for each level's configuration
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$*.bench

mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/$*.mutants

# Constraints against the placed tile and the synthesized engine
early: early-abe_tile early-abe_engine

early-abe_tile: build/phys/tile/place.def
	$(SIGNOFF) run signoff/abe_tile.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/abe_tile.early

early-abe_engine: $(SYNTH_DIR)/abe_engine/abe_engine.v
	$(SIGNOFF) run signoff/abe_engine.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/abe_engine.early

# Floorplan and scan targets of the placed tile and engine
OPENROAD ?= openroad
floorplan_check = PLATFORM_DIR=$(PLATFORM_DIR) TILE_NETLIST=$(TILE_NETLIST) OPENROAD=$(OPENROAD)

.PHONY: floorplan-check floorplan-check-selftest
floorplan-check:
	status=0; \
	for level in tile engine; do \
		FLOORPLAN_LEVEL=$$level $(floorplan_check) $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

floorplan-check-selftest:
	$(floorplan_check) $(PYTHON) tests/floorplan/broken_inputs.py

# Scan shift through every chain of the placed netlists
SCAN_DIR = build/scan
TILE_PLACED ?= build/phys/tile/place.v
ENGINE_PLACED ?= build/phys/engine/place.v
ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(call scan_shift,TILE NETLIST,ENGINE NETLIST,FOLDER)
scan_shift = $(PYTHON) scripts/scan_shift_sim.py --tile $(1) --engine $(2) \
	--cells $(ASAP7_VERILOG) --out $(3) -- $(call scan_shift_simulation,$(3))

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	$(call scan_shift,$(TILE_PLACED),$(ENGINE_PLACED),$(SCAN_DIR)/shift)

# Two engine chains crossed, or one flop without its scan enable, must fail
# in the simulation. Two tile chains crossed cancel out over the sixteen
# tiles, so only the trace sees them.
scan_break = $(PYTHON) tests/scan/break_chain.py --tile $(TILE_PLACED)
scan_selftest = $(PYTHON) scripts/sim_check.py "scan shift" --log $(SCAN_DIR)/$(1).log --expect-failure "$(2)" --

scan-shift-selftest:
	$(scan_break) --engine $(ENGINE_PLACED) --chains 33 35 --out $(SCAN_DIR)/engine_crossed/abe_engine.v
	$(call scan_selftest,engine_crossed,FAIL scan shift simulation: chain) \
		$(call scan_shift,$(TILE_PLACED),$(SCAN_DIR)/engine_crossed/abe_engine.v,$(SCAN_DIR)/engine_crossed)
	$(scan_break) --engine $(ENGINE_PLACED) --chains 34 --drop-enable --out $(SCAN_DIR)/enable_low/abe_engine.v
	$(call scan_selftest,enable_low,FAIL scan shift simulation: chain) \
		$(call scan_shift,$(TILE_PLACED),$(SCAN_DIR)/enable_low/abe_engine.v,$(SCAN_DIR)/enable_low)
	$(scan_break) --chains 3 20 --out $(SCAN_DIR)/tile_crossed/abe_tile.v
	$(call scan_selftest,tile_crossed,FAIL scan chains: abe_tile) \
		$(call scan_shift,$(SCAN_DIR)/tile_crossed/abe_tile.v,$(ENGINE_PLACED),$(SCAN_DIR)/tile_crossed)

# Four-state reset run of the engine RTL, and its self-test without the resets
# The clock gates run on the kit's own model of the ICG cell.
XPROP_DIR = build/xprop

$(XPROP_DIR)/files.f: design.json tests/xprop/xprop_tb.sv
	mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	printf '%s\n' $(wildcard tb/macros/*.sv) $(ASAP7_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		tests/xprop/xprop_tb.sv >> $@

.PHONY: xprop xprop-selftest
xprop: $(XPROP_DIR)/files.f
	$(PYTHON) scripts/sim_check.py xprop --log $(XPROP_DIR)/xprop.log -- $(call xprop_simulation,$<)

xprop-selftest: $(XPROP_DIR)/files.f
	$(PYTHON) scripts/sim_check.py xprop --log $(XPROP_DIR)/no_reset.log --expect-failure "FAIL xprop" -- \
		$(call xprop_simulation,$<,+no_reset)

# Everything that CI runs, with a closing count
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
