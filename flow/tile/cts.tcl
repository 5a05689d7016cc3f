# Tile clock tree, timing repair at both corners, detailed placement

source flow/common.tcl
source flow/tile/settings.tcl

read_corners
read_db [stage_file tile place]
read_constraints $::tile_func_sdc $::phys_dir/tile/cts.sdc.log

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

# The lockup latches may take a faster threshold, so DLL stays usable here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DFF*}
release_step cells_for_repair

# The scan outputs behind the lockup latches cannot meet the functional
# output budget from a falling edge, so repair closes every other end
# rather than stop at them.
repair_every_reachable_end

# Clock tree
# The tree is built from BUFx12 alone, whose wires are estimated on M5.
# Skew is held to 30 ps over the tile, because the chain registers at
# the west edge must arrive within 30 ps of their neighbours' in the next
# tile, and the engine balances only the tiles' clock pins.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list BUFx12_ASAP7_75t_SL \
    -max_skew 30 \
    -max_slew 70
report_clock_skew > $::phys_dir/tile/cts.skew.rpt

# Scan chains by leaf
# Each chain still runs from its scan_in, behind the port's buffer, to its
# lockup latch.
set block [ord::get_db_block]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![is_spare $inst]} { lappend flops $inst }
}
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set entry [after_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length [expr {($chain + 1) * $count / $scan_chains - $chain * $count / $scan_chains}]
    lappend chains [list scan_chain_$chain $entry $length [[$block findInst scan_lockup_$chain] findITerm D]]
}
relink_chains_by_leaf $chains $flops

# Port budgets follow the tree
# at_mean_arrival gives a reference pin only once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::tile_func_sdc $::phys_dir/tile/cts.sdc.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin 10

# Hold at both corners, shift paths included
# The scan enable is left free while hold is repaired, so the paths into
# the scan inputs are timed as well as the functional ones. Its case
# analysis comes back with the constraints.
unset_case_analysis [get_ports scan_en_in]
repair_timing -hold -hold_margin [dict get $hold_margins tree]
read_constraints $::tile_func_sdc $::phys_dir/tile/cts.sdc.log
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
check_constraints $::phys_dir/tile/cts.check_setup.rpt
check_supplies tile cts

# Reports
set reports $::phys_dir/tile/cts
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports.hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
report_clock_skew >> $reports.skew.rpt
report_design_area
report_corners

save_stage tile cts
