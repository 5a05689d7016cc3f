# The engine's side of the chain head, timed against the tile's budgets

source scripts/flat_session.tcl

set ports [read_tile_ports]
read_engine box

# Budgets at tile 0's pins
# The engine sends into tile 0 within the output budget of the partner port
# of a tile, and receives from it with the partner's input budget. They
# count from the mean clock arrival at the engine's own registers, as its
# port budgets do.
set reference [at_mean_arrival clk]
set head {}
foreach {chain sending receiving step} $chains {
    set groups {}
    foreach {name partner} [head_bits $ports $chain $sending $receiving $step] {
        set budget [dict get $ports $partner]
        foreach side {max min} {
            set value [dict get $budget delay_$side]
            if {$value eq "none"} {
                puts "FAIL flat timing: tile port $partner has no -$side delay for the chain head"
                exit 1
            }
            dict lappend groups [list $side $value] [tile_pin 0 $name]
        }
        lappend head $name [expr {$step > 0 ? "sends" : "receives"}]
    }
    dict for {group pins} $groups {
        lassign $group side value
        if {$step > 0} {
            set_output_delay {*}$reference -$side $value $pins
        } else {
            set_input_delay {*}$reference -$side $value $pins
        }
    }
}
if {![llength $head]} {
    puts "FAIL flat timing: the tile has no chain port for the chain head"
    exit 1
}

# Slack of every head bit on the engine's side
set head_file [open $out_dir/head_ports.txt w]
set least [dict create setup {inf ""} hold {inf ""}]
foreach {name role} $head {
    set pin [tile_pin 0 $name]
    set slacks {}
    foreach check {setup hold} property {slack_max slack_min} {
        set slack [slack_value $pin $property]
        lappend slacks $slack
        if {[slack_less $slack [lindex [dict get $least $check] 0]]} { dict set least $check [list $slack $pin] }
    }
    puts $head_file [list $name $role {*}$slacks]
}
close $head_file

puts "chain head: [expr {[llength $head] / 2}] bits written to $out_dir/head_ports.txt"
if {[llength $reference] > 2} {
    set reference_pin [lindex $reference end]
    puts "budgets count from [get_full_name $reference_pin], clock arrival [get_property $reference_pin arrival_max_rise] ps late and [get_property $reference_pin arrival_min_rise] ps early"
}
foreach check {setup hold} delay {max min} {
    lassign [dict get $least $check] slack pin
    if {$pin eq ""} {
        puts "engine's worst $check at the chain head: no timed path"
    } else {
        puts "engine's worst $check at the chain head: $slack ps at [get_full_name $pin]"
        report_checks -through $pin -path_delay $delay -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $out_dir/head_worst_$check.rpt
    }
}
