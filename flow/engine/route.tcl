# Engine routing: global route, repair on its wires, detailed route, fill

source flow/common.tcl
source flow/engine/settings.tcl

read_engine_corners
read_db [stage_file engine cts]
set ::clock_tree_built 1
read_constraints $::engine_func_sdc $::phys_dir/engine/route.sdc.log
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DFF* DLL*}
release_step cells_for_repair

# Repair closes every end that can meet, rather than stop at one that can't.
repair_every_reachable_end

# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
global_route -congestion_report_file $::phys_dir/engine/route.congestion.rpt
estimate_parasitics -global_routing
puts "global route"
report_corners

# Repair on the global routes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 20
read_constraints $::engine_func_sdc $::phys_dir/engine/route.sdc.log
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts "global route, repaired"
report_corners

release_step before_detailed_route

# Detailed route
# The last repairs run on extracted wires, where sign-off's hold margins and
# the few scan inputs that hold buffers pushed past setup are settled.
detailed_route -output_drc $::phys_dir/engine/route.drc.rpt -verbose 1

# Tiles' clock pins on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::phys_dir/engine/route.trim.spef
read_spef $::phys_dir/engine/route.trim.spef
source flow/engine/clock_trim.tcl

repair_on_extracted_wires 10 $::phys_dir/engine/route.drc.rpt
# Any marker that the repairs' reroutes left is mended here, and the count
# that remains is reported.
set violations [mend_routes]

# Fill
set fillers [concat {*}[lmap threshold {R L SL} { list FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold }]]
filler_placement $fillers
global_connect
check_placement -verbose

# Routed database, DEF and netlist
save_stage engine route
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers $decap_cells] $::phys_dir/engine/route.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::phys_dir/engine/route.spef
read_spef $::phys_dir/engine/route.spef
set reports $::phys_dir/engine/route
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports.hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
report_clock_skew > $reports.skew.rpt
report_design_area
puts "routed"
report_corners
puts "router violations $violations"

check_supplies engine route
