# Directed run of erratum V1 on the patched engine RTL of release 1.1

# A START or W1C of DONE whose write is done at the edge at which the AXI
# reset takes effect must answer OKAY and be lost, and the repeated START must
# start the job. The self-tests move that START, or that W1C, one cycle ahead
# of the edge, where the request is taken, so the lost case must fail.
ERRATUM_DIR ?= build/erratum

$(ERRATUM_DIR)/files.f: $(ECO_DIR)/design.json tests/erratum/erratum_v1_tb.sv
	mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@
	printf '%s\n' $(wildcard $(ECO_SRC)/tb/macros/*.sv) $(ASAP7_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		tests/erratum/erratum_v1_tb.sv >> $@

.PHONY: erratum-v1 erratum-v1-selftest erratum-v1-done-selftest
erratum-v1: $(ERRATUM_DIR)/files.f
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_DIR)/erratum_v1.log -- \
		$(call erratum_simulation,$<)

erratum-v1-selftest: $(ERRATUM_DIR)/files.f
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_DIR)/start_ahead.log \
		--expect-failure "FAIL erratum v1 lost" -- $(call erratum_simulation,$<,+lost_lead=1)

erratum-v1-done-selftest: $(ERRATUM_DIR)/files.f
	$(PYTHON) scripts/sim_check.py "erratum v1" --log $(ERRATUM_DIR)/done_ahead.log \
		--expect-failure "FAIL erratum v1 done_lost" -- $(call erratum_simulation,$<,+done_lead=1)
