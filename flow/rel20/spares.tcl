# Release 2.0: spare cells for metal-only changes

# Contents of a group
# The gates are those that the saturation flags of release 1.1 took most
# often, with a buffer for a drive or delay fix. One tie cell of each level
# goes with them, and scan flops of each clock whose flops stand in the
# group's grid cell. Every input but a flop's clock is tied low, and every
# output is left open.
# A spare flop's clock pin joins the other flops of its clock before the
# tree is built, so that the tree builder takes it as a sink. With its clock
# tied, the timer would list it as an unclocked register and the constraint
# check would stop the placement.
set spare_gates {INVx1 INVx1 INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 AO22x1 XNOR2x1 BUFx2}
set spare_suffix _ASAP7_75t_R

# Grid of groups
# Columns and rows of the core for each level. A grid cell takes a group
# when global placement has left at least 10 logic cells or ports in it,
# ports counting for the buffers that they will get. The group stands on a
# free stretch of row nearest the middle of that logic, within the cell, or
# within half a pitch of it where macros leave the cell no room.
set spare_grid {abe_tile {6 6} abe_engine {19 10}}
set spare_least_cells 10
set spare_least_flops 4

# Reach of a group, the furthest that a gate or flop may stand from the
# middle of the nearest group, in microns. Buffers and inverters don't
# count, since the repairs and the clock trunk string them along long wires
# into the engine's strips.
set spare_reach {abe_tile 15 abe_engine 60}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name$::spare_suffix]
    if {$master eq "NULL"} { error "no cell $name$::spare_suffix for the spares" }
    return $master
}

# Grid cell of a point in database units
proc spare_cell_of {x y} {
    set column [expr {min($::spare_columns - 1, max(0, int(($x - $::spare_x0) / $::spare_pitch_x)))}]
    set row [expr {min($::spare_rows - 1, max(0, int(($y - $::spare_y0) / $::spare_pitch_y)))}]
    list $column $row
}

# Free place for a group of the given width nearest a point, on a row that
# lies within the grid cell grown by the given share of a pitch; empty if
# there is none
proc spare_place {column row width target_x target_y growth} {
    set x1 [expr {$::spare_x0 + ($column - $growth) * $::spare_pitch_x}]
    set y1 [expr {$::spare_y0 + ($row - $growth) * $::spare_pitch_y}]
    set x2 [expr {$::spare_x0 + ($column + 1 + $growth) * $::spare_pitch_x}]
    set y2 [expr {$::spare_y0 + ($row + 1 + $growth) * $::spare_pitch_y}]
    set best {}
    foreach site_row [[ord::get_db_block] getRows] {
        set box [$site_row getBBox]
        if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        set site [[$site_row getSite] getWidth]
        set left [expr {max([$box xMin], round($x1))}]
        set right [expr {min([$box xMax], round($x2))}]

        # Stretches of the row between fixed cells and blockages
        set taken {}
        if {[dict exists $::spare_taken [$box yMin]]} { set taken [dict get $::spare_taken [$box yMin]] }
        foreach blockage [[ord::get_db_block] getBlockages] {
            set area [$blockage getBBox]
            if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
                lappend taken [list [$area xMin] [$area xMax]]
            }
        }
        set start $left
        foreach span [concat [lsort -integer -index 0 $taken] [list [list $right $right]]] {
            lassign $span taken_left taken_right
            set end [expr {min($taken_left, $right)}]
            # Snap to the sites of the row, inside the stretch
            set x [expr {max($start, round($target_x - $width / 2.0))}]
            set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
            if {$x + $width > $end} {
                set x [expr {[$box xMin] + (($end - $width - [$box xMin]) / $site) * $site}]
            }
            if {$x >= $start && $x + $width <= $end} {
                set cost [expr {abs($x + $width / 2.0 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $target_y)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $site_row $x]
                }
            }
            set start [expr {max($start, $taken_right)}]
        }
    }
    lrange $best 1 end
}

