# Self-test of the promotion checks: make -f tests/promote_checks/promote_checks.mk promote-checks-selftest

PYTHON ?= python3

# Protocol checks of the tile's promotion unit
# Four groups promoted with the next group's header arriving mid-walk must
# pass. Each other case breaks one rule of the block header or the promotion
# request and must stop on its own assertion in the unit. A header for the
# bank in its request cycle would give the walk that header's scales.
PROMOTE_CHECKS_DIR ?= build/promote_checks
PROMOTE_CHECKS_JOBS ?= 3
VERILATOR ?= verilator
PROMOTE_CHECKS_FILES = rtl/abe_pkg.sv tb/ICGx1_ASAP7_75t_R.sv rtl/lib/abe_clock_gate.sv \
	rtl/tile/abe_tile_check_arm.sv rtl/tile/abe_tile_fp32_add.sv rtl/tile/abe_tile_promote.sv \
	tests/promote_checks/promote_checks_tb.sv

$(PROMOTE_CHECKS_DIR)/Vpromote_checks_tb: $(PROMOTE_CHECKS_FILES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -DABE_CHECKS_AFTER_RESET --top-module promote_checks_tb \
		-j $(PROMOTE_CHECKS_JOBS) --Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# $(call promote_check_failure,CASE,MESSAGE): the first assertion of the run
# must be the unit's own, with this message
promote_check_failure = $(PROMOTE_CHECKS_DIR)/Vpromote_checks_tb +case=$(1) > $(PROMOTE_CHECKS_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -m1 'Assertion failed in ' $(PROMOTE_CHECKS_DIR)/$(1).log \
		| grep -q 'Assertion failed in [^ ]*u_promote: $(2)$$'; then \
		echo "PASS promote checks selftest: $(1) stopped on '$(2)' with exit code $$status"; \
	else \
		echo "FAIL promote checks selftest: $(1) ended with exit code $$status and no '$(2)'"; exit 1; \
	fi

.PHONY: promote-checks-selftest
promote-checks-selftest: $(PROMOTE_CHECKS_DIR)/Vpromote_checks_tb
	$(PYTHON) scripts/sim_check.py "promote checks" --log $(PROMOTE_CHECKS_DIR)/legal.log -- $< +case=legal
	$(call promote_check_failure,header_running,block header for bank 0 arrived during its promotion)
	$(call promote_check_failure,request_no_header,bank 0 promoted without its block header)
	$(call promote_check_failure,request_running,promotion requested while one is running)
	$(call promote_check_failure,request_finishing,promotion requested while one is running)
	$(call promote_check_failure,header_at_request,block header for bank 0 arrived before its last header was promoted)
