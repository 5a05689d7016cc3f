# Venosa-ABE build and checks. Tool commands live in tools/tools.mk.

# Build folder and constraints of the layout
# Release 2.0 builds with its own (flow/rel20/rules.mk), and these defaults
# build releases 1.0 and 1.1.
PHYS_DIR ?= build/phys
TILE_FUNC_SDC ?= constraints/abe_tile.func.sdc
TILE_SHIFT_SDC ?= constraints/abe_tile.shift.sdc
ENGINE_FUNC_SDC ?= constraints/abe_engine.func.sdc
ENGINE_SHIFT_SDC ?= constraints/abe_engine.shift.sdc
SDC_tile_func = $(TILE_FUNC_SDC)
SDC_tile_shift = $(TILE_SHIFT_SDC)
SDC_engine_func = $(ENGINE_FUNC_SDC)
SDC_engine_shift = $(ENGINE_SHIFT_SDC)

# Sign-off configuration of each level, signoff/LEVEL$(CONFIG_SUFFIX).toml,
# and the name that its reports go under
CONFIG_SUFFIX ?=
RUN_SUFFIX ?=

include tools/tools.mk
include tools/layout.mk
include tools/sim_checks.mk
include tools/timing.mk
include tools/handoff.mk
include tools/area.mk
include tools/mutant_proofs.mk
include flow/engine_eco/rules.mk
include tools/eco_equivalence.mk
include flow/rel20/rules.mk
include flow/rel21/rules.mk

PYTHON ?= python3

# Stages redo when an input's content changes, not its date: each tracked
# file first gets back the date at which the build folder saw its content.
CONTENT_DATES := $(shell $(PYTHON) scripts/content_dates.py)
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS = abe_tile abe_engine

.PHONY: all cases cases-check model-test bench mutants early check ci signoff signoff-2.0 signoff-1.1 signoff-1.0 clean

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
	$(SIGNOFF) run signoff/$*$(CONFIG_SUFFIX).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$*$(RUN_SUFFIX).bench

mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	$(SIGNOFF) run signoff/$*$(CONFIG_SUFFIX).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$*$(RUN_SUFFIX).mutants

# Constraints against the placed tile and the synthesized engine
early: early-abe_tile early-abe_engine

early-abe_tile: $(PHYS_DIR)/tile/place.def
	$(SIGNOFF) run signoff/abe_tile$(CONFIG_SUFFIX).toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/abe_tile$(RUN_SUFFIX).early

early-abe_engine: $(ENGINE_NETLIST)
	$(SIGNOFF) run signoff/abe_engine$(CONFIG_SUFFIX).toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/abe_engine$(RUN_SUFFIX).early

# Floorplan and scan targets of the placed tile and engine
OPENROAD ?= openroad
floorplan_check = PLATFORM_DIR=$(PLATFORM_DIR) PHYS_DIR=$(PHYS_DIR) TILE_NETLIST=$(TILE_NETLIST) OPENROAD=$(OPENROAD)

.PHONY: floorplan-check floorplan-check-selftest
floorplan-check:
	status=0; \
	for level in tile engine; do \
		FLOORPLAN_LEVEL=$$level $(floorplan_check) $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

floorplan-check-selftest:
	$(floorplan_check) $(PYTHON) tests/floorplan/broken_inputs.py

# Scan shift through every chain of the placed netlists (make signoff gives
# the routed ones, whose chains the clock tree stage relinks by leaf)
SCAN_DIR = build/scan
TILE_PLACED ?= $(PHYS_DIR)/tile/place.v
ENGINE_PLACED ?= $(PHYS_DIR)/engine/place.v
ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(call scan_shift,TILE NETLIST,ENGINE NETLIST,FOLDER,MORE OPTIONS)
scan_shift = $(PYTHON) scripts/scan_shift_sim.py --tile $(1) --engine $(2) \
	--cells $(ASAP7_VERILOG) --out $(3) $(4) -- $(call scan_shift_simulation,$(3))

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	$(call scan_shift,$(TILE_PLACED),$(ENGINE_PLACED),$(SCAN_DIR)/shift)

# Two engine chains crossed, or one flop without its scan enable, must fail
# in the simulation. Two tile chains crossed cancel out over the sixteen
# tiles, so only the trace sees them. A tile flop taken off its chain must
# fail the trace's cover, which passes over spare flops by their prefix
# alone.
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
	$(scan_break) --chains 7 --bypass --out $(SCAN_DIR)/tile_bypassed/abe_tile.v
	$(call scan_selftest,tile_bypassed,FAIL scan chains: abe_tile: 1 scan flops on no chain) \
		$(call scan_shift,$(SCAN_DIR)/tile_bypassed/abe_tile.v,$(ENGINE_PLACED),$(SCAN_DIR)/tile_bypassed)

# Spare rules with a list of used spares, and their self-tests
include tests/floorplan/spares.mk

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

# Protocol checks of the tile's promotion unit, legal and broken sequences
include tests/promote_checks/promote_checks.mk

# Erratum V1 of the AXI port, a START lost at an AXI reset
include tests/erratum/erratum.mk

