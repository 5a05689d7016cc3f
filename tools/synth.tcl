# Synthesis of one level at the slow corner

# Arguments as name value pairs: top, files, sdc, out, and optionally
# libdir, macros, defines, blackboxes, threads, effort
set options [dict create threads 8 effort medium macros {} defines {} blackboxes {} sdc_dir /opt/signoff]
set options [dict merge $options [dict create {*}$argv]]
foreach name {top files sdc out libdir} {
    if {![dict exists $options $name]} { error "synth.tcl: missing argument $name" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# Libraries
# The first file sets the time and capacitance units (ps, fF), so the SRAM
# views, which are in ns and pF, come last.
set libdir [dict get $options libdir]
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro [dict get $options macros] {
    read_liberty $libdir/$macro.lib
}

# Cells left out
# Every flop must have a scan twin for the flow's swap (DFFHQN to SDFH), so
# only the rising-edge DFFHQNx1 to x3 remain. DFFHQx4 has no twin, the set and
# reset flop has none either, and latches and falling-edge cells have no place
# in this design. The weak xp and x1p cells are barred as in the layout.
set barred {}
foreach pattern {DFFHQx4 DFFASRHQN* DFFLQ* DHL* DLL* SDF* ICG* *xp* *x1p*} {
    foreach suffix {R L SL} { lappend barred ${pattern}_ASAP7_75t_$suffix }
}
set_dont_use $barred

# The clock gate wrapper instantiates ICGx1, which must stay usable.
unset_dont_use {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

# Design
set read_options [list -top $top]
foreach define [dict get $options defines] { lappend read_options -define $define }
foreach box [dict get $options blackboxes] { lappend read_options -blackbox $box }
set sources {}
set list_file [open [dict get $options files]]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list_file
read_rtl {*}$read_options {*}$sources

# Registers as written
# Equivalence and the sign-off register check pair flops by name, so no
# register is dropped, joined or stored inverted, even if constant from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design $top
read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]

# Port budgets count from the registers' mean clock arrival, so the clock
# tree's insertion delay cancels at the ports. The estimate leaves it out, or
# it would take the tree's depth off every output budget.
set_layout_estimate -figures {latency 0}

synthesize -effort [dict get $options effort] -stages $out/stages

# Netlist and reports
write_netlist $out/$top.v
write_register_record -flat $out/registers.txt
report_results > $out/results.rpt
report_cell_usage -flat > $out/usage.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_estimate -path_count 5 > $out/estimate.rpt

# Worst slack of the estimate, the timing that synthesis builds by
set estimate_file [open $out/estimate.rpt]
regexp {slack (-?[0-9.]+)} [read $estimate_file] -> estimate_slack
close $estimate_file

# Counts for the run table
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $name]} continue
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $name]} { incr flops }
    if {[string match *_SL $name]} { incr slvt }
}
set counts [open $out/counts.txt w]
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "area_um2 [format %.1f $area]"
puts $counts "slvt_share [format %.3f [expr {$cells ? double($slvt) / $cells : 0}]]"
puts $counts "wns_ps [format %.1f [worst_slack -max]]"
puts $counts "tns_ps [format %.1f [total_negative_slack -max]]"
puts $counts "estimate_wns_ps [format %.1f $estimate_slack]"
close $counts
