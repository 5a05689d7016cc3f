# Release 2.1: views of the engine after the metal-only ECO
# The routed database of 2.0 takes the pin moves and the wiring of the
# changed nets from the edit script, which the spliced DEF gave. Reading the
# DEF instead would renumber the ports, and the abstract would list them in
# another order than 2.0's. This session moves no cell and routes nothing.

source flow/common.tcl
source flow/engine/settings.tcl

set eco_dir $::env(ECO_DIR)
set level engine
foreach suffix {odb def v spef} {
    file delete [stage_file $level final $suffix]
}

read_engine_corners
read_db $::env(START_DB)
source $eco_dir/eco.tcl
set ::clock_tree_built 1
read_constraints $::engine_func_sdc $::phys_dir/engine/final.sdc.log
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Rules and wiring
set markers [router_markers $::phys_dir/engine/final.check.rpt]
set faults [check_wiring]
if {$markers || $faults} {
    error "$markers router markers and $faults wiring faults after the ECO ($::phys_dir/engine/final.check.rpt)"
}
set unplaced [unplaced_cells]
if {[llength $unplaced]} {
    error "[llength $unplaced] cells without a place, such as [lrange $unplaced 0 9]"
}
check_supplies $level final

# Extraction and reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file $level final spef]
foreach corner {ss ff} {
    read_spef -corner $corner [stage_file $level final spef]
}
set reports $::phys_dir/engine/final
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
report_corners

# Paths through the used spares, both corners
set used [lmap line [split [string trim [read [open $::env(USED_SPARES)]]] \n] {
    if {[string match #* $line]} continue
    lindex $line 0
}]
with_output_to_variable spare_paths {
    foreach cell $used {
        foreach delay {max min} {
            report_checks -path_delay $delay -through [get_cells $cell] -fields {slew capacitance fanout} -digits 3
        }
    }
}
set channel [open $reports.spares.rpt w]
puts $channel $spare_paths
close $channel

# Final files
set fillers [concat {*}[lmap threshold {R L SL} { list FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold }]]
set decap_cells [lmap size {10 6 4 2 1} { string cat DECAPx${size}_ASAP7_75t_R }]
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers $decap_cells] [stage_file $level final v]
save_stage $level final
