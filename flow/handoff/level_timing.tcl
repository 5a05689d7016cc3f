# Timing of a routed level at one corner at the ports that its model is
# compared at, and at the engine its worst slack in each port group

source flow/common.tcl
source flow/handoff/handoff.tcl

set level $::env(HANDOFF_LEVEL)
set corner [string toupper $::env(HANDOFF_CORNER)]
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]

load_level $level $corner $out.sdc.log
if {$level eq "engine"} { report_budget_groups $out.budgets }
report_listed_ports $level $out
