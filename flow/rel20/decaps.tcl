# Release 2.0: decaps

# The kit's decap cells carry M1 shapes, so they go in before detailed
# routing, where the router sees them. Filler, which carries only the rails,
# still follows routing. The netlists leave decaps out, as they leave out
# taps and filler, since the cell models have none.
set decap_cells [lmap size {10 6 4 2 1} { string cat DECAPx${size}_ASAP7_75t_R }]

# We place decaps ourselves, since the fill command fills every gap whole.
# They take at most half of each gap between cells and leave the rest free
# at its east end. The repairs on extracted wires and the ECO rounds place
# their buffers there, and a gap under 8 sites stays free. Decaps are locked,
# because the repair on extracted wires takes a spacer cell that is only
# firm for filler: it placed hold buffers over such decaps, could not fill
# the gaps again and undid its round.
set decap_share 0.5
set decap_least_gap 8

# Free stretches of a row in sites, after its cells and hard blockages
namespace eval decaps {}
proc decaps::row_gaps {row occupied} {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    set sites [$row getSiteCount]
    set taken {}
    foreach span $occupied {
        lassign $span low high
        if {$high <= $origin || $low >= [$box xMax]} continue
        set first [expr {max(0, ($low - $origin) / $site_width)}]
        set last [expr {min($sites, ($high - $origin + $site_width - 1) / $site_width)}]
        lappend taken [list $first $last]
    }
    set gaps {}
    set start 0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span first last
        if {$first > $start} { lappend gaps [list $start [expr {$first - $start}]] }
        set start [expr {max($start, $last)}]
    }
    if {$start < $sites} { lappend gaps [list $start [expr {$sites - $start}]] }
    return $gaps
}

proc ::release::before_detailed_route {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters {}
    foreach name $::decap_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "decap master $name is not in the libraries" }
        lappend masters $master
    }

    # Occupied stretches of each row height
    set occupied {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            error "cell [$inst getName] has no place before the decaps"
        }
        set box [$inst getBBox]
        dict lappend occupied [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
        set box [$blockage getBBox]
        dict lappend occupied [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }

    # Decaps, largest first, from the west end of each gap
    set free_sites 0
    set decap_sites 0
    set count 0
    set area 0
    set sizes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans {}
        dict for {heights stretches} $occupied {
            lassign $heights low high
            if {$low < [$box yMax] && $high > [$box yMin]} { lappend spans {*}$stretches }
        }
        set site_width [[$row getSite] getWidth]
        foreach gap [decaps::row_gaps $row $spans] {
            lassign $gap first length
            incr free_sites $length
            if {$length < $::decap_least_gap} continue
            set budget [expr {int($length * $::decap_share)}]
            set x [expr {[$box xMin] + $first * $site_width}]
            foreach master $masters {
                set width [expr {[$master getWidth] / $site_width}]
                while {$width <= $budget} {
                    set inst [odb::dbInst_create $block $master decap_$count]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x [$box yMin]
                    $inst setPlacementStatus LOCKED
                    incr count
                    incr budget -$width
                    incr decap_sites $width
                    incr x [$master getWidth]
                    dict incr sizes [$master getName]
                    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
                }
            }
        }
    }
    global_connect
    check_placement -verbose

    set dbu [$block getDbUnitsPerMicron]
    puts [format "decaps: %d cells of %.2f um2 in %d of %d free sites, %.1f%% of the free sites left free" \
        $count [expr {$area / $dbu / $dbu}] $decap_sites $free_sites \
        [expr {$free_sites ? 100.0 * ($free_sites - $decap_sites) / $free_sites : 0}]]
    dict for {name number} $sizes { puts "decaps: $number $name" }
}

# The ECO rounds take out filler alone, by its master's name, and keep the
# decaps where they are.
proc ::release::remove_spacers {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "removed $removed filler cells, kept the decaps"
}
