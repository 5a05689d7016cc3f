# Tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source flow/common.tcl
source flow/tile/settings.tcl

read_db [stage_file tile floorplan]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# M7 stays free over the tile for the engine's wires, and the engine's mesh
# comes down onto the M6 straps, which are the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
foreach {layer straps} [list M5 $m5_straps M6 $m6_straps] {
    add_pdn_stripe -grid tile -layer $layer \
        -width [dict get $straps width] -spacing [dict get $straps spacing] \
        -pitch [dict get $straps pitch] -offset [dict get $straps offset]
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Chain pins clear of the straps
set block [ord::get_db_block]
set spacing [[[ord::get_db_tech] findLayer M6] getSpacing]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            foreach strap $straps {
                if {[$box yMax] + $spacing > [lindex $strap 0] && [$box yMin] - $spacing < [lindex $strap 1]} {
                    error "pin [$bterm getName] lies on or next to an M6 strap"
                }
            }
        }
    }
}

check_supplies tile pdn 0
save_stage tile pdn
