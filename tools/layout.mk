# Layout rules of both levels, run by laypnr from the stages in flow/
# Include it after tools.mk, or call it alone: make -f tools/layout.mk tile-place

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7
TILE_NETLIST ?= $(SYNTH_DIR)/abe_tile/abe_tile.v
ENGINE_NETLIST ?= $(SYNTH_DIR)/abe_engine/abe_engine.v

# The stages write to PHYS_DIR/LEVEL/, as flow/common.tcl names them, and
# read the constraint files that the Makefile names.
PHYS_DIR ?= build/phys
TILE_DIR = $(PHYS_DIR)/tile
ENGINE_DIR = $(PHYS_DIR)/engine

# $(call layout,SCRIPT,LOG): laypnr on its own cores, stopping at the first error,
# with the router's own steps from tools/layout_hooks.tcl
layout = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=tools/layout_hooks.tcl $(layout_settings) taskset -c $(LAYOUT_CPUS) \
	$(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1)

layout_settings = PHYS_DIR=$(PHYS_DIR) TILE_FUNC_SDC=$(TILE_FUNC_SDC) ENGINE_FUNC_SDC=$(ENGINE_FUNC_SDC) \
	$(if $(RELEASE_STEPS),RELEASE_STEPS=$(RELEASE_STEPS))

TILE_FLOW = flow/common.tcl flow/tile/settings.tcl tools/layout_hooks.tcl $(RELEASE_STEPS)

