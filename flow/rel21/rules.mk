# Release 2.1: errata V1 and V2 fixed as a metal-only ECO on the spare cells of the
# routed engine of release 2.0. Included by the Makefile after the rules of
# release 2.0.

REL21_DIR = build/rel21
REL21_SRC = $(REL21_DIR)/src
REL21_PATCH = eco/axi_reset_erratum.patch

# Revision 2 copy: the frozen sources with both patches, vectors written anew
$(REL21_SRC)/patched: $(ECO_PATCH) $(REL21_PATCH) $(ECO_COPIED_FILES)
	rm -rf $(REL21_SRC)
	mkdir -p $(REL21_SRC)
	cp -r $(ECO_COPIED) $(REL21_SRC)/
	patch -p1 -s -d $(REL21_SRC) < $(ECO_PATCH)
	patch -p1 -s -d $(REL21_SRC) < $(REL21_PATCH)
	cd $(REL21_SRC) && $(PYTHON) model/gen_cases.py
	touch $@

$(REL21_DIR)/design.json: $(REL21_SRC)/patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --copy $(REL21_SRC) --out $@

# Whole synthesis of the revision 2 copy
REL21_RTL = $(addprefix $(REL21_SRC)/,$(ENGINE_RTL))

$(REL21_DIR)/synth/abe_engine.v: $(REL21_SRC)/patched tools/synth.tcl constraints/abe_engine.func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(REL21_RTL) > $(@D)/files.f
	$(call synthesize,$(@D),abe_engine,constraints/abe_engine.func.sdc,blackboxes abe_tile macros "$(SRAMS)")

.PHONY: rel21-copy rel21-synth
rel21-copy: $(REL21_DIR)/design.json
rel21-synth: $(REL21_DIR)/synth/abe_engine.v

# Metal-only ECO on the routed engine of 2.0
# The tile is 2.0's. The engine's folder takes the tile's through a link, so
# that the stages find its views where they look for them.
REL21_PHYS = $(REL21_DIR)/phys
REL21_ENGINE = $(REL21_PHYS)/engine
REL21_ECO = $(REL21_DIR)/eco
REL21_START = $(REL20_PHYS)/engine
REL21_USED = eco/rel21/used_spares.txt
REL21_CELL_LEFS = $(filter %_1x_201209.lef %_1x_220121a.lef,$(ASAP7_LEFS))
rel21_lefs = $(addprefix --lef ,$(REL21_CELL_LEFS))
rel21_layout = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=tools/layout_hooks.tcl PHYS_DIR=$(REL21_PHYS) \
	ENGINE_FUNC_SDC=$(ENGINE_FUNC_SDC) ECO_DIR=$(REL21_ECO) TILE_LEF=$(REL20_PHYS)/tile/abe_tile.lef \
	USED_SPARES=$(REL21_USED) START_DB=$(REL21_START)/final.odb taskset -c $(LAYOUT_CPUS) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1)

# Mapping onto the spares, and the ECO's netlist. The committed list of used
# spares must be the one that the mapping writes.
$(REL21_ECO)/edits.txt $(REL21_DIR)/synth_eco.v &: scripts/spare_map.py eco/rel21/change.txt $(REL21_USED) \
		$(REL21_START)/final.def $(REL21_START)/spares.txt $(REL21_START)/synth.v
	mkdir -p $(REL21_ECO)
	$(PYTHON) scripts/spare_map.py --def $(REL21_START)/final.def --groups $(REL21_START)/spares.txt \
		--synth $(REL21_START)/synth.v --change eco/rel21/change.txt --edits $(REL21_ECO)/edits.txt \
		--used $(REL21_ECO)/used_spares.txt --netlist $(REL21_DIR)/synth_eco.v
	diff -u $(REL21_USED) $(REL21_ECO)/used_spares.txt \
		|| { echo "FAIL spare map: $(REL21_USED) is not the list that the mapping writes"; exit 1; }

