# Hand-off views of both levels, timed and written by laypnr from the
# scripts of flow/handoff/. Included by the Makefile after layout.mk.

# Routed databases to take the views from, and where they go. Release 1.1
# takes the tile and the ECO'd engine (make eco-engine links them there);
# HANDOFF_SOURCE=build/phys gives the views of release 1.0. The constraints
# that the views ship and are timed with are the Makefile's SDC_<level>_<mode>,
# 1.x's by default, so a later release names its own together with its
# source folder (make rel20-handoff).
HANDOFF_SOURCE ?= build/release11
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work/views
HANDOFF_THREADS ?= 4

# The routed files are named by their absolute paths, which no layout rule
# makes, so a hand-off takes them as they stand and never starts the layout
# again; the manifest records which run made them.
HANDOFF_TILE = $(abspath $(HANDOFF_SOURCE))/tile
HANDOFF_ENGINE = $(abspath $(HANDOFF_SOURCE))/engine
HANDOFF_FLOW = flow/common.tcl flow/handoff/handoff.tcl
HANDOFF_CORNERS = ss ff
corner_name = $(subst ss,SS,$(subst ff,FF,$(1)))

handoff_constraints = TILE_FUNC_SDC=$(SDC_tile_func) TILE_SHIFT_SDC=$(SDC_tile_shift) \
	ENGINE_FUNC_SDC=$(SDC_engine_func) ENGINE_SHIFT_SDC=$(SDC_engine_shift)

# $(call handoff_session,SCRIPT,LOG,VARIABLES): one laypnr session, its output in LOG
handoff_session = mkdir -p $(dir $(2)) && env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_SOURCE=$(HANDOFF_SOURCE) \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(handoff_constraints) $(3) \
	$(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -5 $(2); echo "FAIL handoff: $(1) stopped (log $(2))"; exit 1; }

# $(call handoff_check,NAME,LOG,COMMAND): a check's command, which must print PASS NAME
handoff_check = $(PYTHON) scripts/sim_check.py "$(1)" --log $(2) -- $(3)

# The source folder and the constraint files are recorded, so that pointing
# HANDOFF_SOURCE or an SDC_ variable elsewhere remakes every view.
handoff_record = $(abspath $(HANDOFF_SOURCE)) $(foreach level,tile engine,$(foreach mode,func shift,$(SDC_$(level)_$(mode))))

$(HANDOFF_WORK)/source: FORCE
	@mkdir -p $(@D)
	@echo '$(handoff_record)' | cmp -s - $@ || echo '$(handoff_record)' > $@

.PHONY: FORCE
FORCE:

# Copies of the layout runs' files, the constraints by mode and the notes
# $(call copy_view,VIEW,SOURCE)
define copy_view
$(1): $(2) $(HANDOFF_WORK)/source
	mkdir -p $$(@D)
	cp $(2) $$@
HANDOFF_COPIES += $(1)
endef

HANDOFF_COPIES =
$(eval $(call copy_view,$(HANDOFF_DIR)/abe_tile/abe_tile.gds,$(HANDOFF_TILE)/final.gds))
$(eval $(call copy_view,$(HANDOFF_DIR)/abe_tile/abe_tile.lef,$(HANDOFF_TILE)/abe_tile.lef))
$(eval $(call copy_view,$(HANDOFF_DIR)/abe_tile/abe_tile.v,$(HANDOFF_TILE)/final.v))
$(eval $(call copy_view,$(HANDOFF_DIR)/abe_tile/abe_tile.spef,$(HANDOFF_TILE)/final.spef))
$(eval $(call copy_view,$(HANDOFF_DIR)/abe_engine/abe_engine.gds,$(HANDOFF_ENGINE)/final.gds))
$(eval $(call copy_view,$(HANDOFF_DIR)/abe_engine/abe_engine.v,$(HANDOFF_ENGINE)/final.v))
$(eval $(call copy_view,$(HANDOFF_DIR)/abe_engine/abe_engine.spef,$(HANDOFF_ENGINE)/final.spef))
$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call copy_view,$(HANDOFF_DIR)/abe_tile/abe_tile_$(corner).lib,$(HANDOFF_TILE)/abe_tile_$(corner).lib)))
$(foreach level,tile engine,$(foreach mode,func shift,\
	$(eval $(call copy_view,$(HANDOFF_DIR)/abe_$(level)/abe_$(level).$(mode).sdc,$(SDC_$(level)_$(mode))))))
$(eval $(call copy_view,$(HANDOFF_DIR)/README.rst,flow/handoff/README.rst))

