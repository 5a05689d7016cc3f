# Engine clock trees, timing repair at both corners, detailed placement

source flow/common.tcl
source flow/engine/settings.tcl

read_engine_corners
read_db [stage_file engine place]
read_constraints $::engine_func_sdc $::phys_dir/engine/cts.sdc.log

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DFF* DLL*}
release_step cells_for_repair

# Repair closes every end that can meet, rather than stop at one that can't.
repair_every_reachable_end

# Clock trees
# Rows exist only in the column and the perimeter and turn strips, so the
# tree builder would string long chains of buffers around the array. The
# tiles therefore get a trunk of our own. Its delay cells are SLVT like the
# trunk, so that both scale alike from SS to FF; with RVT cells the AXI flops,
# balanced at SS, came 80 ps early at FF.
source flow/engine/clock_trunk.tcl
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_cell BUFx4_ASAP7_75t_SL
set delay_step 25.0
hold_trunks

# The builder then makes the column's trees from the ports. It counts the
# time behind the trunk and the tile's own insertion delay from its model,
# so the column's flops are balanced against the tiles' flops.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list BUFx12_ASAP7_75t_SL \
    -max_skew 30 \
    -max_slew 70
set_propagated_clock [all_clocks]

# Scan chains by leaf
# Chains 32 to 36 share the core clock's flops and chain 37 takes the AXI
# clock's, as at placement. Each chain keeps its flop of the scan return
# last, and the flops that end the tiles' chains stay out of every chain.
set ends {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(SDFH|BUF|INV|HB)} [[$driver getMaster] getName]]} {
            error "scan_out\[$chain\] is not driven through buffers by a scan flop"
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    dict set ends $chain $driver
}
set end_flops [dict values $ends]
foreach clock {clk axi_clk} chain_set {{32 33 34 35 36} {37}} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock] || $inst in $end_flops || [is_spare $inst]} continue
        lappend flops $inst
    }
    set ordered_chains [lsort -integer -index 1 [lmap chain $chain_set {
        list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
    }]]
    set count [llength $flops]
    set chain_count [llength $chain_set]
    set chains {}
    set index 0
    foreach entry $ordered_chains {
        set chain [lindex $entry 0]
        set length [expr {($index + 1) * $count / $chain_count - $index * $count / $chain_count}]
        lappend chains [list scan_chain_$chain [after_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]] \
            $length [[dict get $ends $chain] findITerm SI]]
        incr index
    }
    relink_chains_by_leaf $chains $flops
}
estimate_parasitics -placement

# AXI clock
# Its tree is short, so delay cells ahead of its root bring its flops to
# the mean arrival of the core clock's.
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        lappend arrivals [clock_arrival [get_full_name $pin]]
    }
    return $arrivals
}
set axi_roots {}
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend axi_roots [$iterm getInst] }
}
if {[llength $axi_roots] != 1} { error "axi_clk drives [llength $axi_roots] cells, not one root of its tree" }
set core_mean [mean [register_arrivals clk]]
foreach round {1 2 3} {
    set count [expr {int(($core_mean - [mean [register_arrivals axi_clk]]) / $delay_step)}]
    if {$count > 0} { insert_delay [lindex $axi_roots 0] $count $delay_cell }
    detailed_placement
    estimate_parasitics -placement
}

# Balance on global routes
# On placed wires the trunk's long runs read slower than they route, and a
# flat timing of the routed levels put the column's flops about 80 ps after
# the tiles'. The balance is therefore measured again on global routes, and
# the tiles' trunk takes delay cells at its root for the difference.
global_route -allow_congestion
estimate_parasitics -global_routing

# The tiles' pins are brought to one arrival on the same routes, by delay
# cells ahead of the early ones, BUFx4 and then BUFx2 (about 12 ps).
foreach {cell step} {BUFx4_ASAP7_75t_SL 25.0 BUFx2_ASAP7_75t_SL 12.0 BUFx2_ASAP7_75t_SL 12.0} {
    set arrivals [dict map {tile info} $tile_pins { clock_arrival u_tile_$tile/clk }]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {tile arrival} $arrivals {
        set count [expr {int(($latest - $arrival) / $step)}]
        if {$count > 0} { insert_delay [$block findInst clk_tile_$tile] $count $cell }
    }
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# Trim by threshold
# Each delay cell leaves up to 12 ps, and neighbouring tiles' chain registers
# may differ by only 30 ps with about 21 ps inside the tile. The tile's own
# buffer therefore takes the slower threshold of the same size that brings
# its pin nearest the latest one. The cells have one footprint, so nothing
# moves.
set trim_masters {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
foreach round {1 2} {
    set latest [tcl::mathfunc::max {*}[dict values [dict map {tile info} $tile_pins { clock_arrival u_tile_$tile/clk }]]]
    foreach tile [dict keys $tile_pins] {
        set inst [$block findInst clk_tile_$tile]
        unset_dont_touch [get_cells clk_tile_$tile]
        set best {}
        foreach master $trim_masters {
            $inst swapMaster [[ord::get_db] findMaster $master]
            set miss [expr {abs($latest - [clock_arrival u_tile_$tile/clk])}]
            if {$best eq {} || $miss < [lindex $best 1]} { set best [list $master $miss] }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set_dont_touch [get_cells clk_tile_$tile]
    }
}
puts "tile pins on global routes: [dict map {tile info} $tile_pins { format %.1f [clock_arrival u_tile_$tile/clk] }]"

set tile_mean [expr {[mean [lmap tile [dict keys $tile_pins] { clock_arrival u_tile_$tile/clk }]] + [tile_insertion]}]
set gap [expr {[mean [register_arrivals clk]] - $tile_mean}]
puts [format "on global routes the core flops are %.1f ps after the tiles' flops" $gap]
set count [expr {round($gap / $delay_step)}]
if {$count > 0} {
    unset_dont_touch [get_cells clk_tiles_root]
    insert_delay [$block findInst clk_tiles_root] $count $delay_cell
}
detailed_placement
estimate_parasitics -placement
hold_trunks

set tile_arrivals [lmap tile [dict keys $tile_pins] { expr {[clock_arrival u_tile_$tile/clk] + [tile_insertion]} }]
set core [register_arrivals clk]
set axi [register_arrivals axi_clk]
puts [format "clock arrivals at SS: tiles' flops %.1f to %.1f, core flops %.1f to %.1f (mean %.1f), AXI flops %.1f to %.1f (mean %.1f)" \
    [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] \
    [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] [mean $core] \
    [tcl::mathfunc::min {*}$axi] [tcl::mathfunc::max {*}$axi] [mean $axi]]
report_clock_skew > $::phys_dir/engine/cts.skew.rpt

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::engine_func_sdc $::phys_dir/engine/cts.sdc.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin 10

# Hold at both corners, shift paths included
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
read_constraints $::engine_func_sdc $::phys_dir/engine/cts.sdc.log
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
check_constraints $::phys_dir/engine/cts.check_setup.rpt
check_supplies engine cts

# Reports
set reports $::phys_dir/engine/cts
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports.hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
report_clock_skew >> $reports.skew.rpt
report_design_area
report_corners

save_stage engine cts
