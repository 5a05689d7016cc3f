# Venosa-ABE build and checks. Tool commands live in tools/tools.mk.

include tools/tools.mk
include tools/layout.mk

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

# Everything that CI runs, with a closing count
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