# Pin moves with the wiring that served moved pins alone taken away, and the
# scratch DEF in which every other net is held
$(REL21_ECO)/edited.def $(REL21_ECO)/route_nets.txt $(REL21_ECO)/layers.txt &: scripts/metal_eco.py \
		$(REL21_ECO)/edits.txt $(REL21_START)/final.def
	$(PYTHON) scripts/metal_eco.py edit --def $(REL21_START)/final.def $(rel21_lefs) --edits $(REL21_ECO)/edits.txt \
		--out $(REL21_ECO)/edited.def --report $(REL21_ECO)/layers.txt --route-nets $(REL21_ECO)/route_nets.txt

$(REL21_ECO)/scratch.def: $(REL21_ECO)/edited.def $(REL21_ECO)/route_nets.txt
	$(PYTHON) scripts/metal_eco.py scratch --def $< $(rel21_lefs) --route-nets $(REL21_ECO)/route_nets.txt --out $@

$(REL21_ECO)/branches.def: flow/rel21/route_branches.tcl $(REL21_ECO)/scratch.def flow/common.tcl flow/engine/settings.tcl
	$(call rel21_layout,$<,$(REL21_ECO)/branches.log)

$(REL21_ECO)/spliced.def: $(REL21_ECO)/branches.def $(REL21_ECO)/edited.def
	$(PYTHON) scripts/metal_eco.py splice --def $(REL21_ECO)/edited.def --routed $< $(rel21_lefs) \
		--route-nets $(REL21_ECO)/route_nets.txt --top-layer M5 --out $@ --report $(REL21_ECO)/splice.txt

$(REL21_ECO)/eco.tcl: $(REL21_ECO)/spliced.def $(REL21_ECO)/edits.txt
	$(PYTHON) scripts/metal_eco.py script --def $< $(rel21_lefs) --edits $(REL21_ECO)/edits.txt \
		--route-nets $(REL21_ECO)/route_nets.txt --out $@

REL21_FINAL = $(addprefix $(REL21_ENGINE)/final.,odb def v spef)

$(REL21_FINAL) &: flow/rel21/final.tcl $(REL21_ECO)/eco.tcl $(REL21_START)/final.odb $(ENGINE_FUNC_SDC) \
		flow/common.tcl $(REL21_USED)
	mkdir -p $(REL21_ENGINE)
	ln -sfn ../../rel20/phys/tile $(REL21_PHYS)/tile
	$(call rel21_layout,$<,$(REL21_ENGINE)/final.log)

# KLayout places the tiles by the abstract that it reads, so it must be the
# 2.0 tile's, not that of the default build folder.
REL21_ENGINE_LEFS = $(ASAP7_LEFS) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(REL20_PHYS)/tile/abe_tile.lef

$(REL21_ENGINE)/final.gds: $(REL21_ENGINE)/final.def $(REL20_PHYS)/tile/final.gds scripts/gds_unique_shapes.py
	$(call technology,$(@D),$(REL21_ENGINE_LEFS))
	GDS_ALLOW_EMPTY='fakeram.*' $(call merge,abe_engine,$(@D),$(ASAP7_GDS) $(REL20_PHYS)/tile/final.gds)
	$(KLAYOUT) -zz -r scripts/gds_unique_shapes.py -rd in_gds=$@ -rd out_gds=$@ >> $(@D)/gds.log 2>&1 \
		|| (tail $(@D)/gds.log; false)
	tail -n 1 $(@D)/gds.log

.PHONY: rel21-engine
rel21-engine: $(REL21_ENGINE)/final.gds $(REL21_DIR)/synth_eco.v $(REL21_DIR)/design.json

