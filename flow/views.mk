# GDS and pictures of each level, from its final DEF

KLAYOUT ?= klayout
OPENROAD ?= openroad
PYTHON ?= python3

ASAP7_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach threshold,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(threshold)_1x_220121a.lef)
ASAP7_GDS = $(foreach threshold,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(threshold)_220121a.gds)

# KLayout's technology file, written beside the DEF
# It finds the LEFs by paths relative to the DEF's folder. A DEF streamed
# with a technology file from elsewhere loses its vias, with a warning only.
# $(call technology,FOLDER,LEFS)
technology = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	--lef-files $(2) --reference-dir $(1)

# $(call merge,TOP,FOLDER,GDS FILES)
merge = $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/final.def -rd in_files="$(3)" \
	-rd seal_file= -rd layer_map= -rd tech_file=$(2)/klayout.lyt -rd out_file=$(2)/final.gds \
	-r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 || (tail $(2)/gds.log; false)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def
	$(call technology,$(@D),$(ASAP7_LEFS))
	$(call merge,abe_tile,$(@D),$(ASAP7_GDS))

# The tiles' layouts go into the engine's GDS, and the SRAMs stay empty,
# since the kit has only their abstracts.
ENGINE_LEFS = $(ASAP7_LEFS) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_DIR)/abe_tile.lef

# The tile's GDS holds the kit's cells again, and the merge adds their shapes
# twice, so each cell keeps one copy of each shape.
$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/final.def $(TILE_DIR)/final.gds scripts/gds_unique_shapes.py
	$(call technology,$(@D),$(ENGINE_LEFS))
	GDS_ALLOW_EMPTY='fakeram.*' $(call merge,abe_engine,$(@D),$(ASAP7_GDS) $(TILE_DIR)/final.gds)
	$(KLAYOUT) -zz -r scripts/gds_unique_shapes.py -rd in_gds=$@ -rd out_gds=$@ >> $(@D)/gds.log 2>&1 \
		|| (tail $(@D)/gds.log; false)
	tail -n 1 $(@D)/gds.log

# $(call picture,DEF,IMAGE,EXTRA LEFS)
picture = PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_IMAGE=$(2) PICTURE_LEFS="$(3)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(basename $(2)).picture.log 2>&1

$(TILE_DIR)/final.png: $(TILE_DIR)/final.def flow/picture.tcl
	$(call picture,$<,$@)

$(ENGINE_DIR)/final.png: $(ENGINE_DIR)/final.def flow/picture.tcl
	$(call picture,$<,$@,$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_DIR)/abe_tile.lef)

.PHONY: tile-gds engine-gds
tile-gds: $(TILE_DIR)/final.gds $(TILE_DIR)/final.png
engine-gds: $(ENGINE_DIR)/final.gds $(ENGINE_DIR)/final.png

# Floorplan picture for the documents: outline, notch, macros and ports of
# the engine's floorplan stage, without supply or signal wiring
doc/images/engine_floorplan.png: scripts/floorplan_picture.py $(ENGINE_DIR)/floorplan.odb
	$(PYTHON) scripts/floorplan_picture.py --def $(ENGINE_DIR)/floorplan.def \
		$(addprefix --lef ,$(ENGINE_LEFS)) --out $@

.PHONY: picture-floorplan
picture-floorplan: doc/images/engine_floorplan.png
