# Engine placement: the column's and strips' cells around the fixed tiles and SRAMs

source flow/common.tcl
source flow/engine/settings.tcl

read_corner SS
read_macro_views SS
read_db [stage_file engine scan_swap]
read_constraints $::engine_func_sdc $::phys_dir/engine/place.sdc.log

# Repairs buffer for the limits alone. Cures of nets that neighbours may
# disturb (resets, inputs of the tiles, wires over them) answer no limit of
# ours and took about 10,800 buffers at the routing stage. The setting stays
# in the database for the later stages.
repair_limits_only

# Wires and cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFF*}

# Macros stay where the floorplan put them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# Global placement
# The scan inputs float until the chains are stitched, so the constraints
# are checked only after that.
global_placement -timing_driven -density 0.60
source flow/engine/stitch.tcl
release_step after_global_placement
check_constraints $::phys_dir/engine/place.check_setup.rpt

# Legal placement and repair
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
check_constraints $::phys_dir/engine/place.check_setup.rpt
check_supplies engine place

set block [ord::get_db_block]
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 64} { error "scan_en drives $enable_loads pins without a buffer tree" }

# Cells stay out of the channels between tiles.
set channels {}
foreach blockage [$block getBlockages] {
    lappend channels [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $channels {
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            error "cell [$inst getName] stands in a channel of the tile array"
        }
    }
}

# Reports
set reports $::phys_dir/engine/place
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports.paths.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
report_design_area
report_worst_slack -max
report_tns -max

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]

save_stage engine place

# Netlist for the equivalence check, without the physical-only taps
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::phys_dir/engine/place.v
