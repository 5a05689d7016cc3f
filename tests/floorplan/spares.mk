# Spare rules of one level with a list of used spares
# A list names cells of one level only, since both levels number their
# groups alike, so the check runs on that level alone (the engine unless
# SPARES_LEVEL says otherwise). For release 2.1, for example:
# make rel20-spares-check SPARES_USED=eco/rel21/used_spares.txt FLOORPLAN_DEF=build/rel21/phys/engine/final.def
SPARES_LEVEL ?= engine
SPARES_DIR ?= build/spares

# $(call spares_check,LEVEL,DEF,LIST)
spares_check = env FLOORPLAN_LEVEL=$(1) FLOORPLAN_DEF=$(2) SPARES_USED=$(3) $(floorplan_check) \
	$(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl

.PHONY: spares-check
spares-check:
	@test -n "$(SPARES_USED)" || { echo "FAIL $(SPARES_LEVEL)_spares: no list of used spares (SPARES_USED)"; exit 1; }
	$(call spares_check,$(SPARES_LEVEL),$(or $(FLOORPLAN_DEF),$(PHYS_DIR)/$(SPARES_LEVEL)/$(SPARES_STAGE).def),$(SPARES_USED))

# Self-tests on the engine's layout with one spare NAND2 used
# The doctored copy puts the NAND2 between a net and one of its loads, its B
# on the group's TIEHI. With the right list it must pass the spare rules.
# With no cell listed, a cell that is no spare, a tied input or an open
# output listed, it must fail them.
SPARES_SELFTEST_DIR = $(SPARES_DIR)/selftest
SPARES_STAGE = $(or $(FLOORPLAN_STAGE),place)
SPARES_ENGINE_DEF ?= $(PHYS_DIR)/engine/$(SPARES_STAGE).def

# The copy is made afresh each run and, like the floorplan check, never
# asks make to lay out the engine that it reads.
.PHONY: spares-selftest-inputs
spares-selftest-inputs:
	$(PYTHON) tests/floorplan/use_spare.py gate $(SPARES_ENGINE_DEF) --out $(SPARES_SELFTEST_DIR)

# $(call spares_selftest,LIST,EXPECTED FAILURE)
spares_selftest = $(PYTHON) scripts/sim_check.py engine_spares --log $(SPARES_SELFTEST_DIR)/$(1).log \
	$(if $(2),--expect-failure "$(2)") -- \
	$(call spares_check,engine,$(SPARES_SELFTEST_DIR)/spare_used.def,$(SPARES_SELFTEST_DIR)/$(1).txt)

.PHONY: spares-selftest spares-unlisted-selftest spares-listed-selftest spares-list-faults-selftest spares-flop-selftest
spares-selftest: spares-unlisted-selftest spares-listed-selftest spares-list-faults-selftest spares-flop-selftest

spares-unlisted-selftest: spares-selftest-inputs
	$(call spares_selftest,used_none,FAIL engine_spares)

spares-listed-selftest: spares-selftest-inputs
	$(call spares_selftest,used_right)

spares-list-faults-selftest: spares-selftest-inputs
	$(call spares_selftest,used_not_spare,FAIL engine_spares)
	$(call spares_selftest,used_tied_pin,FAIL engine_spares)
	$(call spares_selftest,used_open_pin,FAIL engine_spares)

# A list that names a spare flop which no chain holds must fail the scan
# trace's cover in the engine, and the floorplan check's chains in the tile.
# The engine's flop joined ahead of chain 37, the AXI clock's, and listed
# must shift with the chain one flop longer and its output inverted.
spares-flop-selftest:
	$(PYTHON) tests/floorplan/use_spare.py flop $(PHYS_DIR)/tile/spares.txt --clock clk --out $(SPARES_SELFTEST_DIR)/tile_used_flop.txt
	$(PYTHON) scripts/sim_check.py tile_scan_chains --log $(SPARES_SELFTEST_DIR)/tile_used_flop.log \
		--expect-failure "FAIL tile_scan_chains" -- \
		$(call spares_check,tile,$(PHYS_DIR)/tile/$(SPARES_STAGE).def,$(SPARES_SELFTEST_DIR)/tile_used_flop.txt)
	$(PYTHON) tests/floorplan/use_spare.py flop $(PHYS_DIR)/engine/spares.txt --out $(SPARES_SELFTEST_DIR)/used_flop.txt
	$(call scan_selftest,spare_off_chain,FAIL scan chains: abe_engine: 1 scan flops on no chain) \
		$(call scan_shift,$(TILE_PLACED),$(ENGINE_PLACED),$(SCAN_DIR)/spare_off_chain,--used-spares $(SPARES_SELFTEST_DIR)/used_flop.txt)
	$(PYTHON) tests/floorplan/use_spare.py chain $(ENGINE_PLACED) --spares $(PHYS_DIR)/engine/spares.txt \
		--chain 37 --out $(SPARES_SELFTEST_DIR)/chained
	$(PYTHON) scripts/sim_check.py "scan shift" --log $(SCAN_DIR)/spare_on_chain.log -- \
		$(call scan_shift,$(TILE_PLACED),$(SPARES_SELFTEST_DIR)/chained/abe_engine.v,$(SCAN_DIR)/spare_on_chain,--used-spares $(SPARES_SELFTEST_DIR)/chained/used_flop.txt)

# Spares left in each group of the engine, for the integration notes, from
# the routed engine, its group list and the list of used spares. The header
# of the table names the run, given in SPARES_LEFT_SOURCE.
.PHONY: spares-left-table
spares-left-table:
	@test -n "$(SPARES_LEFT_SOURCE)" || { echo "FAIL spare groups left: no SPARES_LEFT_SOURCE for the table's header"; exit 1; }
	$(PYTHON) scripts/spare_groups_left.py \
		--level Engine $(or $(FLOORPLAN_DEF),$(PHYS_DIR)/engine/final.def) $(PHYS_DIR)/engine/spares.txt \
		$(if $(SPARES_USED),--used Engine $(SPARES_USED)) --source "$(SPARES_LEFT_SOURCE)" --out doc/spare_groups_rel21.inc