# Views of release 2.0 against a clean build of its release commit
# The 2.1 release run rebuilds 2.0, its start, and must find every view
# equal to the committed checksums, GDS without its dates.
REL20_CHECKSUMS = runs/release_2.0_views.sha256
REL20_HANDOFF = $(REL20_DIR)/handoff
REL20_VIEWS = $(foreach level,tile engine,$(level)_def=$(REL20_PHYS)/$(level)/final.def \
		$(level)_netlist=$(REL20_PHYS)/$(level)/final.v $(level)_spef=$(REL20_PHYS)/$(level)/final.spef \
		$(level)_gds=$(REL20_PHYS)/$(level)/final.gds $(level)_synth=$(REL20_PHYS)/$(level)/synth.v \
		$(level)_lef=$(REL20_HANDOFF)/abe_$(level)/abe_$(level).lef \
		$(foreach corner,ss ff,$(level)_lib_$(corner)=$(REL20_HANDOFF)/abe_$(level)/abe_$(level)_$(corner).lib)) \
	tile_abstract=$(REL20_PHYS)/tile/abe_tile.lef tile_lib_tt=$(REL20_PHYS)/tile/abe_tile_tt.lib \
	$(foreach corner,ss ff,engine_lib_shift_$(corner)=$(REL20_HANDOFF)/abe_engine/abe_engine_shift_$(corner).lib)

.PHONY: rel20-views-check
rel20-views-check:
	$(PYTHON) scripts/view_checksums.py --check $(REL20_CHECKSUMS) $(REL20_VIEWS)

# Own checks of release 2.1
# The tile is 2.0's, so its checks are 2.0's. The engine's take the ECO'd
# layout and the revision 2 copy by variables, as 1.1's did, and make
# rel21-TARGET runs them with 2.0's layout variables beside.
REL21_CHECKS = $(REL21_DIR)/checks
rel21_make = $(rel20_make) CONFIG_SUFFIX=_rel21 RUN_SUFFIX=-2.1 \
	HANDOFF_SOURCE=$(REL21_PHYS) HANDOFF_DIR=$(REL21_DIR)/handoff HANDOFF_WORK=$(REL21_DIR)/handoff_work/views

.PHONY: rel21-floorplan-check rel21-floorplan-levels rel21-scan-shift rel21-xprop rel21-flat-checks rel21-vt-share \
	rel21-ir-split rel21-equivalence
rel21-floorplan-check:
	$(rel20_make) rel21-floorplan-levels

# The tile as 2.0 built it, and the ECO'd engine with its used spares
rel21-floorplan-levels:
	status=0; \
	FLOORPLAN_LEVEL=tile FLOORPLAN_STAGE=final $(floorplan_check) $(OPENROAD) -exit -no_splash -no_init \
		scripts/check_floorplan.tcl || status=1; \
	FLOORPLAN_LEVEL=engine FLOORPLAN_STAGE=final FLOORPLAN_DEF=$(REL21_ENGINE)/final.def SPARES_USED=$(REL21_USED) \
		$(floorplan_check) $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl || status=1; \
	exit $$status

rel21-scan-shift:
	$(call scan_shift,$(REL20_PHYS)/tile/final.v,$(REL21_ENGINE)/final.v,$(REL21_CHECKS)/shift,--used-spares $(REL21_USED))

