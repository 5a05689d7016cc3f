# Tile-to-tile paths of the flat engine against the tile's port budgets

source scripts/flat_session.tcl
source scripts/clock_skew.tcl

# Verdict of one chain bit: its budget slacks on either side of the
# crossing against its worst flat slack at the given leaf pins. A side with
# no budget (inf) leaves the bit without one.
proc bit_verdict {label chain name sides loads} {
    set result [dict create failing 0 disagreeing 0 flat {} worst_pins {}]
    set verdicts {}
    set line [list $label $chain $name]
    foreach check {setup hold} property {slack_max slack_min} {
        set own [lmap side $sides { dict get $side $check }]
        set budget [slack_min $own]
        if {"inf" in $own} { set budget inf }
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
        dict lappend result flat $flat
        dict lappend result worst_pins $worst_pin

        if {$budget eq "inf" && $flat eq "inf"} continue
        if {$budget eq "inf"} {
            lappend verdicts "$check timed flat but not by the budgets"
            dict set result disagreeing 1
            continue
        }
        if {$flat eq "inf"} {
            lappend verdicts "$check timed by the budgets but not flat"
            dict set result disagreeing 1
            continue
        }
        set budget_met [expr {$budget >= 0}]
        set flat_met [expr {$flat >= 0}]
        if {!$flat_met} { dict set result failing 1 }
        if {$budget_met && !$flat_met} { lappend verdicts "$check meets the budgets yet fails flat" }
        if {!$budget_met && !$flat_met} { lappend verdicts "$check fails the budgets and flat" }
        if {!$budget_met && $flat_met} { lappend verdicts "$check fails the budgets yet meets flat" }
        if {$budget_met != $flat_met} { dict set result disagreeing 1 }
    }
    if {[llength $verdicts]} {
        lappend line [join $verdicts ", "]
    } else {
        lappend line ok
    }
    dict set result line $line
    return $result
}

# Adds one bit's result to a group's tallies
proc tally {totals_name result where} {
    upvar $totals_name totals
    dict incr totals failing [dict get $result failing]
    dict incr totals disagreeing [dict get $result disagreeing]
    foreach check {setup hold} flat [dict get $result flat] pin [dict get $result worst_pins] {
        if {$flat eq "inf"} continue
        dict incr totals timed
        if {[slack_less $flat [dict get $totals least_$check]]} { dict set totals least_$check $flat }
        if {[slack_less $flat [lindex [dict get $totals worst_$check] 0]]} {
            dict set totals worst_$check [list $flat $pin $where]
        }
    }
}

proc new_totals {} {
    dict create failing 0 disagreeing 0 timed 0 least_setup inf least_hold inf \
        worst_setup {inf "" ""} worst_hold {inf "" ""}
}

proc summary_line {tiles chain totals} {
    format "%-6s %-6s %12s %12s %8d %10d" $tiles $chain [dict get $totals least_setup] [dict get $totals least_hold] \
        [dict get $totals failing] [dict get $totals disagreeing]
}

proc report_worst {totals where file_prefix} {
    foreach check {setup hold} property {max min} {
        lassign [dict get $totals worst_$check] slack pin place
        puts "worst $check $where: $slack ps at $place"
        if {$pin ne ""} {
            report_checks -through $pin -path_delay $property -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 1 > $::out_dir/${file_prefix}_$check.rpt
        }
    }
}