# Pin order, outline and netlist with supplies of each level, and the
# engine's LEF abstract
$(HANDOFF_DIR)/abe_tile/abe_tile.pin_order.txt $(HANDOFF_DIR)/abe_tile/abe_tile.pg.v \
		$(HANDOFF_WORK)/abe_tile.outline &: flow/handoff/physical.tcl $(HANDOFF_FLOW) \
		$(HANDOFF_TILE)/final.odb $(HANDOFF_WORK)/source
	$(call handoff_session,$<,$(HANDOFF_WORK)/physical.tile.log,HANDOFF_LEVEL=tile)

$(HANDOFF_DIR)/abe_engine/abe_engine.pin_order.txt $(HANDOFF_DIR)/abe_engine/abe_engine.pg.v \
		$(HANDOFF_DIR)/abe_engine/abe_engine.lef $(HANDOFF_WORK)/abe_engine.outline &: \
		flow/handoff/physical.tcl $(HANDOFF_FLOW) $(HANDOFF_ENGINE)/final.odb $(HANDOFF_WORK)/source
	$(call handoff_session,$<,$(HANDOFF_WORK)/physical.engine.log,HANDOFF_LEVEL=engine)

# The engine's Liberty model, one corner a session, and where its port
# budgets count from at that corner
$(HANDOFF_DIR)/abe_engine/abe_engine_%.lib $(HANDOFF_WORK)/abe_engine.%.arrivals: \
		flow/handoff/engine_model.tcl $(HANDOFF_FLOW) $(HANDOFF_ENGINE)/final.odb $(HANDOFF_ENGINE)/final.spef \
		$(HANDOFF_TILE)/abe_tile_%.lib $(SDC_engine_func) $(HANDOFF_WORK)/source
	$(call handoff_session,$<,$(HANDOFF_WORK)/engine_model.$*.log,HANDOFF_CORNER=$*)

# The engine's model of the scan shift mode, one corner a session
# The shift rules match their files with a shorter stem than the functional
# rules do, and make takes the rule with the shorter stem.
$(HANDOFF_DIR)/abe_engine/abe_engine_shift_%.lib $(HANDOFF_WORK)/abe_engine.shift.%.arrivals: \
		flow/handoff/engine_model.tcl $(HANDOFF_FLOW) $(HANDOFF_ENGINE)/final.odb $(HANDOFF_ENGINE)/final.spef \
		$(HANDOFF_TILE)/abe_tile_%.lib $(SDC_engine_shift) $(HANDOFF_WORK)/source
	$(call handoff_session,$<,$(HANDOFF_WORK)/engine_model.shift.$*.log,HANDOFF_CORNER=$* HANDOFF_MODE=shift)

# A top that holds one instance of a model, for timing the model alone
$(HANDOFF_WORK)/abe_engine_%.wrapper.v: $(HANDOFF_DIR)/abe_engine/abe_engine_%.lib scripts/liberty_check.py
	$(PYTHON) scripts/liberty_check.py wrapper $< $@

$(HANDOFF_WORK)/abe_tile_%.wrapper.v: $(HANDOFF_DIR)/abe_tile/abe_tile_%.lib scripts/liberty_check.py
	$(PYTHON) scripts/liberty_check.py wrapper $< $@

# $(call model_session,LEVEL,CORNER,MODEL,OUT,MORE VARIABLES)
# The wrapper is the one made from the hand-off model of the same file name.
model_session = $(call handoff_session,flow/handoff/model_timing.tcl,$(strip $(4)).log,HANDOFF_LEVEL=$(1) \
	HANDOFF_CORNER=$(2) HANDOFF_MODEL=$(strip $(3)) \
	HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(basename $(notdir $(strip $(3)))).wrapper.v HANDOFF_OUT=$(strip $(4)) $(5))

# Checks of the views
# The engine's abstract keeps its pins on the west edge and the notch free;
# the tile's pins stand on the west and east edges and its clock on the
# south edge. The engine's model must meet its port budgets at each corner.
ENGINE_CLOSED_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8 M9

$(HANDOFF_WORK)/abe_engine.lef.check: $(HANDOFF_DIR)/abe_engine/abe_engine.lef $(HANDOFF_WORK)/abe_engine.outline \
		scripts/check_abstract_lef.py
	$(call handoff_check,abstract,$@.run,$(PYTHON) scripts/check_abstract_lef.py $< \
		--outline $(HANDOFF_WORK)/abe_engine.outline --macro abe_engine --pin-edges west \
		--closed-layers $(ENGINE_CLOSED_LAYERS))
	mv $@.run $@

