# Clock arrival at the flops of the flat engine

# Arrival of a clock edge at a register's clock pin, midway between its early
# and late arrival, so that the derates of both sides cancel
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc spread_line {label arrivals} {
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%-20s %7d flops, arrival %7.1f to %7.1f ps, spread %6.1f ps" $label [llength $values] $low $high [expr {$high - $low}]
}

proc check_skew {ports} {
    set spread_limit [setting FLAT_SKEW_LIMIT 100]
    set neighbor_limit [setting FLAT_NEIGHBOR_SKEW_LIMIT 30]
    set report [open $::out_dir/skew.txt w]
    puts $report [join [describe_inputs] \n]
    set failed 0

    # Every flop of both clocks, macros and clock gates aside
    set all {}
    set unclocked 0
    foreach clock {clk axi_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[string match fakeram* [get_property $cell ref_name]]} continue
            set arrival [clock_arrival $pin]
            if {$arrival eq ""} {
                incr unclocked
                continue
            }
            dict set arrivals [get_full_name $pin] $arrival
        }
        if {![dict size $arrivals]} {
            puts "FAIL clock skew: no flop of $clock has a clock arrival"
            return 0
        }
        puts [spread_line $clock $arrivals]
        puts $report [spread_line $clock $arrivals]
        set all [dict merge $all $arrivals]
    }
    set line [spread_line "clk and axi_clk" $all]
    puts $line
    puts $report $line
    if {$unclocked} {
        puts "FAIL clock skew: $unclocked flops have no clock arrival"
        set failed 1
    }

    # Spread by level, for the record
    set levels {}
    dict for {pin arrival} $all {
        if {[regexp {^(u_tile_\d+)/} $pin -> tile]} {
            dict set levels $tile $pin $arrival
        } else {
            dict set levels top $pin $arrival
        }
    }
    foreach level [lsort -dictionary [dict keys $levels]] {
        puts $report [spread_line $level [dict get $levels $level]]
    }

    set values [dict values $all]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    if {$spread > $spread_limit} {
        puts [format "FAIL clock skew: the spread over all flops of clk and axi_clk is %.1f ps, above %s ps" $spread $spread_limit]
        set failed 1
    }

    # Chain registers of neighbors
    # A tile's chain registers are those that launch its dn_out and up_out
    # bits. Each chain bit pairs the register that launches it in one tile
    # with the chain registers that capture it in the next, and the skew of
    # a pair is the capture arrival less the launch arrival. The slice
    # register also captures dn_in, but it is no chain register and is
    # timed with the crossings instead.
    set worst_neighbors {0 ""}
    puts ""
    puts [format "%-6s %-6s %14s %14s" tiles chain skew_least_ps skew_most_ps]
    puts $report [format "%-6s %-6s %14s %14s" tiles chain skew_least_ps skew_most_ps]
    foreach {chain sending receiving step} $::chains {
        if {$chain eq "scan"} continue
        set chain_registers {}
        dict for {name port} $ports {
            if {![string match $sending* $name]} continue
            foreach register [dict get $port registers] { dict set chain_registers $register 1 }
        }
        for {set crossing 0} {$crossing < 15} {incr crossing} {
            lassign [crossing_tiles $crossing $step] from to
            set skews {}
            set missing 0
            dict for {name port} $ports {
                if {![string match $sending* $name]} continue
                set partner $receiving[string range $name [string length $sending] end]
                foreach launch [dict get $port registers] {
                    if {![dict exists $all u_tile_$from/$launch]} {
                        incr missing
                        continue
                    }
                    set launch_time [dict get $all u_tile_$from/$launch]
                    foreach capture [dict get $ports $partner registers] {
                        if {![dict exists $chain_registers $capture]} continue
                        if {![dict exists $all u_tile_$to/$capture]} {
                            incr missing
                            continue
                        }
                        lappend skews [expr {[dict get $all u_tile_$to/$capture] - $launch_time}]
                    }
                }
            }
            if {$missing} {
                puts "FAIL clock skew: $missing chain registers between tiles $from and $to have no clock arrival"
                set failed 1
            }
            if {![llength $skews]} {
                puts "FAIL clock skew: no chain register pairs on the $chain chain between tiles $from and $to"
                set failed 1
                continue
            }
            set least [tcl::mathfunc::min {*}$skews]
            set most [tcl::mathfunc::max {*}$skews]
            set line [format "%-6s %-6s %14.1f %14.1f" "$from-$to" $chain $least $most]
            puts $line
            puts $report $line
            set largest [expr {max(abs($least), abs($most))}]
            if {$largest > [lindex $worst_neighbors 0]} { set worst_neighbors [list $largest "$chain chain, tiles $from-$to"] }
            if {$largest > $neighbor_limit} {
                puts [format "FAIL clock skew: %s chain registers of tiles %d and %d differ by up to %.1f ps, above %s ps" \
                    $chain $from $to $largest $neighbor_limit]
                set failed 1
            }
        }
    }
    set line [format "largest skew between neighbors' chain registers: %.1f ps, %s" {*}$worst_neighbors]
    puts $line
    puts $report $line
    close $report

    if {$failed} { return 0 }
    puts "PASS clock skew: $::corner, spread [format %.1f $spread] ps over all flops, neighbors' chain registers within $neighbor_limit ps"
    return 1
}
