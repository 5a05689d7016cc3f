# Release 2.1: the new branches of the metal-only ECO, in a scratch session
# Every net but those to route is special in the scratch DEF, so the router
# takes its wiring as fixed and can't move it.

source flow/common.tcl
source flow/engine/settings.tcl

set eco_dir $::env(ECO_DIR)
set tile_lef $::env(TILE_LEF)

read_technology
foreach sram $::srams {
    read_lef $platform_dir/lef/$sram.lef
}
read_lef $tile_lef
read_def $eco_dir/scratch.def

# The new wiring stays on M5 and below, so no mask above V4 changes.
set route_nets [split [string trim [read [open $eco_dir/route_nets.txt]]] \n]
set_routing_layers -signal M2-M5 -clock M2-M5
set_net_routing -layers M2-M5 [get_nets $route_nets]

global_route -verbose
detailed_route -output_drc $eco_dir/branches.drc.rpt -verbose 1
write_def $eco_dir/branches.def
