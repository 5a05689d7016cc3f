# Tiles' clock pins balanced again on extracted wires
#
# The clock tree stage balances the tiles' pins on global routes, but the
# detailed routes of the north and south runs differ from them: the north
# tiles came about 20 ps after the south ones, and the up chain between tiles
# 11 and 12 missed the neighbours' 30 ps. Each step here changes one trunk
# cell by one threshold (SLVT, LVT, RVT): it slows the cell highest on the
# earliest tile's path that the latest tile does not share, so that a whole
# branch moves at once, or else speeds up one on the latest tile's path. The cells of one size share a footprint, so no wire moves, and the
# repairs that follow on extracted wires take any hold that the later clocks
# cost.

set trim_tolerance 4.0
set trim_steps 40
set trim_thresholds {SL L R}

set block [ord::get_db_block]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Trunk cells from each tile's clock pin up to the root
set tile_paths {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "abe_tile"} continue
    regexp {u_tile_(\d+)} [$inst getName] -> tile
    set path {}
    set net [[$inst findITerm clk] getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![string match clk_* [$driver getName]]} break
        lappend path $driver
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $path]} { error "tile $tile has no trunk cell on its clock" }
    dict set tile_paths $tile $path
}

proc tile_arrivals {} {
    dict map {tile path} $::tile_paths { clock_arrival u_tile_$tile/clk }
}

proc pin_spread {arrivals} {
    set values [dict values $arrivals]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# The same cell one threshold slower (+1) or faster (-1), if there is one
proc next_master {inst direction} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem threshold]} { return {} }
    set index [expr {[lsearch $::trim_thresholds $threshold] + $direction}]
    if {$index < 0 || $index >= [llength $::trim_thresholds]} { return {} }
    return $stem[lindex $::trim_thresholds $index]
}

# Tiles whose clock passes through a trunk cell
proc branch_arrivals {inst arrivals} {
    dict filter $arrivals script {tile arrival} { expr {$inst in [dict get $::tile_paths $tile]} }
}

set arrivals [tile_arrivals]
puts [format "tile clock pins on extracted wires: spread %.1f ps" [pin_spread $arrivals]]
set exhausted {}
for {set step 0} {$step < $trim_steps} {incr step} {
    set spread [pin_spread $arrivals]
    if {$spread <= $trim_tolerance} break
    set order [lsort -real -stride 2 -index 1 $arrivals]
    set earliest [lindex $order 0]
    set latest [lindex $order end-1]

    # The highest cell on the earliest path whose branch stays ahead of the
    # latest tile is slowed, or else the highest on the latest path whose
    # branch stays behind the earliest is sped up.
    set choice {}
    foreach {direction from other} [list 1 $earliest $latest -1 $latest $earliest] {
        set other_path [dict get $tile_paths $other]
        foreach inst [lreverse [dict get $tile_paths $from]] {
            if {$inst in $other_path || [list $inst $direction] in $exhausted || [next_master $inst $direction] eq ""} continue
            set branch [dict values [branch_arrivals $inst $arrivals]]
            if {$direction > 0 && [tcl::mathfunc::max {*}$branch] >= [dict get $arrivals $latest]} continue
            if {$direction < 0 && [tcl::mathfunc::min {*}$branch] <= [dict get $arrivals $earliest]} continue
            set choice $inst
            break
        }
        if {$choice ne {}} break
    }
    if {$choice eq {}} break

    set before [[$choice getMaster] getName]
    set name [$choice getName]
    unset_dont_touch [get_cells $name]
    $choice swapMaster [[ord::get_db] findMaster [next_master $choice $direction]]
    set trial [tile_arrivals]
    if {[pin_spread $trial] < $spread} {
        set arrivals $trial
        puts [format "  %s %s -> %s: spread %.1f ps" $name $before [[$choice getMaster] getName] [pin_spread $arrivals]]
    } else {
        $choice swapMaster [[ord::get_db] findMaster $before]
        lappend exhausted [list $choice $direction]
    }
    set_dont_touch [get_cells $name]
}
puts [format "tile clock pins after trim: %s, spread %.1f ps" \
    [dict map {tile arrival} $arrivals { format %.1f $arrival }] [pin_spread $arrivals]]