proc check_crossings {ports} {
    # Flat slack of every chain bit at every crossing
    # Each crossing net joins one tile's port buffer to its neighbor's, so the
    # slack at the receiving tile's leaf pins is the worst path across that bit.
    set details [open $::out_dir/crossings.txt w]
    puts $details [join [describe_inputs] \n]
    puts $details "crossing chain port budget_setup flat_setup budget_hold flat_hold verdict"
    set all [new_totals]
    set summary {}

    foreach {chain sending receiving step} $::chains {
        for {set crossing 0} {$crossing < 15} {incr crossing} {
            lassign [crossing_tiles $crossing $step] from to
            set totals [new_totals]
            dict for {name port} $ports {
                if {![string match $sending* $name]} continue
                set partner $receiving[string range $name [string length $sending] end]
                if {![dict exists $ports $partner]} { error "tile port $name has no partner $partner" }
                set receiver [dict get $ports $partner]
                set loads [lmap leaf [dict get $receiver leaves] { tile_pin $to $leaf }]
                set result [bit_verdict "$from-$to" $chain $name [list $port $receiver] $loads]
                puts $details [dict get $result line]
                tally totals $result "$from-$to $chain $name"
                tally all $result "$from-$to $chain $name"
            }
            lappend summary [list $crossing [summary_line "$from-$to" $chain $totals]]
        }
    }

    # Chain head
    # The engine's side of a head bit comes from the chain head's budget
    # session and tile 0's side from the tile's. The flat slack is taken at
    # tile 0's leaf pins of the bit, which every path across it passes.
    set head_mode [setting FLAT_CHAIN_HEAD report]
    if {$head_mode ni {judge flat report}} { error "FLAT_CHAIN_HEAD takes judge, flat or report, not $head_mode" }
    set head_ports [read_head_ports]
    set head [new_totals]
    set head_summary {}
    foreach {chain sending receiving step} $::chains {
        set label [expr {$step > 0 ? "top-0" : "0-top"}]
        set totals [new_totals]
        foreach {name partner} [head_bits $ports $chain $sending $receiving $step] {
            if {![dict exists $head_ports $name]} {
                puts "FAIL flat timing: the chain head's budget session has no slack for tile 0's $name"
                return 0
            }
            set port [dict get $ports $name]
            set loads [lmap leaf [dict get $port leaves] { tile_pin 0 $leaf }]
            set result [bit_verdict $label $chain $name [list [dict get $head_ports $name] $port] $loads]
            puts $details [dict get $result line]
            tally totals $result "$label $chain $name"
            tally head $result "$label $chain $name"
        }
        lappend head_summary [summary_line $label $chain $totals]
    }
    close $details

    # Summary table
    puts ""
    puts "Flat timing of the chain crossings ([join [describe_inputs] {, }])"
    puts [format "%-6s %-6s %12s %12s %8s %10s" tiles chain setup_ps hold_ps failing mismatches]
    foreach row [lsort -integer -index 0 $summary] {
        puts [lindex $row 1]
    }
    puts ""
    report_worst $all "across tiles" worst

    puts ""
    puts "Flat timing of the chain head, the engine against tile 0"
    puts [format "%-6s %-6s %12s %12s %8s %10s" tiles chain setup_ps hold_ps failing mismatches]
    foreach row $head_summary {
        puts $row
    }
    puts ""
    report_worst $head "at the chain head" worst_head

    # Whole engine, for reference
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay min_max -group_path_count 1 -format end -digits 1 > $::out_dir/engine_worst.rpt

    set failures [dict get $all failing]
    set mismatches [dict get $all disagreeing]
    if {[dict get $all timed] == 0} {
        puts "FAIL flat timing: no timed path crosses between tiles"
        return 0
    }
    if {$failures} {
        puts "FAIL flat timing: paths fail at $::corner on $failures chain bits (see $::out_dir/crossings.txt)"
    }
    if {$mismatches} {
        puts "FAIL flat timing: budgets disagree at $::corner on $mismatches chain bits (see $::out_dir/crossings.txt)"
    }

    # The chain head is judged where the layout was built to its rule.
    set head_failures [dict get $head failing]
    set head_mismatches [dict get $head disagreeing]
    set head_failed 0
    if {$head_mode eq "report"} {
        puts "chain head not judged (FLAT_CHAIN_HEAD=report): at $::corner $head_failures bits fail flat\
            and $head_mismatches disagree with the budgets (see $::out_dir/crossings.txt)"
    } else {
        if {[dict get $head timed] == 0} {
            puts "FAIL flat timing: no timed path crosses the chain head"
            set head_failed 1
        }
        if {$head_failures} {
            puts "FAIL flat timing: chain head paths fail at $::corner on $head_failures bits (see $::out_dir/crossings.txt)"
            set head_failed 1
        }
        if {$head_mismatches && $head_mode eq "judge"} {
            puts "FAIL flat timing: chain head budgets disagree at $::corner on $head_mismatches bits\
                (see $::out_dir/crossings.txt)"
            set head_failed 1
        }
        if {$head_mode eq "flat"} {
            puts "chain head budgets not judged (FLAT_CHAIN_HEAD=flat): at $::corner $head_mismatches bits\
                disagree with the tile's budgets (see $::out_dir/crossings.txt)"
        }
    }

    if {$failures || $mismatches || $head_failed} { return 0 }
    if {$head_mode eq "judge"} {
        puts "PASS flat timing: $::corner, every tile-to-tile and chain head path meets setup and hold and agrees with the tile's budgets"
    } elseif {$head_mode eq "flat"} {
        puts "PASS flat timing: $::corner, every tile-to-tile and chain head path meets setup and hold, and every tile-to-tile path agrees with the tile's budgets"
    } else {
        puts "PASS flat timing: $::corner, every tile-to-tile path meets setup and hold and agrees with the tile's budgets"
    }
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