$(HANDOFF_WORK)/abe_tile.lef.check: $(HANDOFF_DIR)/abe_tile/abe_tile.lef $(HANDOFF_WORK)/abe_tile.outline \
		scripts/check_abstract_lef.py
	$(call handoff_check,abstract,$@.run,$(PYTHON) scripts/check_abstract_lef.py $< \
		--outline $(HANDOFF_WORK)/abe_tile.outline --macro abe_tile --pin-edges west east south)
	mv $@.run $@

$(HANDOFF_WORK)/gds.check: $(HANDOFF_DIR)/abe_engine/abe_engine.gds $(HANDOFF_DIR)/abe_tile/abe_tile.gds \
		$(HANDOFF_WORK)/abe_engine.outline $(HANDOFF_WORK)/abe_tile.outline scripts/check_handoff_gds.py
	$(call handoff_check,gds,$@.tile,$(PYTHON) scripts/check_handoff_gds.py $(HANDOFF_DIR)/abe_tile/abe_tile.gds \
		--top abe_tile --outline $(HANDOFF_WORK)/abe_tile.outline)
	$(call handoff_check,gds,$@.engine,$(PYTHON) scripts/check_handoff_gds.py $(HANDOFF_DIR)/abe_engine/abe_engine.gds \
		--top abe_engine --outline $(HANDOFF_WORK)/abe_engine.outline \
		--block abe_tile:$(HANDOFF_WORK)/abe_tile.outline:16 --same-block abe_tile:$(HANDOFF_DIR)/abe_tile/abe_tile.gds)
	cat $@.tile $@.engine > $@

$(HANDOFF_WORK)/abe_engine_%.budgets: flow/handoff/model_timing.tcl $(HANDOFF_FLOW) \
		$(HANDOFF_DIR)/abe_engine/abe_engine_%.lib $(HANDOFF_WORK)/abe_engine.%.arrivals \
		$(HANDOFF_WORK)/abe_engine_%.wrapper.v $(SDC_engine_func)
	$(call model_session,engine,$*,$(HANDOFF_DIR)/abe_engine/abe_engine_$*.lib,$@,\
		HANDOFF_ARRIVALS=$(HANDOFF_WORK)/abe_engine.$*.arrivals)

$(HANDOFF_WORK)/abe_engine_%.budgets.check: $(HANDOFF_WORK)/abe_engine_%.budgets scripts/liberty_check.py
	$(call handoff_check,port budgets,$@.run,$(PYTHON) scripts/liberty_check.py budgets \
		--name "abe_engine $(call corner_name,$*)" --model $<)
	mv $@.run $@

$(HANDOFF_WORK)/abe_engine_shift_%.budgets: flow/handoff/model_timing.tcl $(HANDOFF_FLOW) \
		$(HANDOFF_DIR)/abe_engine/abe_engine_shift_%.lib $(HANDOFF_WORK)/abe_engine.shift.%.arrivals \
		$(HANDOFF_WORK)/abe_engine_shift_%.wrapper.v $(SDC_engine_shift)
	$(call model_session,engine,$*,$(HANDOFF_DIR)/abe_engine/abe_engine_shift_$*.lib,$@,\
		HANDOFF_MODE=shift HANDOFF_ARRIVALS=$(HANDOFF_WORK)/abe_engine.shift.$*.arrivals)

$(HANDOFF_WORK)/abe_engine_shift_%.budgets.check: $(HANDOFF_WORK)/abe_engine_shift_%.budgets scripts/liberty_check.py
	$(call handoff_check,port budgets,$@.run,$(PYTHON) scripts/liberty_check.py budgets \
		--name "abe_engine shift $(call corner_name,$*)" --model $<)
	mv $@.run $@

HANDOFF_VIEWS = $(HANDOFF_COPIES) \
	$(foreach level,tile engine,$(addprefix $(HANDOFF_DIR)/abe_$(level)/abe_$(level),.pin_order.txt .pg.v)) \
	$(HANDOFF_DIR)/abe_engine/abe_engine.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/abe_engine/abe_engine_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/abe_engine/abe_engine_shift_$(corner).lib)
HANDOFF_CHECKS = $(HANDOFF_WORK)/abe_engine.lef.check $(HANDOFF_WORK)/abe_tile.lef.check \
	$(HANDOFF_WORK)/gds.check $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/abe_engine_$(corner).budgets.check) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/abe_engine_shift_$(corner).budgets.check)

