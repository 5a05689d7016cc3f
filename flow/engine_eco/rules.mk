# Release 1.1: the saturation flags as a functional ECO on the routed engine
# of release 1.0. Included by the Makefile after the layout and view rules.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/saturation_flags.patch
ECO_JOINS = eco/joins.txt
ECO_ENGINE_DIR = build/phys/engine_eco
ECO_COPIED = rtl tb model tests design.json
ECO_COPIED_FILES = $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/macros/*.sv model/*.py) design.json

# Patched copy of the frozen sources, with its vectors written anew
$(ECO_SRC)/patched: $(ECO_PATCH) $(ECO_COPIED_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py
	touch $@

$(ECO_DIR)/design.json: $(ECO_SRC)/patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --copy $(ECO_SRC) --out $@

# Reference: synthesis of the patched engine, as for the base
ECO_RTL = $(addprefix $(ECO_SRC)/,$(ENGINE_RTL))

$(ECO_DIR)/synth/abe_engine.v: $(ECO_SRC)/patched tools/synth.tcl constraints/abe_engine.func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/files.f
	$(call synthesize,$(@D),abe_engine,constraints/abe_engine.func.sdc,blackboxes abe_tile macros "$(SRAMS)")

# The reference with its automatic net and cell names set apart from the
# base's. Sign-off pairs registers by instance or output net name, and the
# two syntheses give nets of the same automatic names (such as _05207_)
# other signals, which paired thousands of registers wrongly. Even so, its
# comparison with the ECO'd engine left 22 registers undecided, where the
# two syntheses built a multiplier and some control differently.
$(ECO_DIR)/reference.v: $(ECO_DIR)/synth/abe_engine.v
	sed -E 's/\b_([0-9]+)_\b/_ref\1_/g' $< > $@

# Synthesized netlist of release 1.1 as the ECO builds it: the base's
# synthesis with the derived cells and joins added, which sign-off's
# equivalence compares with the ECO'd engine
$(ECO_DIR)/synth_eco.v: scripts/eco_netlist.py $(ECO_DIR)/patch/patch.tcl $(ENGINE_DIR)/synth.v
	$(PYTHON) scripts/eco_netlist.py --base $(ENGINE_DIR)/synth.v --patch $(ECO_DIR)/patch/patch.tcl --out $@

# New logic, derived from the reference against the base's synthesis
$(ECO_DIR)/patch/patch.tcl: scripts/eco_derive.py $(ECO_JOINS) $(ECO_DIR)/synth/abe_engine.v $(ENGINE_DIR)/synth.v
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_derive.py --base $(ENGINE_DIR)/synth.v --reference $(ECO_DIR)/synth/abe_engine.v \
		--joins $(ECO_JOINS) $(addprefix --lef ,$(filter %_1x_220121a.lef,$(ASAP7_LEFS))) \
		--clock clk --clock axi_clk --out $@ --summary $(@D)/summary.txt

# ECO stage on the routed base
ECO_FINAL = $(addprefix $(ECO_ENGINE_DIR)/final.,odb def v spef)

$(ECO_FINAL) &: flow/engine_eco/apply.tcl $(ECO_DIR)/patch/patch.tcl constraints/abe_engine.func.sdc \
		$(ENGINE_ROUTE) $(ENGINE_FLOW) | $(ENGINE_FINAL)
	mkdir -p $(ECO_ENGINE_DIR)
	$(call layout,$<,$(ECO_ENGINE_DIR)/apply.log)

$(ECO_ENGINE_DIR)/final.gds: $(ECO_ENGINE_DIR)/final.def $(TILE_DIR)/final.gds scripts/gds_unique_shapes.py
	$(call technology,$(@D),$(ENGINE_LEFS))
	GDS_ALLOW_EMPTY='fakeram.*' $(call merge,abe_engine,$(@D),$(ASAP7_GDS) $(TILE_DIR)/final.gds)
	$(KLAYOUT) -zz -r scripts/gds_unique_shapes.py -rd in_gds=$@ -rd out_gds=$@ >> $(@D)/gds.log 2>&1 \
		|| (tail $(@D)/gds.log; false)
	tail -n 1 $(@D)/gds.log

$(ECO_ENGINE_DIR)/final.png: $(ECO_ENGINE_DIR)/final.def flow/picture.tcl
	$(call picture,$<,$@,$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_DIR)/abe_tile.lef)

.PHONY: eco-source eco-engine
eco-source: $(ECO_DIR)/design.json $(ECO_DIR)/reference.v $(ECO_DIR)/synth_eco.v
eco-engine: $(ECO_ENGINE_DIR)/final.gds $(ECO_ENGINE_DIR)/final.png release11-source

# Base views against release 1.0
# The tile and the routed base engine must equal those of a clean build of
# the release 1.0 commit, GDS without its dates.
BASE_CHECKSUMS = runs/release_1.0_views.sha256
BASE_VIEWS = tile_def=$(TILE_DIR)/final.def tile_netlist=$(TILE_DIR)/final.v \
	tile_spef=$(TILE_DIR)/final.spef tile_gds=$(TILE_DIR)/final.gds tile_lef=$(TILE_DIR)/abe_tile.lef \
	tile_lib_ss=$(TILE_DIR)/abe_tile_ss.lib tile_lib_tt=$(TILE_DIR)/abe_tile_tt.lib \
	tile_lib_ff=$(TILE_DIR)/abe_tile_ff.lib engine_synth=$(ENGINE_DIR)/synth.v \
	engine_def=$(ENGINE_DIR)/final.def engine_netlist=$(ENGINE_DIR)/final.v \
	engine_spef=$(ENGINE_DIR)/final.spef engine_gds=$(ENGINE_DIR)/final.gds

.PHONY: base-check base-check-selftest
base-check:
	$(PYTHON) scripts/view_checksums.py --check $(BASE_CHECKSUMS) $(BASE_VIEWS)

# A DEF with its design name changed and a GDS with one point moved must
# fail, and a GDS whose dates alone differ must pass.
base-check-selftest:
	mkdir -p $(ECO_DIR)/selftest
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN abe_enginf ;/' $(ENGINE_DIR)/final.def > $(ECO_DIR)/selftest/final.def
	$(PYTHON) scripts/sim_check.py "view checksums" --log $(ECO_DIR)/selftest/changed_def.log \
		--expect-failure "FAIL view checksums: engine_def differs" -- \
		$(PYTHON) scripts/view_checksums.py --check $(BASE_CHECKSUMS) \
		$(subst engine_def=$(ENGINE_DIR)/final.def,engine_def=$(ECO_DIR)/selftest/final.def,$(BASE_VIEWS))
	$(PYTHON) tests/eco/redate_gds.py $(TILE_DIR)/final.gds $(ECO_DIR)/selftest/tile.gds
	$(PYTHON) scripts/sim_check.py "view checksums" --log $(ECO_DIR)/selftest/redated_gds.log -- \
		$(PYTHON) scripts/view_checksums.py --check $(BASE_CHECKSUMS) \
		$(subst tile_gds=$(TILE_DIR)/final.gds,tile_gds=$(ECO_DIR)/selftest/tile.gds,$(BASE_VIEWS))
	$(PYTHON) tests/eco/redate_gds.py --move $(TILE_DIR)/final.gds $(ECO_DIR)/selftest/tile_moved.gds
	$(PYTHON) scripts/sim_check.py "view checksums" --log $(ECO_DIR)/selftest/moved_gds.log \
		--expect-failure "FAIL view checksums: tile_gds differs" -- \
		$(PYTHON) scripts/view_checksums.py --check $(BASE_CHECKSUMS) \
		$(subst tile_gds=$(TILE_DIR)/final.gds,tile_gds=$(ECO_DIR)/selftest/tile_moved.gds,$(BASE_VIEWS))

# Views of release 1.1 against a clean build of its record
# The ECO'd engine's layout views and its hand-off models must equal those
# of a clean build of commit 1130e80, GDS without its dates.
RELEASE11_CHECKSUMS = runs/release_1.1_views.sha256
RELEASE11_VIEWS = eco_def=$(ECO_ENGINE_DIR)/final.def eco_synth=$(ECO_DIR)/synth_eco.v \
	eco_netlist=$(ECO_ENGINE_DIR)/final.v eco_spef=$(ECO_ENGINE_DIR)/final.spef \
	eco_gds=$(ECO_ENGINE_DIR)/final.gds eco_lef=$(HANDOFF_DIR)/abe_engine/abe_engine.lef \
	$(foreach corner,ss ff,eco_lib_$(corner)=$(HANDOFF_DIR)/abe_engine/abe_engine_$(corner).lib \
		eco_lib_shift_$(corner)=$(HANDOFF_DIR)/abe_engine/abe_engine_shift_$(corner).lib)

.PHONY: release11-check
release11-check:
	$(PYTHON) scripts/view_checksums.py --check $(RELEASE11_CHECKSUMS) $(RELEASE11_VIEWS)

# Own checks of release 1.1
# The same checks as for release 1.0, on the tile and the ECO'd engine, and
# the four-state reset run on the patched RTL.
ECO_CHECKS = $(ECO_DIR)/checks

.PHONY: eco-floorplan-check eco-scan-shift eco-xprop eco-flat-checks eco-vt-share eco-ir-split
eco-floorplan-check:
	status=0; \
	FLOORPLAN_LEVEL=tile FLOORPLAN_STAGE=final $(floorplan_check) $(OPENROAD) -exit -no_splash -no_init \
		scripts/check_floorplan.tcl || status=1; \
	FLOORPLAN_LEVEL=engine FLOORPLAN_DEF=$(ECO_ENGINE_DIR)/final.def $(floorplan_check) $(OPENROAD) -exit -no_splash \
		-no_init scripts/check_floorplan.tcl || status=1; \
	exit $$status

eco-scan-shift:
	$(call scan_shift,$(TILE_DIR)/final.v,$(ECO_ENGINE_DIR)/final.v,$(ECO_CHECKS)/shift)

$(ECO_CHECKS)/xprop/files.f: $(ECO_DIR)/design.json tests/xprop/xprop_tb.sv
	mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@
	printf '%s\n' $(wildcard $(ECO_SRC)/tb/macros/*.sv) $(ASAP7_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		tests/xprop/xprop_tb.sv >> $@

eco-xprop: $(ECO_CHECKS)/xprop/files.f
	$(PYTHON) scripts/sim_check.py xprop --log $(ECO_CHECKS)/xprop/xprop.log -- $(call xprop_simulation,$<)

eco-flat-checks:
	$(MAKE) --no-print-directory flat-checks FLAT_DIR=$(ECO_CHECKS)/flat \
		FLAT_ENGINE_NETLIST=$(ECO_ENGINE_DIR)/final.v FLAT_ENGINE_SPEF=$(ECO_ENGINE_DIR)/final.spef

eco-vt-share:
	$(PYTHON) scripts/vt_share.py abe_tile=$(TILE_DIR)/final.v abe_engine=$(ECO_ENGINE_DIR)/final.v

eco-ir-split:
	$(PYTHON) scripts/ir_split.py --tile build/signoff/abe_tile/report.json \
		--engine build/signoff/abe_engine-eco/report.json

# Hand-off views of release 1.1: the tile as built and the ECO'd engine, as
# one source folder for the hand-off rules
RELEASE11_SOURCE = build/release11

.PHONY: release11-source
release11-source:
	mkdir -p $(RELEASE11_SOURCE)
	ln -sfn ../phys/tile $(RELEASE11_SOURCE)/tile
	ln -sfn ../phys/engine_eco $(RELEASE11_SOURCE)/engine

# Checks of the patched copy that CI runs
.PHONY: eco-copy eco-model-test eco-mutants eco-patch
eco-copy: $(ECO_DIR)/design.json

eco-model-test: $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q model

eco-mutants: $(ECO_DIR)/design.json
	$(SIGNOFF) run signoff/abe_engine_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/abe_engine-eco.mutants

eco-patch: $(ECO_DIR)/patch/patch.tcl

# The hand-off's LEF and pin orders against release 1.0's. The engine's LEF
# and both pin orders must equal 1.0's byte for byte. The tile's abstract
# merges its routed wires into the obstructions of the strips that stay open
# at the pin edges and around clk, so a new route changes those rectangles.
# Its LEF must equal 1.0's outside the obstructions, against 1.0's own
# abstract (by checksum), and the differences of the obstructions are
# listed in a report. For release 1.1 that report is empty.
HANDOFF_ENGINE_VIEWS = abe_engine/abe_engine.lef=$(HANDOFF_DIR)/abe_engine/abe_engine.lef \
	abe_engine/abe_engine.pin_order.txt=$(HANDOFF_DIR)/abe_engine/abe_engine.pin_order.txt \
	abe_tile/abe_tile.pin_order.txt=$(HANDOFF_DIR)/abe_tile/abe_tile.pin_order.txt
RELEASE10_HANDOFF = runs/release_1.0_handoff.sha256
RELEASE10_TILE_LEF ?= build/phys/tile/abe_tile.lef
HANDOFF_OBSTRUCTIONS = $(HANDOFF_WORK)/abe_tile.obstructions.txt
LEF_SELFTEST = $(HANDOFF_WORK)/lef_selftest

release10_views = $(PYTHON) scripts/view_checksums.py --check $(RELEASE10_HANDOFF) --subset
tile_lef_against_release10 = $(PYTHON) scripts/compare_abstract_lef.py $(1) --reference $(RELEASE10_TILE_LEF) \
	--report $(2)

.PHONY: handoff-lef-check handoff-lef-check-selftest
handoff-lef-check:
	mkdir -p $(dir $(HANDOFF_OBSTRUCTIONS))
	status=0; \
	$(release10_views) $(HANDOFF_ENGINE_VIEWS) || status=1; \
	$(release10_views) abe_tile/abe_tile.lef=$(RELEASE10_TILE_LEF) || status=1; \
	$(call tile_lef_against_release10,$(HANDOFF_DIR)/abe_tile/abe_tile.lef,$(HANDOFF_OBSTRUCTIONS)) || status=1; \
	exit $$status

# Each must fail: the engine's LEF with its size changed, the tile's pin
# order with one pin moved, and the tile's LEF with one pin moved a track or
# its SIZE line changed. The tile's LEF with one obstruction moved must pass
# and list that rectangle as removed and its new place as added.
release10_expect = $(PYTHON) scripts/sim_check.py "$(1)" --log $(LEF_SELFTEST)/$(2).log --expect-failure "FAIL $(1)" --

handoff-lef-check-selftest:
	mkdir -p $(LEF_SELFTEST)
	sed '0,/^  SIZE /s/^  SIZE \([0-9]*\)/  SIZE 1\1/' $(HANDOFF_DIR)/abe_engine/abe_engine.lef > $(LEF_SELFTEST)/abe_engine.lef
	$(call release10_expect,view checksums,engine_lef) $(release10_views) abe_engine/abe_engine.lef=$(LEF_SELFTEST)/abe_engine.lef
	sed '3s/ [0-9.]*$$/ 0.000/' $(HANDOFF_DIR)/abe_tile/abe_tile.pin_order.txt > $(LEF_SELFTEST)/abe_tile.pin_order.txt
	$(call release10_expect,view checksums,tile_pin_order) \
		$(release10_views) abe_tile/abe_tile.pin_order.txt=$(LEF_SELFTEST)/abe_tile.pin_order.txt
	for change in pin-moved size; do \
		$(PYTHON) tests/handoff/doctor_release_lef.py $$change $(HANDOFF_DIR)/abe_tile/abe_tile.lef \
			$(LEF_SELFTEST)/$$change.lef && \
		$(call release10_expect,abstract against release,$$change) \
			$(call tile_lef_against_release10,$(LEF_SELFTEST)/$$change.lef,$(LEF_SELFTEST)/$$change.txt) || exit 1; \
	done
	$(PYTHON) tests/handoff/doctor_release_lef.py obstruction-moved $(RELEASE10_TILE_LEF) $(LEF_SELFTEST)/obstruction.lef
	$(PYTHON) scripts/sim_check.py "abstract against release" --log $(LEF_SELFTEST)/obstruction.log -- \
		$(call tile_lef_against_release10,$(LEF_SELFTEST)/obstruction.lef,$(LEF_SELFTEST)/obstruction.txt)
	grep -q '^M4 removed RECT' $(LEF_SELFTEST)/obstruction.txt && grep -q '^M4 added RECT' $(LEF_SELFTEST)/obstruction.txt \
		&& echo "PASS abstract against release selftest: a moved obstruction is listed ($(LEF_SELFTEST)/obstruction.txt)" \
		|| { echo "FAIL abstract against release selftest: the moved M4 obstruction is not listed"; exit 1; }

# Picture of the ECO'd engine for the documents, the new cells in red
doc/images/engine_eco_cells.png: scripts/eco_picture.py $(ECO_ENGINE_DIR)/final.def
	$(PYTHON) scripts/eco_picture.py --def $(ECO_ENGINE_DIR)/final.def \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(ENGINE_LEFS))) \
		--eco 'eco_*' --eco 'u_job_control.core_*_saturated_reg' --scale 1.5 --out $@

.PHONY: picture-eco
picture-eco: doc/images/engine_eco_cells.png
