# Directed run of errata V1 and V2 on the RTL of revisions 1 and 2, and on a
# netlist of revision 2

# Every case writes a START or a W1C of DONE, or reads NUM_KEYS, around the
# edge at which the AXI reset takes effect, and the bench judges it by the
# rule of the revision that ID reads. Revision 1 must lose the write done at
# that edge, and revision 2 must take it. A START, W1C or read offered in the
# next cycle must be taken at E1 and never answered in revision 1, and held
# through the reset and answered after it in revision 2. The self-tests move
# the START done at the edge, or the W1C, one edge ahead on revision 1, where
# it is taken, and judge revision 1 by the rule of revision 2, so each must
# see a case fail.
ERRATUM_DIR ?= build/erratum
ERRATUM_BENCH = tests/erratum/erratum_v1_tb.sv
ERRATUM_ICG_MODEL = $(ASAP7_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call erratum_rtl_files,DESIGN DESCRIPTION,COPY)
erratum_rtl_files = mkdir -p $(@D) && \
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(1)"))["files"]))' > $@ && \
	printf '%s\n' $(wildcard $(2)/tb/macros/*.sv) $(ERRATUM_ICG_MODEL) $(ERRATUM_BENCH) >> $@

$(ERRATUM_DIR)/rev1/files.f: $(ECO_DIR)/design.json $(ERRATUM_BENCH)
	$(call erratum_rtl_files,$<,$(ECO_SRC))

$(ERRATUM_DIR)/rev2/files.f: $(REL21_DIR)/design.json $(ERRATUM_BENCH)
	$(call erratum_rtl_files,$<,$(REL21_SRC))

# Netlist of revision 2
# The engine's netlist and the tile's run with the kit's cell models and the
# copy's SRAM models. The kit models only its RVT cells, so the copies name
# the RVT twin of every LVT and SLVT cell, whose function is the same. The
# tile may also be given as its RTL files, with the package first.
ERRATUM_ENGINE_NETLIST ?= build/rel21/phys/engine/final.v
ERRATUM_TILE_NETLIST ?= build/rel20/phys/tile/final.v
ERRATUM_NETLIST_DIR ?= $(ERRATUM_DIR)/netlist

.PHONY: erratum-netlist-files
erratum-netlist-files: $(REL21_SRC)/patched
	mkdir -p $(ERRATUM_NETLIST_DIR)
	for netlist in $(ERRATUM_ENGINE_NETLIST) $(ERRATUM_TILE_NETLIST); do \
		[ -f $$netlist ] || { echo "FAIL erratum v1: netlist $$netlist is missing"; exit 1; }; \
	done
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(ERRATUM_TILE_NETLIST) > $(ERRATUM_NETLIST_DIR)/tile.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(ERRATUM_ENGINE_NETLIST) > $(ERRATUM_NETLIST_DIR)/engine.v
	printf '%s\n' $(wildcard $(ASAP7_VERILOG)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(REL21_SRC)/tb/macros/*.sv) \
		$(ERRATUM_NETLIST_DIR)/tile.v $(ERRATUM_NETLIST_DIR)/engine.v $(ERRATUM_BENCH) > $(ERRATUM_NETLIST_DIR)/files.f

.PHONY: erratum-v1 erratum-v1-rev2 erratum-v1-netlist
erratum-v1: $(ERRATUM_DIR)/rev1/files.f
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_DIR)/rev1/erratum_v1.log -- \
		$(call erratum_simulation,$<)

erratum-v1-rev2: $(ERRATUM_DIR)/rev2/files.f
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_DIR)/rev2/erratum_v1.log -- \
		$(call erratum_simulation,$<)

erratum-v1-netlist: erratum-netlist-files
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_NETLIST_DIR)/erratum_v1.log -- \
		$(call erratum_simulation,$(ERRATUM_NETLIST_DIR)/files.f)

.PHONY: erratum-v1-selftest erratum-v1-done-selftest erratum-v1-rule-selftest
erratum-v1-selftest: $(ERRATUM_DIR)/rev1/files.f
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_DIR)/rev1/start_ahead.log \
		--expect-failure "FAIL erratum v1 start_edge" -- $(call erratum_simulation,$<,+start_lead=1)

erratum-v1-done-selftest: $(ERRATUM_DIR)/rev1/files.f
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_DIR)/rev1/done_ahead.log \
		--expect-failure "FAIL erratum v1 done_edge" -- $(call erratum_simulation,$<,+done_lead=1)

erratum-v1-rule-selftest: $(ERRATUM_DIR)/rev1/files.f
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_DIR)/rev1/rule2.log \
		--expect-failure "FAIL erratum v1 start_edge" -- $(call erratum_simulation,$<,+rule=2)