# The sessions' own outputs stay for the manifest, the checks and their
# self-tests.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_WORK)/abe_engine.$(corner).arrivals $(HANDOFF_WORK)/abe_engine_$(corner).budgets \
	$(HANDOFF_WORK)/abe_engine_$(corner).wrapper.v $(HANDOFF_WORK)/abe_tile_$(corner).wrapper.v \
	$(foreach level,tile engine,$(HANDOFF_WORK)/check/$(level)_$(corner).level \
		$(HANDOFF_WORK)/check/$(level)_$(corner).model) \
	$(HANDOFF_WORK)/abe_engine.shift.$(corner).arrivals $(HANDOFF_WORK)/abe_engine_shift_$(corner).budgets \
	$(HANDOFF_WORK)/abe_engine_shift_$(corner).wrapper.v \
	$(HANDOFF_WORK)/check/engine_shift_$(corner).level $(HANDOFF_WORK)/check/engine_shift_$(corner).model)

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) tools/handoff_manifest.py
	$(PYTHON) tools/handoff_manifest.py --source $(HANDOFF_SOURCE) --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
		$(foreach level,tile engine,$(foreach mode,func shift,\
			--constraints abe_$(level)/abe_$(level).$(mode).sdc=$(SDC_$(level)_$(mode)))) \
		--checks $(HANDOFF_CHECKS) > $(HANDOFF_WORK)/manifest.run || { cat $(HANDOFF_WORK)/manifest.run; exit 1; }
	mv $(HANDOFF_WORK)/manifest.run $@

# Each Liberty model against its own routed level, one corner a session
# The level's session times the routed database on its extracted wires, the
# model's session times the model alone, and both read the arcs at the ports
# that flow/handoff/liberty_ports.txt lists. At the engine the level's
# session also gives its worst slack in each port group, shown beside the
# model's.
HANDOFF_CHECK = $(HANDOFF_WORK)/check

$(HANDOFF_CHECK)/tile_%.level: flow/handoff/level_timing.tcl $(HANDOFF_FLOW) flow/handoff/liberty_ports.txt \
		$(HANDOFF_TILE)/final.odb $(HANDOFF_TILE)/final.spef $(SDC_tile_func) $(HANDOFF_WORK)/source
	$(call handoff_session,$<,$@.log,HANDOFF_LEVEL=tile HANDOFF_CORNER=$* HANDOFF_OUT=$@)

$(HANDOFF_CHECK)/engine_%.level: flow/handoff/level_timing.tcl $(HANDOFF_FLOW) flow/handoff/liberty_ports.txt \
		$(HANDOFF_ENGINE)/final.odb $(HANDOFF_ENGINE)/final.spef $(HANDOFF_TILE)/abe_tile_%.lib \
		$(SDC_engine_func) $(HANDOFF_WORK)/source
	$(call handoff_session,$<,$@.log,HANDOFF_LEVEL=engine HANDOFF_CORNER=$* HANDOFF_OUT=$@)

$(HANDOFF_CHECK)/tile_%.model: flow/handoff/model_timing.tcl $(HANDOFF_FLOW) flow/handoff/liberty_ports.txt \
		$(HANDOFF_DIR)/abe_tile/abe_tile_%.lib $(HANDOFF_WORK)/abe_tile_%.wrapper.v $(SDC_tile_func)
	$(call model_session,tile,$*,$(HANDOFF_DIR)/abe_tile/abe_tile_$*.lib,$@)

$(HANDOFF_CHECK)/engine_%.model: flow/handoff/model_timing.tcl $(HANDOFF_FLOW) flow/handoff/liberty_ports.txt \
		$(HANDOFF_DIR)/abe_engine/abe_engine_%.lib $(HANDOFF_WORK)/abe_engine_%.wrapper.v $(SDC_engine_func)
	$(call model_session,engine,$*,$(HANDOFF_DIR)/abe_engine/abe_engine_$*.lib,$@)

# The engine's shift models against the routed engine in the shift mode, at
# the ports that flow/handoff/liberty_ports.shift.txt lists
$(HANDOFF_CHECK)/engine_shift_%.level: flow/handoff/level_timing.tcl $(HANDOFF_FLOW) flow/handoff/liberty_ports.shift.txt \
		$(HANDOFF_ENGINE)/final.odb $(HANDOFF_ENGINE)/final.spef $(HANDOFF_TILE)/abe_tile_%.lib \
		$(SDC_engine_shift) $(HANDOFF_WORK)/source
	$(call handoff_session,$<,$@.log,HANDOFF_LEVEL=engine HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_OUT=$@)