# Entry checks of the block queue and the drain outbox, legal and forced to entry 3
include tests/entry_checks/entry_checks.mk

# Proofs that the surviving mutants change no port, and their self-test
include tests/mutants/mutants.mk

# Flat timing of the engine with all sixteen tiles, one corner a session
# The tile's chain ports are first timed alone against its budgets, then the
# engine alone against the same budgets at tile 0's pins, and the flat
# session compares every crossing and the chain head with them. The
# engine's files are those of the routed engine, and a parasitics file of
# "none" runs without wire delays, as on the placed netlists. Releases 1.0
# and 1.1 were not laid out to the chain head's budgets, so their chain head
# is reported and not judged. FLAT_CHAIN_HEAD=judge judges it against the
# budgets as well, and flat judges its flat timing alone.
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 2
FLAT_CLOCKS ?= propagated
FLAT_CHAIN_HEAD ?= report
FLAT_TILE_NETLIST ?= $(PHYS_DIR)/tile/final.v
FLAT_TILE_SPEF ?= $(PHYS_DIR)/tile/final.spef
FLAT_ENGINE_NETLIST ?= $(PHYS_DIR)/engine/final.v
FLAT_ENGINE_SPEF ?= $(PHYS_DIR)/engine/final.spef

# $(call flat_session,SCRIPT,FOLDER,CORNER,CHECKS,MORE VARIABLES)
flat_session = env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$(3) FLAT_OUT=$(2) FLAT_CHECKS="$(4)" \
	FLAT_THREADS=$(FLAT_THREADS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_CHAIN_HEAD=$(FLAT_CHAIN_HEAD) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	FLAT_TILE_SDC=$(TILE_FUNC_SDC) FLAT_ENGINE_SDC=$(ENGINE_FUNC_SDC) $(5) \
	$(FLAT_TIMER) $(1)

# $(call tile_budgets,FOLDER,CORNER,MORE VARIABLES)
tile_budgets = mkdir -p $(1) && $(call flat_session,scripts/tile_budgets.tcl,$(1),$(2),,$(3)) \
	> $(1)/tile_budgets.log 2>&1 || { tail -5 $(1)/tile_budgets.log; echo "FAIL flat timing: the tile's budget session failed"; exit 1; }; \
	$(call flat_session,scripts/head_budgets.tcl,$(1),$(2),,$(3)) \
	> $(1)/head_budgets.log 2>&1 || { tail -5 $(1)/head_budgets.log; echo "FAIL flat timing: the chain head's budget session failed"; exit 1; }

# $(call flat_check,NAME,LOG,FOLDER,CORNER,CHECKS,MORE VARIABLES,EXPECTED FAILURE)
flat_check = $(PYTHON) scripts/sim_check.py "$(1)" --log $(3)/$(2).log $(if $(7),--expect-failure "$(7)") \
	-- $(call flat_session,scripts/flat_timing.tcl,$(3),$(4),$(5),$(6))

.PHONY: flat-timing clock-skew flat-checks vt-share
flat-timing: flat-timing-SS flat-timing-FF
clock-skew: clock-skew-SS clock-skew-FF
flat-checks: flat-checks-SS flat-checks-FF

flat-timing-%:
	$(call tile_budgets,$(FLAT_DIR)/$*,$*)
	$(call flat_check,flat timing,flat_timing,$(FLAT_DIR)/$*,$*,crossings)

clock-skew-%:
	$(call tile_budgets,$(FLAT_DIR)/$*,$*)
	$(call flat_check,clock skew,clock_skew,$(FLAT_DIR)/$*,$*,skew)

# Both checks from one reading of the engine
flat-checks-%:
	$(call tile_budgets,$(FLAT_DIR)/$*,$*)
	$(call flat_check,flat checks,flat_checks,$(FLAT_DIR)/$*,$*,crossings skew)

# SLVT share of each level's routed netlist
VT_TILE_NETLIST ?= $(PHYS_DIR)/tile/final.v
VT_ENGINE_NETLIST ?= $(PHYS_DIR)/engine/final.v

vt-share:
	$(PYTHON) scripts/vt_share.py abe_tile=$(VT_TILE_NETLIST) abe_engine=$(VT_ENGINE_NETLIST)

# Static IR drop across the levels, from each level's sign-off report
.PHONY: ir-split ir-split-selftest
ir-split:
	$(PYTHON) scripts/ir_split.py --tile build/signoff/abe_tile$(RUN_SUFFIX)/report.json --engine build/signoff/abe_engine$(RUN_SUFFIX)/report.json

ir-split-selftest:
	$(PYTHON) tests/ir/broken_reports.py

# Each check must fail on a broken input: the tile's dn_out budget raised to
# the whole period (every down crossing then disagrees with the flat timing),
# the engine's core clock at 700 ps, a missing engine netlist, a minimum
# delay of 1000 ps through tile 0's up_out pins in the flat session alone
# (the chain head's return fails hold flat, and no crossing between tiles
# sees it), skew limits of 1 ps, and a tile netlist swapped to SLVT cells.
FLAT_SELFTEST = $(FLAT_DIR)/selftest

.PHONY: flat-timing-selftest clock-skew-selftest vt-share-selftest
flat-timing-selftest:
	mkdir -p $(FLAT_SELFTEST)
	$(PYTHON) tests/timing/bad_inputs.py tight-budget $(TILE_FUNC_SDC) $(FLAT_SELFTEST)/abe_tile.tight.sdc
	$(call tile_budgets,$(FLAT_SELFTEST)/tight,SS,FLAT_TILE_SDC=$(FLAT_SELFTEST)/abe_tile.tight.sdc)
	$(call flat_check,flat timing,flat_timing,$(FLAT_SELFTEST)/tight,SS,crossings,,FAIL flat timing: budgets disagree at SS)
	$(PYTHON) tests/timing/bad_inputs.py fast-clock $(ENGINE_FUNC_SDC) $(FLAT_SELFTEST)/abe_engine.fast.sdc
	$(call tile_budgets,$(FLAT_SELFTEST)/fast,SS)
	$(call flat_check,flat timing,flat_timing,$(FLAT_SELFTEST)/fast,SS,crossings,FLAT_ENGINE_SDC=$(FLAT_SELFTEST)/abe_engine.fast.sdc,FAIL flat timing: paths fail at SS)
	$(call tile_budgets,$(FLAT_SELFTEST)/missing,SS)
	$(call flat_check,flat timing,flat_timing,$(FLAT_SELFTEST)/missing,SS,crossings,FLAT_ENGINE_NETLIST=$(FLAT_SELFTEST)/missing/abe_engine.v,FAIL flat timing: FLAT_ENGINE_NETLIST)
	$(PYTHON) tests/timing/bad_inputs.py head-hold $(ENGINE_FUNC_SDC) $(FLAT_SELFTEST)/abe_engine.head_hold.sdc
	$(call tile_budgets,$(FLAT_SELFTEST)/head,SS)
	$(call flat_check,flat timing,flat_timing,$(FLAT_SELFTEST)/head,SS,crossings,FLAT_ENGINE_SDC=$(FLAT_SELFTEST)/abe_engine.head_hold.sdc FLAT_CHAIN_HEAD=judge,FAIL flat timing: chain head paths fail at SS)

clock-skew-selftest:
	$(call tile_budgets,$(FLAT_SELFTEST)/skew,SS)
	$(call flat_check,clock skew,clock_skew,$(FLAT_SELFTEST)/skew,SS,skew,FLAT_SKEW_LIMIT=1 FLAT_NEIGHBOR_SKEW_LIMIT=1,FAIL clock skew: down chain registers of tiles 0 and 1)

vt-share-selftest:
	mkdir -p $(FLAT_SELFTEST)
	$(PYTHON) tests/timing/bad_inputs.py slvt-netlist $(VT_TILE_NETLIST) $(FLAT_SELFTEST)/abe_tile.slvt.v
	$(PYTHON) scripts/sim_check.py "vt share" --log $(FLAT_SELFTEST)/vt_share.log --expect-failure "FAIL vt share: abe_tile" -- \
		$(PYTHON) scripts/vt_share.py abe_tile=$(FLAT_SELFTEST)/abe_tile.slvt.v
	$(PYTHON) scripts/sim_check.py "vt share" --log $(FLAT_SELFTEST)/vt_missing.log --expect-failure "FAIL vt share: abe_engine" -- \
		$(PYTHON) scripts/vt_share.py abe_engine=$(FLAT_SELFTEST)/abe_engine.v

# Cells of each level's layout by the stage and cause that added them, each
# stage against the instance lists of the stages before it
.PHONY: area-account
area-account:
	mkdir -p $(AREA_DIR)
	for level in tile engine; do \
		earlier=""; \
		for stage in place cts final; do \
			$(call area_check,$(AREA_DIR)/$$level.$$stage.log,,$$level,$$stage,$(PHYS_DIR)/$$level/$$stage.odb,$(PHYS_DIR)/$$level/synth.v,$$earlier,$(AREA_DIR)) \
				|| exit 1; \
			earlier="$$earlier $(AREA_DIR)/$$level.$$stage.instances.tsv"; \
		done; \
	done

# Hand-off views of both levels for chip integration, from the routed
# databases under HANDOFF_SOURCE: GDS, LEF, Liberty at SS and FF, netlists,
# SPEF, SDC by mode, pin order and a manifest, with their checks
.PHONY: handoff handoff-check
handoff: $(HANDOFF_DIR)/manifest.txt

# Each Liberty model against its own routed level at each corner
handoff-check: $(HANDOFF_CHECK)/liberty_models.txt

# Release 2.1 from a clean checkout, with 2.0, 1.0 and 1.1 rebuilt beside
# it; signoff-2.0, signoff-1.1 and signoff-1.0 build and sign off the
# earlier releases.
signoff:
	bash scripts/signoff_release21.sh

signoff-2.0:
	bash scripts/signoff_release20.sh

signoff-1.1:
	bash scripts/signoff_release11.sh

signoff-1.0:
	bash scripts/signoff_all.sh

# Everything that CI runs, with a closing count
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
