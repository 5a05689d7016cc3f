# Engine power grid: rails where the engine has cells, and the M8 and M9 mesh over the die

source flow/common.tcl
source flow/engine/settings.tcl

read_db [stage_file engine floorplan]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Engine grid
# The cells' rails reach the M8 and M9 mesh through M5, M6 and M7 straps; the
# M5 straps also cross the SRAMs' M4 supply straps, and the M7 straps come
# down onto the tiles' M6 straps. The mesh's supply pins on M9 take the bumps.
#
# Each via array joins two neighbouring layers, with no stacks: a stack's
# landing shapes take the width of the wide straps above it, and M6 and M7
# shapes may be at most 640 nm across their own direction. The M7 straps are
# narrower than that, so every landing shape on M6 and M7 is too.
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
foreach {layer straps} [list M5 $m5_straps M6 $m6_straps M7 $m7_straps M8 $m8_straps M9 $m9_straps] {
    add_pdn_stripe -grid engine -layer $layer \
        -width [dict get $straps width] -spacing [dict get $straps spacing] \
        -pitch [dict get $straps pitch] -offset [dict get $straps offset]
}
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# Cut pitches above M6
# V6 cuts are bars 288 nm long, and the stock arrays leave 34 nm between
# them against 45 in the rules; V7 and V8 keep square cuts 82 nm apart,
# since the arrays between M8 and M9 otherwise break the rules on wide metal.
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# SRAMs
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 2
add_pdn_connect -grid srams -layers {M4 M5}

# Tiles
# The engine's M7 straps cross the tile's M6 straps. The halo keeps the
# engine's own M6 straps clear of the tile, so that its V6 arrays and the
# tile's never share an M7 strap at the edge, 4 nm apart.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {abe_tile} -halo 1.08
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen -failed_via_report $::phys_dir/engine/pdn.failed_vias.rpt

check_supplies engine pdn 0
save_stage engine pdn
