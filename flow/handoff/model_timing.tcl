# A level's Liberty model alone, in a top that holds one instance of it

source flow/common.tcl
source flow/handoff/handoff.tcl

set level $::env(HANDOFF_LEVEL)
set corner [string toupper $::env(HANDOFF_CORNER)]

# The engine's SDC derates the SRAMs by name, so their views are read too.
read_corner $corner
if {$level eq "engine"} { read_sram_libraries }
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_WRAPPER)
link_design model_top

# The model's arcs count from the end of its own clock tree, whose delay its
# clock pin holds, so the clocks are propagated.
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
if {[info exists ::env(HANDOFF_ARRIVALS)]} {
    read_shifted_constraints $level $::env(HANDOFF_ARRIVALS) $out.sdc.log
    set_propagated_clock [all_clocks]
    report_budget_groups $out
} else {
    read_mode_constraints $level $out.sdc.log 1
    set_propagated_clock [all_clocks]
    report_listed_ports $level $out
}
