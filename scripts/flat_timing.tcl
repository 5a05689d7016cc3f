# Tile-to-tile paths of the flat engine against the tile's port budgets

source scripts/flat_session.tcl
source scripts/clock_skew.tcl

proc check_crossings {ports} {
    # Flat slack of every chain bit at every crossing
    # Each crossing net joins one tile's port buffer to its neighbor's, so the
    # slack at the receiving tile's leaf pins is the worst path across that bit.
    set details [open $::out_dir/crossings.txt w]
    puts $details [join [describe_inputs] \n]
    puts $details "crossing chain port budget_setup flat_setup budget_hold flat_hold verdict"
    set failures 0
    set mismatches 0
    set timed 0
    set summary {}
    set worst [dict create setup {inf ""} hold {inf ""}]

    foreach {chain sending receiving step} $::chains {
        for {set crossing 0} {$crossing < 15} {incr crossing} {
            lassign [crossing_tiles $crossing $step] from to
            set least [dict create setup inf hold inf]
            set bad 0
            set odd 0
            dict for {name port} $ports {
                if {![string match $sending* $name]} continue
                set partner $receiving[string range $name [string length $sending] end]
                if {![dict exists $ports $partner]} { error "tile port $name has no partner $partner" }
                set receiver [dict get $ports $partner]
                set loads [lmap leaf [dict get $receiver leaves] { tile_pin $to $leaf }]

                set verdicts {}
                set failing 0
                set disagreeing 0
                set line [list "$from-$to" $chain $name]
                foreach check {setup hold} property {slack_max slack_min} {
                    set budget [slack_min [list [dict get $port $check] [dict get $receiver $check]]]
                    if {[dict get $port $check] eq "inf" || [dict get $receiver $check] eq "inf"} { set budget inf }
                    set flat inf
                    set worst_pin ""
                    foreach pin $loads {
                        set slack [slack_value $pin $property]
                        if {[slack_less $slack $flat]} {
                            set flat $slack
                            set worst_pin $pin
                        }
                    }
                    lappend line $budget $flat

                    if {$flat ne "inf"} {
                        incr timed
                        if {[slack_less $flat [dict get $least $check]]} { dict set least $check $flat }
                        if {[slack_less $flat [lindex [dict get $worst $check] 0]]} {
                            dict set worst $check [list $flat $worst_pin "$from-$to $chain $name"]
                        }
                    }
                    if {$budget eq "inf" && $flat eq "inf"} continue
                    if {$budget eq "inf"} {
                        lappend verdicts "$check timed flat but not by the budgets"
                        set disagreeing 1
                        continue
                    }
                    if {$flat eq "inf"} {
                        lappend verdicts "$check timed by the budgets but not flat"
                        set disagreeing 1
                        continue
                    }
                    set budget_met [expr {$budget >= 0}]
                    set flat_met [expr {$flat >= 0}]
                    if {!$flat_met} { set failing 1 }
                    if {$budget_met && !$flat_met} { lappend verdicts "$check meets the budgets yet fails flat" }
                    if {!$budget_met && !$flat_met} { lappend verdicts "$check fails the budgets and flat" }
                    if {!$budget_met && $flat_met} { lappend verdicts "$check fails the budgets yet meets flat" }
                    if {$budget_met != $flat_met} { set disagreeing 1 }
                }

                incr bad $failing
                incr odd $disagreeing
                if {[llength $verdicts]} {
                    lappend line [join $verdicts ", "]
                } else {
                    lappend line ok
                }
                puts $details $line
            }
            incr failures $bad
            incr mismatches $odd
            lappend summary [list $crossing "$from-$to" $chain [dict get $least setup] [dict get $least hold] $bad $odd]
        }
    }
    close $details

    # Summary table
    puts ""
    puts "Flat timing of the chain crossings ([join [describe_inputs] {, }])"
    puts [format "%-6s %-6s %12s %12s %8s %10s" tiles chain setup_ps hold_ps failing mismatches]
    foreach row [lsort -integer -index 0 $summary] {
        lassign $row crossing tiles chain setup hold bad odd
        puts [format "%-6s %-6s %12s %12s %8d %10d" $tiles $chain $setup $hold $bad $odd]
    }
    puts ""
    foreach check {setup hold} property {max min} {
        lassign [dict get $worst $check] slack pin where
        puts "worst $check across tiles: $slack ps at $where"
        if {$pin ne ""} {
            report_checks -through $pin -path_delay $property -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 1 > $::out_dir/worst_$check.rpt
        }
    }

    # Whole engine, for reference
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay min_max -group_path_count 1 -format end -digits 1 > $::out_dir/engine_worst.rpt

    if {$timed == 0} {
        puts "FAIL flat timing: no timed path crosses between tiles"
        return 0
    }
    if {$failures} {
        puts "FAIL flat timing: paths fail at $::corner on $failures chain bits (see $::out_dir/crossings.txt)"
    }
    if {$mismatches} {
        puts "FAIL flat timing: budgets disagree at $::corner on $mismatches chain bits (see $::out_dir/crossings.txt)"
    }
    if {$failures || $mismatches} { return 0 }
    puts "PASS flat timing: $::corner, every tile-to-tile path meets setup and hold and agrees with the tile's budgets"
    return 1
}

# One session reads the engine once for every check it is given.
set checks [setting FLAT_CHECKS crossings]
set ports [read_tile_ports]
read_engine
set failed {}
foreach check $checks {
    if {$check ni {crossings skew}} { error "FLAT_CHECKS takes crossings and skew, not $check" }
    if {![check_$check $ports]} { lappend failed $check }
}
if {[llength $checks] > 1} {
    if {[llength $failed]} {
        puts "FAIL flat checks: [join $failed { and }] at $corner"
    } else {
        puts "PASS flat checks: [join $checks { and }] at $corner"
    }
}
exit [expr {[llength $failed] > 0}]
