# Area account of the layout databases, run by laypnr
# Include it after tools.mk.

AREA_DIR ?= build/area
AREA_THREADS ?= 1

# $(call area_account,LEVEL,STAGE,DATABASE,NETLIST,EARLIER INSTANCE LISTS,FOLDER)
area_account = env AREA_LEVEL=$(1) AREA_STAGE=$(2) AREA_DB=$(3) AREA_NETLIST=$(4) AREA_EARLIER="$(5)" AREA_OUT=$(6) \
	$(PNR) -exit -no_splash -threads $(AREA_THREADS) scripts/area_account.tcl

# The same, judged by its PASS or FAIL line
# $(call area_check,LOG,EXPECTED FAILURE,LEVEL,STAGE,DATABASE,NETLIST,EARLIER INSTANCE LISTS,FOLDER)
area_check = $(PYTHON) scripts/sim_check.py "area account" --log $(1) $(if $(2),--expect-failure "$(2)") -- \
	$(call area_account,$(3),$(4),$(5),$(6),$(7),$(8))

# A netlist that the layout did not start from, one with a cell that no
# library has, a missing database and an earlier list without stages must
# each fail.
AREA_SELFTEST = $(AREA_DIR)/selftest
AREA_SELFTEST_DB ?= build/phys/tile/place.odb
AREA_SELFTEST_NETLIST ?= build/phys/tile/synth.v
area_selftest = $(call area_check,$(AREA_SELFTEST)/$(1).log,FAIL area account: tile $(2): $(3),tile,$(2),$(4),$(5),$(6),$(AREA_SELFTEST))

.PHONY: area-account-selftest
area-account-selftest:
	mkdir -p $(AREA_SELFTEST)
	$(PYTHON) tests/area/bad_inputs.py renamed-flop $(AREA_SELFTEST_NETLIST) $(AREA_SELFTEST)/renamed_flop.v
	$(call area_selftest,renamed_flop,place,register,$(AREA_SELFTEST_DB),$(AREA_SELFTEST)/renamed_flop.v,)
	$(PYTHON) tests/area/bad_inputs.py unknown-cell $(AREA_SELFTEST_NETLIST) $(AREA_SELFTEST)/unknown_cell.v
	$(call area_selftest,unknown_cell,place,$(AREA_SELFTEST)/unknown_cell.v names cell,$(AREA_SELFTEST_DB),$(AREA_SELFTEST)/unknown_cell.v,)
	$(call area_selftest,missing,place,$(AREA_SELFTEST)/missing.odb,$(AREA_SELFTEST)/missing.odb,$(AREA_SELFTEST_NETLIST),)
	$(call area_account,tile,place,$(AREA_SELFTEST_DB),$(AREA_SELFTEST_NETLIST),,$(AREA_SELFTEST)) > $(AREA_SELFTEST)/good.log
	$(PYTHON) tests/area/bad_inputs.py list-without-stage $(AREA_SELFTEST)/tile.place.instances.tsv $(AREA_SELFTEST)/no_stage.tsv
	$(call area_selftest,no_stage,cts,line of,$(AREA_SELFTEST_DB),$(AREA_SELFTEST_NETLIST),$(AREA_SELFTEST)/no_stage.tsv)

# The routed tile of release 2.0 with its decaps must pass and count them,
# and a copy whose fill step placed decaps after routing must fail.
AREA_DECAP_DB ?= build/rel20/phys/tile/final.odb
AREA_DECAP_NETLIST ?= build/rel20/phys/tile/synth.v
AREA_DECAP_SELFTEST = $(AREA_SELFTEST)/decaps

.PHONY: area-account-decap-selftest
area-account-decap-selftest:
	mkdir -p $(AREA_DECAP_SELFTEST)
	$(call area_check,$(AREA_DECAP_SELFTEST)/good.log,,tile,final,$(AREA_DECAP_DB),$(AREA_DECAP_NETLIST),,$(AREA_DECAP_SELFTEST))
	grep -E '^taps [0-9]+ .*, decaps [1-9][0-9]* ' $(AREA_DECAP_SELFTEST)/tile.final.account.txt
	AREA_BAD_IN=$(AREA_DECAP_DB) AREA_BAD_OUT=$(AREA_DECAP_SELFTEST)/fill_decaps.odb \
		$(PNR) -exit -no_splash -threads $(AREA_THREADS) tests/area/fill_decaps.tcl > $(AREA_DECAP_SELFTEST)/fill_decaps.make.log 2>&1 \
		|| (tail $(AREA_DECAP_SELFTEST)/fill_decaps.make.log; false)
	$(call area_check,$(AREA_DECAP_SELFTEST)/fill_decaps.log,FAIL area account: tile final: decap cell,tile,final,$(AREA_DECAP_SELFTEST)/fill_decaps.odb,$(AREA_DECAP_NETLIST),,$(AREA_DECAP_SELFTEST))
