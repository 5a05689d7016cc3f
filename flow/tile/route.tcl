# Tile routing: global route, repair on its wires, detailed route, fill

source flow/common.tcl
source flow/tile/settings.tcl

read_corners
read_db [stage_file tile cts]
set ::clock_tree_built 1
read_constraints $::tile_func_sdc $::phys_dir/tile/route.sdc.log
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DFF*}
release_step cells_for_repair

# The scan outputs behind the lockup latches cannot meet the functional
# output budget from a falling edge, so repair closes every other end
# rather than stop at them.
repair_every_reachable_end

# M7 and above belong to the engine.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Global route
# The route must end without overflow, so congestion is not allowed.
global_route -congestion_report_file $::phys_dir/tile/route.congestion.rpt
estimate_parasitics -global_routing
puts "global route"
report_corners

# Repair on the global routes
# Sign-off extracts the wires afresh and reads slews a little above ours,
# so limits keep 10% in hand. The scan enable is left free here, so its
# tree is repaired too and hold is repaired on the scan paths.
global_route -start_incremental
unset_case_analysis [get_ports scan_en_in]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin [dict get $hold_margins global_route]
read_constraints $::tile_func_sdc $::phys_dir/tile/route.sdc.log
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts "global route, repaired"
report_corners

release_step before_detailed_route

# Detailed route
# The last repairs run on extracted wires, where the few scan inputs that
# hold buffers pushed past setup are settled. Sign-off reads hold at the
# ports about 14 ps worse than our timer, whose port delays count from a
# derated clock, so hold keeps 15 ps in hand.
detailed_route -output_drc $::phys_dir/tile/route.drc.rpt -verbose 1
repair_on_extracted_wires [dict get $hold_margins extracted] $::phys_dir/tile/route.drc.rpt
# Any marker that the repairs' reroutes left is mended here, and the count
# that remains is reported.
set violations [mend_routes]

# Fill
# Each gap takes fillers of its neighbours' threshold, so all three sets
# are offered.
set fillers [concat {*}[lmap threshold {R L SL} { list FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold }]]
filler_placement $fillers
global_connect
check_placement -verbose

# Routed database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
save_stage tile route
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers $decap_cells] $::phys_dir/tile/route.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::phys_dir/tile/route.spef
read_spef $::phys_dir/tile/route.spef
set reports $::phys_dir/tile/route
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports.hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
report_clock_skew > $reports.skew.rpt
report_design_area
puts "routed"
report_corners
puts "router violations $violations"

check_supplies tile route
