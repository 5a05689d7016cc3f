# Simulator command lines of the scan shift and four-state reset checks

# $(call scan_shift_simulation,FOLDER): the placed netlists with the kit's
# cell models, whose timing blocks are left out
scan_shift_simulation = $(call simulate,$(1)/files.f,scan_shift_sim,1,-nospecify +incdir+$(1))

# $(call xprop_simulation,FILE LIST,PLUSARGS): the engine RTL in four states
xprop_simulation = $(call simulate,$(1),xprop_tb,1,-nospecify $(2))

# $(call erratum_simulation,FILE LIST,PLUSARGS): the patched engine, RTL or
# netlists with the kit's cell models, around an AXI reset
erratum_simulation = $(call simulate,$(1),erratum_v1_tb,1,-nospecify $(2))

# $(call bench_simulation,FILE LIST,PLUSARGS): the testbench of a patched
# copy on its RTL, with the checks that start after reset
bench_simulation = $(call simulate,$(1),abe_tb,1,-DABE_CHECKS_AFTER_RESET $(2))