$(REL21_CHECKS)/xprop/files.f: $(REL21_DIR)/design.json tests/xprop/xprop_tb.sv
	mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@
	printf '%s\n' $(wildcard $(REL21_SRC)/tb/macros/*.sv) $(ASAP7_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		tests/xprop/xprop_tb.sv >> $@

rel21-xprop: $(REL21_CHECKS)/xprop/files.f
	$(PYTHON) scripts/sim_check.py xprop --log $(REL21_CHECKS)/xprop/xprop.log -- $(call xprop_simulation,$<)

rel21-flat-checks:
	$(rel20_make) flat-checks FLAT_DIR=$(REL21_CHECKS)/flat \
		FLAT_ENGINE_NETLIST=$(REL21_ENGINE)/final.v FLAT_ENGINE_SPEF=$(REL21_ENGINE)/final.spef

rel21-vt-share:
	$(PYTHON) scripts/vt_share.py abe_tile=$(REL20_PHYS)/tile/final.v abe_engine=$(REL21_ENGINE)/final.v

rel21-ir-split:
	$(PYTHON) scripts/ir_split.py --tile build/signoff/abe_tile-2.0/report.json \
		--engine build/signoff/abe_engine-2.1/report.json

# The ECO'd engine against the whole synthesis of the revision 2 copy,
# register by register, and the same job on two changed gates must fail
# Revision 2 renames the registers of the three AXI readies, whose flops keep
# 2.0's names.
REL21_RENAMED = u_regfile.s_axi_awready=u_regfile.aw_ready u_regfile.s_axi_wready=u_regfile.w_ready \
	u_regfile.s_axi_arready=u_regfile.ar_ready
rel21_equivalence = $(MAKE) --no-print-directory ECO_EQUIV_DIR=$(REL21_DIR)/equivalence \
	ECO_EQUIV_SYNTH=$(REL21_DIR)/synth ECO_EQUIV_ROUTED=$(REL21_ENGINE)/final.v ECO_EQUIV_RENAMED="$(REL21_RENAMED)"

rel21-equivalence: $(REL21_DIR)/synth/abe_engine.v $(REL21_ENGINE)/final.v
	$(rel21_equivalence) eco-equivalence

# Each used spare gate swapped for its twin (AND2 to OR2 and back) must end
# in a difference, exit 1.
REL21_EQUIV_DIR = $(REL21_DIR)/equivalence
REL21_EQUIV_CHANGES = $(shell grep -v '^\#' $(REL21_USED) | grep -v tie | cut -d' ' -f1)

.PHONY: rel21-equivalence-selftest
rel21-equivalence-selftest: ECO_EQUIV_DIR = $(REL21_EQUIV_DIR)
rel21-equivalence-selftest: rel21-equivalence tests/equivalence/change_gate.py
	status=0; for cell in $(REL21_EQUIV_CHANGES); do \
		folder=changed_$$cell; mkdir -p $(REL21_EQUIV_DIR)/$$folder; \
		$(PYTHON) tests/equivalence/change_gate.py --instance $$cell \
			$(REL21_EQUIV_DIR)/engine/abe_engine.v $(REL21_EQUIV_DIR)/$$folder/abe_engine.v || exit 1; \
		$(call eco_equivalence_job,$$folder) > $(REL21_EQUIV_DIR)/$$folder.equivalence.yaml; \
		($(call eco_equivalence_run,$$folder,1,rel21 equivalence selftest $$cell)) || status=1; \
	done; exit $$status

# Hand-off of 2.1: the tile of 2.0 and the ECO'd engine
.PHONY: rel21-handoff rel21-handoff-check rel21-handoff-selftest rel21-handoff-lef-check
rel21-handoff rel21-handoff-check rel21-handoff-selftest rel21-handoff-lef-check: rel21-%:
	$(rel21_make) $*

# Picture of the 2.1 engine, the used spares in red
doc/images/rel21_engine_spares.png: scripts/eco_picture.py $(REL21_ENGINE)/final.def $(REL21_USED)
	$(PYTHON) scripts/eco_picture.py --def $(REL21_ENGINE)/final.def \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(ASAP7_LEFS) \
			$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(REL20_PHYS)/tile/abe_tile.lef)) \
		$(addprefix --eco ,$(shell grep -v '^#' $(REL21_USED) | cut -d' ' -f1)) --scale 1.5 --out $@

# Checks of the revision 2 copy that CI runs
.PHONY: rel21-model-test rel21-mutants
rel21-model-test: $(REL21_SRC)/patched
	cd $(REL21_SRC) && $(PYTHON) -m pytest -q model

rel21-mutants: $(REL21_DIR)/design.json
	$(SIGNOFF) run signoff/abe_engine_rel21.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/abe_engine-2.1.mutants

# The splice must fail when the router took kept wiring away (one kept
# segment of _05109_ dropped from the routed DEF) and when new wiring lies
# above the allowed layer (M3, where the route went up to M5).
REL21_ECO_SELFTEST = $(REL21_ECO)/selftest
rel21_splice = $(PYTHON) scripts/metal_eco.py splice --def $(REL21_ECO)/edited.def $(rel21_lefs) \
	--route-nets $(REL21_ECO)/route_nets.txt --report $(REL21_ECO_SELFTEST)/splice.txt

.PHONY: rel21-eco-selftest
rel21-eco-selftest: $(REL21_ECO)/branches.def $(REL21_ECO)/edited.def
	mkdir -p $(REL21_ECO_SELFTEST)
	awk '$$1 == "-" && $$2 == "_05109_" { net = 1 } net && /NEW M3 \( 54657 91953 \)/ { net = 0; next } { print }' \
		$< > $(REL21_ECO_SELFTEST)/lost.def
	$(PYTHON) scripts/sim_check.py "metal eco" --log $(REL21_ECO_SELFTEST)/lost.log \
		--expect-failure "FAIL metal eco: _05109_: the router took away kept wiring" -- \
		$(rel21_splice) --routed $(REL21_ECO_SELFTEST)/lost.def --out $(REL21_ECO_SELFTEST)/lost_spliced.def
	$(PYTHON) scripts/sim_check.py "metal eco" --log $(REL21_ECO_SELFTEST)/high.log \
		--expect-failure "FAIL metal eco: _22316_: new wiring on" -- \
		$(rel21_splice) --routed $< --top-layer M3 --out $(REL21_ECO_SELFTEST)/high_spliced.def

# The readies' reset mask: a copy of revision 2 without it must fail both
# the bench's AXI-reset run and the directed run of the errata, where the
# offers made in the cycle from E0 to E1 are taken at E1 and never answered.
REL21_UNMASKED = $(REL21_DIR)/unmasked

$(REL21_UNMASKED)/files.f: $(REL21_DIR)/design.json
	rm -rf $(REL21_UNMASKED) && mkdir -p $(REL21_UNMASKED)
	cp -r $(REL21_SRC) $(REL21_UNMASKED)/src
	sed -i -E 's/^(  assign s_axi_(aw|w|ar)ready = (aw|w|ar)_ready) && !axi_rst;/\1;/' \
		$(REL21_UNMASKED)/src/rtl/engine/abe_regfile.sv
	[ $$(grep -cE '^  assign s_axi_(aw|w|ar)ready = (aw|w|ar)_ready;' $(REL21_UNMASKED)/src/rtl/engine/abe_regfile.sv) = 3 ] \
		|| { echo "FAIL ready selftest: the three masks were not found"; exit 1; }
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' \
		| sed 's|^$(REL21_SRC)/|$(REL21_UNMASKED)/src/|' > $(REL21_UNMASKED)/rtl.f
	cat $(REL21_UNMASKED)/rtl.f > $@
	printf '%s\n' $(wildcard $(REL21_SRC)/tb/macros/*.sv) $(ERRATUM_ICG_MODEL) $(REL21_UNMASKED)/src/tb/abe_tb.sv >> $@
	cat $(REL21_UNMASKED)/rtl.f > $(REL21_UNMASKED)/erratum.f
	printf '%s\n' $(wildcard $(REL21_SRC)/tb/macros/*.sv) $(ERRATUM_ICG_MODEL) $(ERRATUM_BENCH) >> $(REL21_UNMASKED)/erratum.f

.PHONY: rel21-ready-selftest
rel21-ready-selftest: $(REL21_UNMASKED)/files.f
	$(call bench_simulation,$<,+test=axi_reset +cases=$(REL21_UNMASKED)/src/tests/cases) \
		> $(REL21_UNMASKED)/axi_reset.log 2>&1; \
	grep -q "^BENCH FAIL: " $(REL21_UNMASKED)/axi_reset.log \
		&& grep -q "offered from E0 was taken at edge E0+1, during the AXI reset" $(REL21_UNMASKED)/axi_reset.log \
		|| { echo "FAIL ready selftest: the bench's AXI-reset run did not fail on a transfer taken at E1"; exit 1; }
	@echo "PASS ready selftest: the bench's AXI-reset run failed on a transfer taken at E1"
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(REL21_UNMASKED)/erratum.log \
		--expect-failure "FAIL erratum v1 start_offered" -- $(call erratum_simulation,$(REL21_UNMASKED)/erratum.f)

# The whole synthesis of the revision 2 copy with its automatic names set
# apart from 2.0's, for sign-off's equiv in the -resynth variant
$(REL21_DIR)/reference.v: $(REL21_DIR)/synth/abe_engine.v
	sed -E 's/\b_([0-9]+)_\b/_ref\1_/g' $< > $@
