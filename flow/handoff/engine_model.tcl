# Liberty model of the routed engine at one corner, SS or FF, in one mode

source flow/common.tcl
source flow/handoff/handoff.tcl

# With both corners loaded the fast model would take the slow clock-to-output,
# which hides hold misses at the chip.
set corner [string toupper $::env(HANDOFF_CORNER)]
set name [string tolower $corner]
set work $::env(HANDOFF_WORK)
set views $::env(HANDOFF_DIR)/abe_engine
file mkdir $work $views

# The shift model keeps the cell name of the functional one, so that the
# chip's instance binds to either, and takes a library name of its own, so
# that both can be read into one session.
if {$handoff_mode eq "shift"} { set name shift_$name }

load_level engine $corner $work/abe_engine.[string map {_ .} $name].sdc.log
write_timing_model -library_name abe_engine_$name -cell_name abe_engine $views/abe_engine_$name.lib

# Where the port budgets count from, for the model's budget check
write_reference_arrivals {clk axi_clk} $work/abe_engine.[string map {_ .} $name].arrivals
