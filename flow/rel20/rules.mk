# Release 2.0: both levels laid out afresh from the function of release 1.1,
# in a build folder of their own, from the tile's own constraints and with
# the steps of flow/rel20/steps.tcl. make rel20-TARGET runs make TARGET with
# the layout's variables, the sign-off configurations and the report names
# pointed at 2.0 (rel20-tile-gds, rel20-engine-place, rel20-floorplan-check,
# rel20-early-abe_tile and so on).

REL20_DIR = build/rel20
REL20_PHYS = $(REL20_DIR)/phys
REL20_TILE_FUNC_SDC = constraints/rel20/abe_tile.func.sdc
REL20_TILE_SHIFT_SDC = constraints/rel20/abe_tile.shift.sdc

# The engine's synthesis is that of the patched sources, which the ECO of
# release 1.1 takes as its reference.
rel20_make = $(MAKE) --no-print-directory PHYS_DIR=$(REL20_PHYS) SYNTH_DIR=$(REL20_DIR)/synth \
	TILE_FUNC_SDC=$(REL20_TILE_FUNC_SDC) TILE_SHIFT_SDC=$(REL20_TILE_SHIFT_SDC) \
	ENGINE_NETLIST=$(ECO_DIR)/synth/abe_engine.v RELEASE_STEPS=flow/rel20/steps.tcl \
	CONFIG_SUFFIX=_rel20 RUN_SUFFIX=-2.0 \
	HANDOFF_SOURCE=$(REL20_PHYS) HANDOFF_DIR=$(REL20_DIR)/handoff HANDOFF_WORK=$(REL20_DIR)/handoff_work/views AREA_DIR=$(REL20_DIR)/area \
	FLAT_DIR=$(REL20_DIR)/flat FLAT_CHAIN_HEAD=flat

# Every stage of a release build redoes when one of its step files changes,
# since the layout rules name only the file that sources them.
ifneq ($(RELEASE_STEPS),)
REL20_STEPS = $(wildcard flow/rel20/*.tcl)
$(foreach level,TILE ENGINE,$(foreach stage,floorplan pdn scan_swap place cts,$($(level)_DIR)/$(stage).odb) \
	$($(level)_ROUTE) $($(level)_FINAL)): $(REL20_STEPS)
endif

rel20-%:
	$(rel20_make) $*

.PHONY: rel20-tile rel20-engine
rel20-tile:
	$(rel20_make) tile-gds tile-abstract

# The engine signs off on the patched sources' design file.
rel20-engine: rel20-tile $(ECO_DIR)/design.json
	$(rel20_make) engine-gds

# Hold buffers on the tile's port budgets, at most a quarter of 1.0's 1,372
HOLD_BUDGET_MAX = 343
hold_count = $(PYTHON) scripts/count_hold_buffers.py --instances $(REL20_DIR)/area/tile.final.instances.tsv \
	--detail "port budgets"

.PHONY: rel20-hold-budget-check rel20-hold-budget-check-selftest
rel20-hold-budget-check: rel20-area-account
	$(hold_count) --max $(HOLD_BUDGET_MAX)

# The same count against a bound of 0 must fail.
rel20-hold-budget-check-selftest:
	$(PYTHON) scripts/sim_check.py "hold buffers" --log $(REL20_DIR)/area/hold_selftest.log \
		--expect-failure "FAIL hold buffers" -- $(hold_count) --max 0

include flow/rel20/pins.mk

# Pictures of both 2.0 levels for the documents, the spare cells in red
rel20_picture = $(PYTHON) scripts/eco_picture.py --def $(1) \
	$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(ASAP7_LEFS) $(2))) --eco 'spare_*' --scale $(3) --out $(4)

doc/images/rel20_tile_spares.png: scripts/eco_picture.py $(REL20_PHYS)/tile/final.def
	$(call rel20_picture,$(REL20_PHYS)/tile/final.def,,8,$@)

doc/images/rel20_engine_spares.png: scripts/eco_picture.py $(REL20_PHYS)/engine/final.def
	$(call rel20_picture,$(REL20_PHYS)/engine/final.def,$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
		$(REL20_PHYS)/tile/abe_tile.lef,1.5,$@)

.PHONY: rel20-pictures
rel20-pictures: doc/images/rel20_tile_spares.png doc/images/rel20_engine_spares.png
