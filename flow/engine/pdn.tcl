# Engine power grid: rails where the engine has cells, and the M8 and M9 mesh over the die

source flow/common.tcl
source flow/engine/settings.tcl

read_db [stage_file engine floorplan]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Engine grid
# The cells' rails reach the mesh through M5 straps, which also cross the
# SRAMs' M4 supply straps. The mesh's supply pins on M9 take the bumps.
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.6 -pitch 20 -offset 4
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.6 -pitch 20 -offset 4
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}

# Cut pitches above M6
# The stock via arrays break the V6 spacing rule, and those between M8 and
# M9 the rules on wide metal, so both get a wider cut pitch.
add_pdn_connect -grid engine -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# SRAMs
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 2
add_pdn_connect -grid srams -layers {M4 M5}

# Tiles
# Each M9 strap comes down onto the tile's M6 supply straps in a via stack.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {abe_tile} -halo 0
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch 0.114

pdngen -failed_via_report build/phys/engine/pdn.failed_vias.rpt

check_supplies engine pdn 0
save_stage engine pdn