$(HANDOFF_CHECK)/engine_shift_%.model: flow/handoff/model_timing.tcl $(HANDOFF_FLOW) flow/handoff/liberty_ports.shift.txt \
		$(HANDOFF_DIR)/abe_engine/abe_engine_shift_%.lib $(HANDOFF_WORK)/abe_engine_shift_%.wrapper.v \
		$(SDC_engine_shift)
	$(call model_session,engine,$*,$(HANDOFF_DIR)/abe_engine/abe_engine_shift_$*.lib,$@,HANDOFF_MODE=shift)

# Every table is written, passing or not; handoff-check then fails on any
# that did not pass.
$(HANDOFF_CHECK)/%.table: $(HANDOFF_CHECK)/%.level $(HANDOFF_CHECK)/%.model scripts/liberty_check.py
	$(PYTHON) scripts/liberty_check.py compare --name "abe_$(subst _, ,$(call corner_name,$*))" \
		--level $< --model $(HANDOFF_CHECK)/$*.model > $@ 2>&1 || true

$(HANDOFF_CHECK)/engine_%.budgets.table: $(HANDOFF_WORK)/abe_engine_%.budgets $(HANDOFF_CHECK)/engine_%.level \
		scripts/liberty_check.py
	$(PYTHON) scripts/liberty_check.py budgets --name "abe_engine $(call corner_name,$*)" --model $< \
		--level $(HANDOFF_CHECK)/engine_$*.level.budgets > $@ 2>&1 || true

$(HANDOFF_CHECK)/engine_shift_%.budgets.table: $(HANDOFF_WORK)/abe_engine_shift_%.budgets \
		$(HANDOFF_CHECK)/engine_shift_%.level scripts/liberty_check.py
	$(PYTHON) scripts/liberty_check.py budgets --name "abe_engine shift $(call corner_name,$*)" --model $< \
		--level $(HANDOFF_CHECK)/engine_shift_$*.level.budgets > $@ 2>&1 || true

HANDOFF_TABLES = $(foreach level,tile engine,\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(level)_$(corner).table)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/engine_$(corner).budgets.table) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/engine_shift_$(corner).table) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/engine_shift_$(corner).budgets.table)

$(HANDOFF_CHECK)/liberty_models.txt: $(HANDOFF_TABLES)
	cat $^ > $@.run
	@passed=$$(grep -c '^PASS ' $@.run); \
	if [ $$passed -eq $(words $^) ]; then mv $@.run $@; echo "PASS handoff check: $$passed tables ($@)"; \
	else grep '^FAIL ' $@.run; echo "FAIL handoff check: $$passed of $(words $^) tables passed ($@.run)"; exit 1; fi

# Self-tests: each check of the hand-off must fail on a doctored input
# The engine's abstract with M7 closed over the notch, with a pin moved onto
# the notch's edge and without its OVERLAP outline; the tile's GDS given as
# the engine's; the engine's SS model with 10 ps more setup at ld_data[0]
# against the routed level; and that model with 400 ps more clock to output
# at ld_ready against the port budgets. The SS shift model with 50 ps less
# clock to output at scan_out[0] against the routed level in the shift mode,
# and with 100 ps less there against the shift mode's hold budget.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
expect_failure = $(PYTHON) scripts/sim_check.py "$(1)" --log $(HANDOFF_SELFTEST)/$(2).log \
	--expect-failure "FAIL $(1)" --

