# Release 2.0: both levels laid out afresh from the function of release 1.1,
# in a build folder of their own, from the tile's own constraints and with
# the steps of flow/rel20/steps.tcl. Each target runs make again with the
# layout's variables pointed there.

REL20_DIR = build/rel20
REL20_PHYS = $(REL20_DIR)/phys
REL20_TILE_FUNC_SDC = constraints/rel20/abe_tile.func.sdc
REL20_TILE_SHIFT_SDC = constraints/rel20/abe_tile.shift.sdc

# The engine's synthesis is that of the patched sources, which the ECO of
# release 1.1 takes as its reference.
rel20_make = $(MAKE) --no-print-directory PHYS_DIR=$(REL20_PHYS) SYNTH_DIR=$(REL20_DIR)/synth \
	TILE_FUNC_SDC=$(REL20_TILE_FUNC_SDC) TILE_SHIFT_SDC=$(REL20_TILE_SHIFT_SDC) \
	ENGINE_NETLIST=$(ECO_DIR)/synth/abe_engine.v RELEASE_STEPS=flow/rel20/steps.tcl

.PHONY: rel20-tile-place rel20-tile rel20-engine-place rel20-engine rel20-layout
rel20-tile-place:
	$(rel20_make) tile-place

rel20-tile:
	$(rel20_make) tile-gds tile-abstract

rel20-engine-place: rel20-tile
	$(rel20_make) engine-place

rel20-engine: rel20-tile
	$(rel20_make) engine-gds

rel20-layout: rel20-engine

include flow/rel20/pins.mk
include flow/rel20/handoff.mk
