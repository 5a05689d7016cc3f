# Release 2.0: the engine's pin table, written from the routed engine of
# release 1.0, and its checks. Included by flow/rel20/rules.mk.

REL10_ENGINE_DEF = build/phys/engine/final.def
ENGINE_PIN_TABLE = flow/rel20/engine_pins.txt
PIN_TABLE_SELFTEST = $(REL20_DIR)/pin_table_selftest

# The engine's floorplan redoes when the pin table changes.
ifneq ($(RELEASE_STEPS),)
$(ENGINE_DIR)/floorplan.odb: $(ENGINE_PIN_TABLE)
endif

# The DEF must be that of release 1.0 by its committed checksum before the
# table is written from it or compared with it.
rel10_engine_def = $(PYTHON) scripts/view_checksums.py --check $(BASE_CHECKSUMS) --subset \
	engine_def=$(REL10_ENGINE_DEF)
pin_table = $(PYTHON) scripts/engine_pin_table.py --def $(1) --table $(2)

.PHONY: engine-pin-table engine-pin-table-check engine-pin-table-selftest
engine-pin-table:
	$(rel10_engine_def)
	$(call pin_table,$(REL10_ENGINE_DEF),$(ENGINE_PIN_TABLE))

engine-pin-table-check:
	$(rel10_engine_def)
	$(PYTHON) scripts/sim_check.py "engine pin table" --log $(REL20_DIR)/pin_table_check.log -- \
		$(call pin_table,$(REL10_ENGINE_DEF),$(ENGINE_PIN_TABLE)) --check

# A table with one pin a track north, and a DEF with that pin moved, must
# fail, the DEF also where the header is not compared.
pin_table_expect = $(PYTHON) scripts/sim_check.py "engine pin table" --log $(PIN_TABLE_SELFTEST)/$(1).log \
	--expect-failure "FAIL engine pin table: port ld_data[0] is" --

engine-pin-table-selftest:
	mkdir -p $(PIN_TABLE_SELFTEST)
	$(PYTHON) tests/pins/doctor_pins.py table-moved $(ENGINE_PIN_TABLE) $(PIN_TABLE_SELFTEST)/engine_pins.txt \
		--port 'ld_data[0]'
	$(call pin_table_expect,table_moved) \
		$(call pin_table,$(REL10_ENGINE_DEF),$(PIN_TABLE_SELFTEST)/engine_pins.txt) --check
	$(PYTHON) tests/pins/doctor_pins.py def-moved $(REL10_ENGINE_DEF) $(PIN_TABLE_SELFTEST)/final.def \
		--port 'ld_data[0]' --step 48
	$(call pin_table_expect,def_moved) \
		$(call pin_table,$(PIN_TABLE_SELFTEST)/final.def,$(ENGINE_PIN_TABLE)) --check
	$(call pin_table_expect,def_moved_pins) \
		$(call pin_table,$(PIN_TABLE_SELFTEST)/final.def,$(ENGINE_PIN_TABLE)) --check --pins-only

# The pin step on the engine's floorplan, against the committed table and
# against one that lacks ld_data[0] and lists ld_data[1] under another name,
# which must stop it. Run through rel20-engine-pins-check, on the floorplan
# of release 2.0.
PIN_STEP_CHECK = $(PHYS_DIR)/engine/pin_step

.PHONY: engine-pins-check rel20-engine-pins-check
engine-pins-check: tests/pins/place_pins_check.tcl $(ENGINE_DIR)/floorplan.odb $(ENGINE_FLOW) $(ENGINE_PIN_TABLE)
	mkdir -p $(PIN_STEP_CHECK)
	$(PYTHON) scripts/sim_check.py "engine pins" --log $(PIN_STEP_CHECK)/committed.log -- \
		env $(call layout,$<,$(PIN_STEP_CHECK)/committed.run.log)
	$(PYTHON) tests/pins/doctor_pins.py table-names $(ENGINE_PIN_TABLE) $(PIN_STEP_CHECK)/engine_pins.txt \
		--port 'ld_data[0]' --renamed 'ld_data[1]'
	$(PYTHON) scripts/sim_check.py "engine pins" --log $(PIN_STEP_CHECK)/names.log \
		--expect-failure "FAIL engine pins: engine pins against $(PIN_STEP_CHECK)/engine_pins.txt: ports missing from the table 2" -- \
		env ENGINE_PIN_TABLE=$(PIN_STEP_CHECK)/engine_pins.txt $(call layout,$<,$(PIN_STEP_CHECK)/names.run.log)

rel20-engine-pins-check:
	$(rel20_make) engine-pins-check

# Pins of release 2.0's engine layouts against the table, by their DEF
# (floorplan and, once routed, final). Shapes, layers and places must be
# those of the table exactly.
REL20_ENGINE_DEFS = $(wildcard $(REL20_PHYS)/engine/floorplan.def $(REL20_PHYS)/engine/final.def)

.PHONY: rel20-engine-pins-def-check
rel20-engine-pins-def-check:
	test -n "$(REL20_ENGINE_DEFS)" || { echo "FAIL engine pin table: no DEF in $(REL20_PHYS)/engine"; exit 1; }
	for def in $(REL20_ENGINE_DEFS); do \
		$(PYTHON) scripts/sim_check.py "engine pin table" --log $$def.pins.log -- \
			$(call pin_table,$$def,$(ENGINE_PIN_TABLE)) --check --pins-only || exit 1; \
	done
