# Physical views of one routed level: pin order, outline, netlist with
# supplies, and at the engine its LEF abstract

source flow/common.tcl
source flow/handoff/handoff.tcl

set level $::env(HANDOFF_LEVEL)
set design [design_name $level]
set views $::env(HANDOFF_DIR)/$design
set work $::env(HANDOFF_WORK)
file mkdir $views $work

read_db [level_file $level final.odb]
set block [ord::get_db_block]

# Outline
# The die area is a polygon at the engine, where the notch is cut out of the
# northeast corner. The closing point, where the database repeats it, is
# dropped.
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend outline [list [microns $x] [microns $y]]
}
if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }
set file [open $work/$design.outline w]
puts $file "# $design die area polygon, um"
foreach point $outline { puts $file $point }
close $file

# Edges of the outline, each named by the side it faces
# Where two edges face one side, the inner one is the notch's.
set edges {}
foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1} {
        set side [expr {$y1 > $y0 ? "east" : "west"}]
        set coordinate $x0
    } else {
        set side [expr {$x1 > $x0 ? "south" : "north"}]
        set coordinate $y0
    }
    lappend edges [list $side $coordinate [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
# Those sides face outward on a counterclockwise polygon. A clockwise one,
# as the engine's, has a negative area, and each side turns round.
set area 0
foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
    set area [expr {$area + [lindex $start 0] * [lindex $end 1] - [lindex $end 0] * [lindex $start 1]}]
}
if {$area < 0} {
    set edges [lmap edge $edges {
        lreplace $edge 0 0 [string map {east west west east south north north south} [lindex $edge 0]]
    }]
}
set named {}
foreach edge $edges {
    lassign $edge side coordinate
    set outer 1
    foreach other $edges {
        if {[lindex $other 0] ne $side} continue
        if {($side in {east north} && [lindex $other 1] > $coordinate)
                || ($side in {west south} && [lindex $other 1] < $coordinate)} { set outer 0 }
    }
    lappend named [lreplace $edge 0 0 [expr {$outer ? $side : "notch_$side"}]]
}

proc pin_edge {edges x0 y0 x1 y1} {
    foreach edge $edges {
        lassign $edge name coordinate left bottom right top
        if {$name in {west east notch_west notch_east}} {
            if {($x0 == $coordinate || $x1 == $coordinate) && $y1 > $bottom && $y0 < $top} { return $name }
        } elseif {($y0 == $coordinate || $y1 == $coordinate) && $x1 > $left && $x0 < $right} {
            return $name
        }
    }
    return inside
}

# Pin order
# Signal pins only, with the middle of each shape along its edge. Tcl sorts
# stably, so the pins of each edge stay in order of position.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [microns [$box xMin]]
            set y0 [microns [$box yMin]]
            set x1 [microns [$box xMax]]
            set y1 [microns [$box yMax]]
            set edge [pin_edge $named $x0 $y0 $x1 $y1]
            if {$edge in {west east notch_west notch_east inside}} {
                set position [format %.3f [expr {($y0 + $y1) / 2}]]
            } else {
                set position [format %.3f [expr {($x0 + $x1) / 2}]]
            }
            lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] $edge $position]
        }
    }
}
set rows [lsort -real -index 4 $rows]
set rows [lsort -index 3 $rows]
set file [open $views/$design.pin_order.txt w]
puts $file "# $design pins from the routed database: pin direction layer edge position_um"
puts $file "# position is y on west and east edges, x on south and north edges, at the middle of the pin"
foreach row $rows { puts $file [join $row " "] }
close $file
puts "pin order: [llength $rows] pin shapes of $design"

# Netlist for LVS and power
# Every instance stays, taps and fill included, with its supply pins.
write_verilog -include_pwr_gnd $views/$design.pg.v

# LEF abstract of the engine
# The writer closes every layer in use over the bounding box. We keep its
# pins and layers, and replace each layer's obstruction with the die polygon,
# so that the notch stays free for the router that the chip places there.
# The outline itself goes on the OVERLAP layer, last, because a technology
# without that layer skips the rest of the section after it.
if {$level eq "engine"} {
    set draft $work/$design.bloated.lef
    write_abstract_lef -bloat_occupied_layers $draft
    set file [open $draft]
    set lines [split [read $file] \n]
    close $file

    set polygon "     POLYGON [join [lmap point $outline { join $point " " }] " "] ;"
    set out {}
    set section 0
    set layers {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section 1
            lappend out $line
            continue
        }
        if {$section && [regexp {^\s*END\s*$} $line]} {
            lappend out "    LAYER OVERLAP ;" $polygon $line
            set section 0
            continue
        }
        if {$section} {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                lappend out $line $polygon
                lappend layers $layer
            } elseif {![regexp {^\s*(RECT|POLYGON)\s} $line]} {
                error "unexpected line in the abstract's obstructions: $line"
            }
            continue
        }
        lappend out $line
    }
    if {![llength $layers]} { error "the abstract of $design has no obstructions" }
    set file [open $views/$design.lef w]
    puts -nonewline $file [join $out \n]
    close $file
    puts "abstract: $design obstructs [join $layers { }] over the die polygon"
}