proc ::release::after_global_placement {} {
    set block [ord::get_db_block]
    set level [$block getName]
    if {![dict exists $::spare_grid $level]} { error "no spare grid for $level" }
    lassign [dict get $::spare_grid $level] ::spare_columns ::spare_rows
    set core [$block getCoreArea]
    set ::spare_x0 [$core xMin]
    set ::spare_y0 [$core yMin]
    set ::spare_pitch_x [expr {[$core dx] / double($::spare_columns)}]
    set ::spare_pitch_y [expr {[$core dy] / double($::spare_rows)}]

    # Logic cells, ports and fixed cells
    # Taps and other fixed cells are taken by row, keyed by their lower edge.
    set logic {}
    set ::spare_taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend logic [spare_cell_of $x $y] [list $x $y]
    }

    # A port counts where its buffer will stand, at the nearest end of a row
    # at its height.
    set row_ends {}
    foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set first_row [tcl::mathfunc::min {*}[dict keys $row_ends]]
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND} || ![llength [$port getBPins]]} continue
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row_y [expr {$first_row + max(0, ($y - $first_row) / $row_height) * $row_height}]
        if {![dict exists $row_ends $row_y]} continue
        set nearest {}
        foreach span [dict get $row_ends $row_y] {
            lassign $span left right
            set end_x [expr {min(max($x, $left), $right)}]
            if {$nearest eq {} || abs($end_x - $x) < abs($nearest - $x)} { set nearest $end_x }
        }
        dict lappend logic [spare_cell_of $nearest $y] [list $nearest $y]
    }

    # Clocks by grid cell, and the net of each at its port
    # Clock names equal the names of their ports. The net is taken past any
    # buffer that the port feeds alone, so the spare flops join the other
    # flops of the clock as sinks of its tree.
    set clocks {}
    set clock_nets {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set port [$block findBTerm $clock]
        if {$port eq "NULL"} { error "clock $clock has no port of its name" }
        dict set clock_nets $clock [after_buffers [$port getNet]]
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            dict set clocks [spare_cell_of $x $y] $clock 1
        }
    }

    # Grid cells that take a group, with the clocks whose flops stand there
    set cells_taken {}
    set clock_groups {}
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            set key [list $column $row]
            if {![dict exists $logic $key] || [llength [dict get $logic $key]] < $::spare_least_cells} continue
            set group_clocks {}
            if {[dict exists $clocks $key]} { set group_clocks [lsort [dict keys [dict get $clocks $key]]] }
            dict set cells_taken $key $group_clocks
            foreach clock $group_clocks { dict incr clock_groups $clock }
        }
    }

    # Every clock gets at least four spare flops. A clock whose flops stand
    # in fewer grid cells, such as the AXI clock at the register file, takes
    # more than one flop a group.
    set flops_per_group [dict map {clock count} $clock_groups {
        expr {max(1, ($::spare_least_flops + $count - 1) / $count)}
    }]

    # Groups
    set tie_low [spare_master TIELOx1]
    set tie_high [spare_master TIEHIx1]
    set flop [spare_master SDFHx1]
    set group 0
    set cells 0
    set flops {}
    set report [open $::phys_dir/[string map {abe_ {}} $level]/spares.txt w]
    puts $report "# group, lower left corner in um, spare flops"
    dict for {key group_clocks} $cells_taken {
        lassign $key column row
        set points [dict get $logic $key]
        set target_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set target_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]

        set masters [list [list tie_low $tie_low]]
        set index 0
        foreach gate $::spare_gates {
            lappend masters [list [string tolower [regsub {x\d+$} $gate {}]]_$index [spare_master $gate]]
            incr index
        }
        foreach clock $group_clocks {
            for {set copy 0} {$copy < [dict get $flops_per_group $clock]} {incr copy} {
                lappend masters [list ${clock}_flop_$copy $flop $clock]
            }
        }
        lappend masters [list tie_high $tie_high]
        set width [tcl::mathop::+ {*}[lmap entry $masters { [lindex $entry 1] getWidth }]]

        set place [spare_place $column $row $width $target_x $target_y 0]
        if {![llength $place]} { set place [spare_place $column $row $width $target_x $target_y 0.5] }
        if {![llength $place]} {
            puts "spares: grid cell $column $row holds [llength $points] cells and ports but no free row for a group"
            continue
        }
        lassign $place site_row x
        set y [[$site_row getBBox] yMin]
        set name [format spare_%02d $group]
        set tie_net [odb::dbNet_create $block ${name}_low]
        puts -nonewline $report [format "%s %8.3f %8.3f" $name [microns $x] [microns $y]]

        foreach entry $masters {
            lassign $entry suffix master clock
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setOrient [$site_row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            incr cells

            foreach iterm [$inst getITerms] {
                if {$suffix eq "tie_low" && [$iterm isOutputSignal]} { $iterm connect $tie_net }
                if {![$iterm isInputSignal]} continue
                if {$clock ne "" && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [dict get $clock_nets $clock]
                } else {
                    $iterm connect $tie_net
                }
            }
            if {$clock eq ""} {
                set_dont_touch [get_cells [$inst getName]]
            } else {
                dict lappend flops $clock $inst
                puts -nonewline $report " [$inst getName]"
            }
        }
        puts $report ""
        dict lappend ::spare_taken $y [list [expr {$x - $width}] $x]
        set_dont_touch [get_nets ${name}_low]
        incr group
    }
    close $report
    global_connect

    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr placed }
    }
    puts [format "spares: %d groups, %d cells (%.2f%% of %d), flops %s" $group $cells \
        [expr {100.0 * $cells / $placed}] $placed [join [lmap clock [dict keys $flops] { format "%d on %s" [llength [dict get $flops $clock]] $clock }] {, }]]
}
