# Self-test of the entry checks: make -f tests/entry_checks/entry_checks.mk entry-checks-selftest

PYTHON ?= python3

# Entry checks of the block queue and the drain buffer's outbox
# Legal traffic must pass. Each other case holds one pointer at entry 3 for a
# cycle and must stop on its own assertion, which the engine's equivalence
# proof relies on.
ENTRY_CHECKS_DIR ?= build/entry_checks
ENTRY_CHECKS_JOBS ?= 4
VERILATOR ?= verilator
ENTRY_CHECKS_FILES = rtl/abe_pkg.sv tb/ICGx1_ASAP7_75t_R.sv rtl/lib/abe_clock_gate.sv \
	tb/macros/fakeram_256x64.sv rtl/lib/abe_sram_256x64.sv \
	rtl/engine/abe_block_queue.sv rtl/engine/abe_drain_buffer.sv tests/entry_checks/entry_checks_tb.sv

$(ENTRY_CHECKS_DIR)/Ventry_checks_tb: $(ENTRY_CHECKS_FILES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -DABE_CHECKS_AFTER_RESET --top-module entry_checks_tb \
		-j $(ENTRY_CHECKS_JOBS) --Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# $(call entry_check_failure,CASE,MESSAGE)
entry_check_failure = $(ENTRY_CHECKS_DIR)/Ventry_checks_tb +case=$(1) > $(ENTRY_CHECKS_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Assertion failed in .*: $(2)$$' $(ENTRY_CHECKS_DIR)/$(1).log; then \
		echo "PASS entry checks selftest: $(1) stopped on '$(2)' with exit code $$status"; \
	else \
		echo "FAIL entry checks selftest: $(1) ended with exit code $$status and no '$(2)'"; exit 1; \
	fi

.PHONY: entry-checks-selftest
entry-checks-selftest: $(ENTRY_CHECKS_DIR)/Ventry_checks_tb
	$(PYTHON) scripts/sim_check.py "entry checks" --log $(ENTRY_CHECKS_DIR)/legal.log -- $< +case=legal
	$(call entry_check_failure,queue_write,block queue written at entry 3)
	$(call entry_check_failure,queue_header,block queue header read at entry 3)
	$(call entry_check_failure,queue_row,block queue row read at entry 3)
	$(call entry_check_failure,outbox_read,drain outbox read at entry 3)
	$(call entry_check_failure,outbox_write,drain outbox written at entry 3)
