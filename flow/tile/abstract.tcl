# Tile views for the engine: LEF abstract and one Liberty model per session

source flow/common.tcl

# One corner a session, SS or FF
# With both corners loaded the fast model would take the slow clock-to-output,
# which hides hold misses at the engine.
set corner $::env(ABSTRACT_CORNER)
set stage final
if {[info exists ::env(ABSTRACT_STAGE)]} { set stage $::env(ABSTRACT_STAGE) }

read_corner $corner
read_db [stage_file tile $stage]
if {$stage ne "place"} { set ::clock_tree_built 1 }

# Constraints without a driver on the clock
# At the engine the clock comes from the engine's own tree, so the model
# must not count the SDC's port driver into every arc. The SDC is read with
# set_driving_cell kept off the clock port.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set ports [delete_from_list [lindex $args end] [get_ports clk]]
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
read_constraints $::tile_func_sdc $::phys_dir/tile/abstract.[string tolower $corner].sdc.log
rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell

# Wires
# The routed tile is timed on its extracted wires, with the clock through
# its own tree. Before routing they are estimated.
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef [stage_file tile final spef]
} else {
    if {$stage ne "place"} { set_propagated_clock [all_clocks] }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
write_timing_model -library_name abe_tile_[string tolower $corner] -cell_name abe_tile \
    $::phys_dir/tile/abe_tile_[string tolower $corner].lib

# LEF abstract
# The abstract closes M1 to M6 over the whole tile but for the edge strips
# that hold the chain pins and a slot above the clock pin, where the engine's
# wires meet the pins on their own tracks. The engine then routes over the
# tile on M7 alone, and reaches the supply straps through via stacks.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set strip [expr {$dbu / 2}]
    set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    foreach name {M1 M2 M3 M4 M5 M6} {
        set layer [[ord::get_db_tech] findLayer $name]
        switch $name {
            M4 - M6 {
                odb::dbObstruction_create $block $layer $strip 0 [expr {[$die xMax] - $strip}] [$die yMax]
            }
            M5 {
                odb::dbObstruction_create $block $layer 0 0 [expr {[$clock_box xMin] - $strip}] [$die yMax]
                odb::dbObstruction_create $block $layer [expr {[$clock_box xMax] + $strip}] 0 [$die xMax] [$die yMax]
                odb::dbObstruction_create $block $layer [expr {[$clock_box xMin] - $strip}] [expr {[$clock_box yMax] + $strip}] \
                    [expr {[$clock_box xMax] + $strip}] [$die yMax]
            }
            default {
                odb::dbObstruction_create $block $layer 0 0 [$die xMax] [$die yMax]
            }
        }
    }
    write_abstract_lef $::phys_dir/tile/abe_tile.lef
}