# Each level starts from its own copy of the synthesized netlist, which the
# sign-off configuration names, so a later synthesis run can't change the
# netlist that the layout is compared with.
$(TILE_DIR)/synth.v: $(TILE_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(TILE_DIR)/floorplan.odb: flow/tile/floorplan.tcl flow/tile/pin_order.txt $(TILE_FLOW) $(TILE_DIR)/synth.v
	TILE_NETLIST=$(TILE_DIR)/synth.v $(call layout,$<,$(@D)/floorplan.log)

$(TILE_DIR)/pdn.odb: flow/tile/pdn.tcl $(TILE_DIR)/floorplan.odb $(TILE_FLOW)
	$(call layout,$<,$(@D)/pdn.log)

$(TILE_DIR)/scan_swap.odb: flow/tile/scan_swap.tcl $(TILE_DIR)/pdn.odb $(TILE_FLOW)
	$(call layout,$<,$(@D)/scan_swap.log)

$(TILE_DIR)/place.odb: flow/tile/place.tcl flow/tile/stitch.tcl $(TILE_FUNC_SDC) \
		$(TILE_DIR)/scan_swap.odb $(TILE_FLOW)
	$(call layout,$<,$(@D)/place.log)

$(TILE_DIR)/cts.odb: flow/tile/cts.tcl $(TILE_FUNC_SDC) $(TILE_DIR)/place.odb $(TILE_FLOW)
	$(call layout,$<,$(@D)/cts.log)

TILE_ROUTE = $(addprefix $(TILE_DIR)/route.,odb def v spef)

$(TILE_ROUTE) &: flow/tile/route.tcl $(TILE_FUNC_SDC) $(TILE_DIR)/cts.odb $(TILE_FLOW)
	$(call layout,$<,$(@D)/route.log)

# The ECO stage always runs last. With nothing to repair it passes the
# routed files on unchanged.
TILE_FINAL = $(addprefix $(TILE_DIR)/final.,odb def v spef)

# With nothing to repair the stage copies route.* to final.*, and the copies
# keep their sources' dates to the second, a fraction older than the sources,
# so the stage is dated anew to stay up to date.
$(TILE_FINAL) &: flow/tile/eco.tcl flow/eco.tcl $(TILE_FUNC_SDC) $(TILE_ROUTE) $(TILE_FLOW)
	$(call layout,$<,$(@D)/eco.log)
	touch $(TILE_FINAL)

# Views of the routed tile, one corner a session
$(TILE_DIR)/abe_tile_ss.lib $(TILE_DIR)/abe_tile.lef &: flow/tile/abstract.tcl $(TILE_FINAL)
	ABSTRACT_CORNER=SS $(call layout,$<,$(@D)/abstract.ss.log)

$(TILE_DIR)/abe_tile_ff.lib: flow/tile/abstract.tcl $(TILE_FINAL)
	ABSTRACT_CORNER=FF $(call layout,$<,$(@D)/abstract.ff.log)

$(TILE_DIR)/abe_tile_tt.lib: flow/tile/abstract.tcl $(TILE_FINAL)
	ABSTRACT_CORNER=TT $(call layout,$<,$(@D)/abstract.tt.log)

.PHONY: tile-floorplan tile-place tile-cts tile-route tile-abstract
tile-floorplan: $(TILE_DIR)/pdn.odb
tile-place: $(TILE_DIR)/place.odb
tile-cts: $(TILE_DIR)/cts.odb
tile-route: $(TILE_FINAL)
tile-abstract: $(TILE_DIR)/abe_tile_ss.lib $(TILE_DIR)/abe_tile_tt.lib $(TILE_DIR)/abe_tile_ff.lib $(TILE_DIR)/abe_tile.lef

ENGINE_FLOW = flow/common.tcl flow/engine/settings.tcl tools/layout_hooks.tcl $(RELEASE_STEPS)
TILE_VIEWS = $(TILE_DIR)/abe_tile.lef $(TILE_DIR)/abe_tile_ss.lib $(TILE_DIR)/abe_tile_tt.lib $(TILE_DIR)/abe_tile_ff.lib

$(ENGINE_DIR)/synth.v: $(ENGINE_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(ENGINE_DIR)/floorplan.odb: flow/engine/floorplan.tcl $(ENGINE_FLOW) $(ENGINE_DIR)/synth.v $(TILE_VIEWS)
	ENGINE_NETLIST=$(ENGINE_DIR)/synth.v $(call layout,$<,$(@D)/floorplan.log)

$(ENGINE_DIR)/pdn.odb: flow/engine/pdn.tcl $(ENGINE_DIR)/floorplan.odb $(ENGINE_FLOW)
	$(call layout,$<,$(@D)/pdn.log)

$(ENGINE_DIR)/scan_swap.odb: flow/engine/scan_swap.tcl $(ENGINE_DIR)/pdn.odb $(ENGINE_FLOW)
	$(call layout,$<,$(@D)/scan_swap.log)

$(ENGINE_DIR)/place.odb: flow/engine/place.tcl flow/engine/stitch.tcl $(ENGINE_FUNC_SDC) \
		$(ENGINE_DIR)/scan_swap.odb $(ENGINE_FLOW)
	$(call layout,$<,$(@D)/place.log)

$(ENGINE_DIR)/cts.odb: flow/engine/cts.tcl flow/engine/clock_trunk.tcl $(ENGINE_FUNC_SDC) \
		$(ENGINE_DIR)/place.odb $(ENGINE_FLOW)
	$(call layout,$<,$(@D)/cts.log)

ENGINE_ROUTE = $(addprefix $(ENGINE_DIR)/route.,odb def v spef)

$(ENGINE_ROUTE) &: flow/engine/route.tcl flow/engine/clock_trim.tcl $(ENGINE_FUNC_SDC) \
		$(ENGINE_DIR)/cts.odb $(ENGINE_FLOW)
	$(call layout,$<,$(@D)/route.log)

ENGINE_FINAL = $(addprefix $(ENGINE_DIR)/final.,odb def v spef)

$(ENGINE_FINAL) &: flow/engine/eco.tcl flow/eco.tcl $(ENGINE_FUNC_SDC) $(ENGINE_ROUTE) $(ENGINE_FLOW)
	$(call layout,$<,$(@D)/eco.log)
	touch $(ENGINE_FINAL)

.PHONY: engine-floorplan engine-place engine-cts engine-route
engine-floorplan: $(ENGINE_DIR)/pdn.odb
engine-place: $(ENGINE_DIR)/place.odb
engine-cts: $(ENGINE_DIR)/cts.odb
engine-route: $(ENGINE_FINAL)

# CI takes the tile through placement, whose stages stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal placement or a
# supply pin off the grid.
.PHONY: place-tile-ci
place-tile-ci: $(TILE_DIR)/place.odb

# GDS merge and pictures, made by open tools from the layout's DEF
include flow/views.mk