.PHONY: handoff-selftest
handoff-selftest: $(HANDOFF_DIR)/abe_engine/abe_engine.lef $(HANDOFF_WORK)/abe_engine.outline \
		$(HANDOFF_DIR)/abe_tile/abe_tile.gds $(HANDOFF_WORK)/abe_tile.outline $(HANDOFF_DIR)/abe_engine/abe_engine_ss.lib \
		$(HANDOFF_WORK)/abe_engine_ss.wrapper.v $(HANDOFF_WORK)/abe_engine.ss.arrivals $(HANDOFF_CHECK)/engine_ss.level \
		$(HANDOFF_DIR)/abe_engine/abe_engine_shift_ss.lib $(HANDOFF_WORK)/abe_engine_shift_ss.wrapper.v \
		$(HANDOFF_WORK)/abe_engine.shift.ss.arrivals $(HANDOFF_CHECK)/engine_shift_ss.level
	mkdir -p $(HANDOFF_SELFTEST)
	for fault in box-obstruction notch-pin no-overlap; do \
		$(PYTHON) tests/handoff/doctor_lef.py $$fault $(HANDOFF_DIR)/abe_engine/abe_engine.lef \
			$(HANDOFF_SELFTEST)/$$fault.lef --outline $(HANDOFF_WORK)/abe_engine.outline && \
		$(call expect_failure,abstract,$$fault) $(PYTHON) scripts/check_abstract_lef.py $(HANDOFF_SELFTEST)/$$fault.lef \
			--outline $(HANDOFF_WORK)/abe_engine.outline --macro abe_engine --pin-edges west \
			--closed-layers $(ENGINE_CLOSED_LAYERS) || exit 1; \
	done
	$(call expect_failure,gds,swapped_gds) $(PYTHON) scripts/check_handoff_gds.py $(HANDOFF_DIR)/abe_tile/abe_tile.gds \
		--top abe_engine --outline $(HANDOFF_WORK)/abe_engine.outline --block abe_tile:$(HANDOFF_WORK)/abe_tile.outline:16
	$(PYTHON) tests/handoff/doctor_liberty.py $(HANDOFF_DIR)/abe_engine/abe_engine_ss.lib \
		$(HANDOFF_SELFTEST)/setup/abe_engine_ss.lib --pin 'ld_data[0]' --timing-type setup_rising --add 10
	$(call model_session,engine,ss,$(HANDOFF_SELFTEST)/setup/abe_engine_ss.lib,$(HANDOFF_SELFTEST)/setup/engine_ss.model)
	$(call expect_failure,liberty models,setup) $(PYTHON) scripts/liberty_check.py compare \
		--name "abe_engine SS, doctored" --level $(HANDOFF_CHECK)/engine_ss.level \
		--model $(HANDOFF_SELFTEST)/setup/engine_ss.model
	$(PYTHON) tests/handoff/doctor_liberty.py $(HANDOFF_DIR)/abe_engine/abe_engine_ss.lib \
		$(HANDOFF_SELFTEST)/output/abe_engine_ss.lib --pin ld_ready --timing-type rising_edge --add 400
	$(call model_session,engine,ss,$(HANDOFF_SELFTEST)/output/abe_engine_ss.lib,\
		$(HANDOFF_SELFTEST)/output/engine_ss.budgets,HANDOFF_ARRIVALS=$(HANDOFF_WORK)/abe_engine.ss.arrivals)
	$(call expect_failure,port budgets,output) $(PYTHON) scripts/liberty_check.py budgets \
		--name "abe_engine SS, doctored" --model $(HANDOFF_SELFTEST)/output/engine_ss.budgets
	$(PYTHON) tests/handoff/doctor_liberty.py $(HANDOFF_DIR)/abe_engine/abe_engine_shift_ss.lib \
		$(HANDOFF_SELFTEST)/shift_arc/abe_engine_shift_ss.lib --pin 'scan_out[0]' --timing-type rising_edge --add=-50
	$(call model_session,engine,ss,$(HANDOFF_SELFTEST)/shift_arc/abe_engine_shift_ss.lib,\
		$(HANDOFF_SELFTEST)/shift_arc/engine_shift_ss.model,HANDOFF_MODE=shift)
	$(call expect_failure,liberty models,shift_arc) $(PYTHON) scripts/liberty_check.py compare \
		--name "abe_engine shift SS, doctored" --level $(HANDOFF_CHECK)/engine_shift_ss.level \
		--model $(HANDOFF_SELFTEST)/shift_arc/engine_shift_ss.model
	$(PYTHON) tests/handoff/doctor_liberty.py $(HANDOFF_DIR)/abe_engine/abe_engine_shift_ss.lib \
		$(HANDOFF_SELFTEST)/shift_hold/abe_engine_shift_ss.lib --pin 'scan_out[0]' --timing-type rising_edge --add=-100
	$(call model_session,engine,ss,$(HANDOFF_SELFTEST)/shift_hold/abe_engine_shift_ss.lib,\
		$(HANDOFF_SELFTEST)/shift_hold/engine_shift_ss.budgets,\
		HANDOFF_MODE=shift HANDOFF_ARRIVALS=$(HANDOFF_WORK)/abe_engine.shift.ss.arrivals)
	$(call expect_failure,port budgets,shift_hold) $(PYTHON) scripts/liberty_check.py budgets \
		--name "abe_engine shift SS, doctored" --model $(HANDOFF_SELFTEST)/shift_hold/engine_shift_ss.budgets
