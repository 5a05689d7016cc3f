# Engine clock trunk: the tiles' own buffers in the perimeter strips

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set trunk_cells {}
set trunk_nets {}

# One buffer of a trunk at a place given in microns, driven by a net, with a
# new net on its output. The net takes the buffer's name with _clock added,
# since a cell may not share its name with a net.
proc add_stage {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set x [expr {round($x * $::dbu / $::site_width) * $::site_width}]
    $inst setLocation $x [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $output
    return $output
}

# A straight run of buffers from a driver's place to a new buffer, with a
# repeater at least every 100 um, so that no wire of the trunk is long
# enough to slow its edges
proc add_run {name master from to input} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set hops [expr {max(1, int(ceil($length / 100.0)))}]
    for {set hop 1} {$hop < $hops} {incr hop} {
        set share [expr {double($hop) / $hops}]
        set input [add_stage ${name}_repeater_$hop $master \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $input]
    }
    add_stage $name $master $x1 $y1 $input
}

# Every load of a net but the given buffers moved onto another net
proc move_loads {from to {keep {}}} {
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $keep} continue
        $iterm disconnect
        $iterm connect $to
    }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Root
# The clock port feeds the column's tree, which the tree builder makes, and
# the tiles' trunk from one buffer beside the port.
set port_net [[$block findBTerm clk] getNet]
set port_y [expr {double([[[$block findBTerm clk] getBBox] yMin]) / $dbu}]
set column_x 110
set clock_tiles [add_stage clk_tiles_root BUFx12_ASAP7_75t_SL $column_x $port_y $port_net]

# Tiles' trunk
# Rows 0 and 1 take the clock from the south strip and row 2 from the north
# strip, rows 1 and 2 over about 110 um of M7 to their tiles' pins. Each
# strip spreads the clock from its middle to its columns in two balanced
# steps, and the runs from the port to the strips are repeated.
set tile_pins {}
foreach cell [get_cells -filter "ref_name == abe_tile" *] {
    set inst [$block findInst [get_full_name $cell]]
    regexp {u_tile_(\d+)} [$inst getName] -> index
    set box [[$inst findITerm clk] getBBox]
    dict set tile_pins $index [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}
set south_y 1.62
set north_y 343.44
set strip_x 130

set root [list $column_x $port_y]
set south [add_run clk_south BUFx12_ASAP7_75t_SL $root [list $strip_x $south_y] $clock_tiles]
set north [add_run clk_north BUFx12_ASAP7_75t_SL $root [list $strip_x $north_y] $clock_tiles]

proc spread {strip y feeder tiles} {
    set xs [lmap tile $tiles { lindex [dict get $::tile_pins $tile] 1 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre [add_run clk_${strip}_centre BUFx12_ASAP7_75t_SL [list $::strip_x $y] [list $middle $y] $feeder]
    set half [expr {[llength $tiles] / 2}]
    foreach side {west east} group [list [lrange $tiles 0 $half-1] [lrange $tiles $half end]] {
        set group_xs [lmap tile $group { lindex [dict get $::tile_pins $tile] 1 }]
        set group_middle [mean [lsort -unique -real $group_xs]]
        set branch [add_run clk_${strip}_$side BUFx12_ASAP7_75t_SL [list $middle $y] [list $group_middle $y] $centre]
        foreach tile $group {
            lassign [dict get $::tile_pins $tile] inst x
            set net [add_stage clk_tile_$tile BUFx12_ASAP7_75t_SL $x $y $branch]
            [$inst findITerm clk] disconnect
            [$inst findITerm clk] connect $net
        }
    }
}
# Tiles in order of their pins from west to east
proc by_x {tiles} {
    lmap entry [lsort -real -index 1 [lmap tile $tiles { list $tile [lindex [dict get $::tile_pins $tile] 1] }]] { lindex $entry 0 }
}
spread south $south_y $south [by_x {0 1 2 3 4 5 6 7 8 9 10 11}]
spread north $north_y $north [by_x {12 13 14 15}]

# The tree builder and the repairs keep the trunk as it is.
proc hold_trunks {} {
    foreach inst $::trunk_cells { set_dont_touch [get_cells [$inst getName]] }
    foreach net $::trunk_nets { set_dont_touch [get_nets [$net getName]] }
}
global_connect

# Buffers ahead of an instance's input, standing beside it
proc insert_delay {inst count master} {
    set input [[$inst findITerm A] getNet]
    unset_dont_touch [get_nets [$input getName]]
    unset_dont_touch [get_cells [$inst getName]]
    lassign [$inst getLocation] x y
    set name [$inst getName]
    for {set stage 0} {$stage < $count} {incr stage} {
        set input [add_stage ${name}_delay_[llength $::trunk_cells] $master \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $input]
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $input
    global_connect
}

# Insertion delay of the tile from its slow model, at a clock slew of 20 ps
proc tile_insertion {} {
    set file [open $::phys_dir/tile/abe_tile_ss.lib]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $text -> values]} {
        error "the tile's slow model has no clock tree delay"
    }
    lindex [split $values ,] 3
}
