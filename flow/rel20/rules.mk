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
	HANDOFF_SOURCE=$(REL20_PHYS) HANDOFF_DIR=$(REL20_DIR)/handoff HANDOFF_WORK=$(REL20_DIR)/handoff_work/views

rel20-%:
	$(rel20_make) $*

.PHONY: rel20-tile rel20-engine
rel20-tile:
	$(rel20_make) tile-gds tile-abstract

rel20-engine: rel20-tile
	$(rel20_make) engine-gds
