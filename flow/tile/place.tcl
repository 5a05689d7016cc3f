# Tile placement: global placement, scan stitching, detailed placement, repair

source flow/common.tcl
source flow/tile/settings.tcl

read_corner SS
read_db [stage_file tile scan_swap]
read_constraints $::tile_func_sdc $::phys_dir/tile/place.sdc.log

# Wires and cells
# Clock wires are estimated on M5, where the tree will run, rather than at
# the platform's mean of all layers.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFF*}

# Global placement
# The scan inputs float until the chains are stitched, so the constraints
# are checked only after that.
global_placement -timing_driven -density 0.70
source flow/tile/stitch.tcl
release_step after_global_placement
check_constraints $::phys_dir/tile/place.check_setup.rpt

# Ports
# Each port gets its own buffer, so that the wire in the channel never
# loads a register or the logic inside.
buffer_ports -inputs -outputs

# Legal placement and repair
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
check_constraints $::phys_dir/tile/place.check_setup.rpt
check_supplies tile place

# The scan enable reaches every flop, so it must have become a tree.
set enable_loads [llength [[[[ord::get_db_block] findBTerm scan_en_in] getNet] getITerms]]
if {$enable_loads > 64} { error "scan_en_in drives $enable_loads pins without a buffer tree" }

# Reports
set reports $::phys_dir/tile/place
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports.paths.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
report_design_area
report_worst_slack -max
report_tns -max

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
puts [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]

save_stage tile place

# Netlist for the equivalence check, without the physical-only taps
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::phys_dir/tile/place.v
