# Chain ports of the tile alone, timed against its own port budgets

source scripts/flat_session.tcl

read_verilog $tile_netlist
link_design abe_tile
read_tile_parasitics ""
read_constraints_for_run [setting FLAT_TILE_SDC constraints/abe_tile.func.sdc]

# The port loads of the constraints count only from a parasitics read after
# them.
read_tile_parasitics ""
report_parasitic_annotation

# Register of each clock pin
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}

# Delay budget of each port, as the timer holds it
# We read the constraints back from the timer, one port a line, so that the
# chain head is held to the same figures however the file derives them. A
# port takes its largest -max and its smallest -min delay. A delay from a
# falling clock edge is not expected on the tile and stops the session.
write_sdc $out_dir/tile_constraints.sdc
set delays {}
set file [open $out_dir/tile_constraints.sdc]
while {[gets $file line] >= 0} {
    if {![regexp {^set_(?:input|output)_delay } $line]} continue
    if {![regexp {^set_(?:input|output)_delay ([-0-9.eE]+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> value options port]} {
        error "unparsed port delay in $out_dir/tile_constraints.sdc: $line"
    }
    if {[string first -clock_fall $options] >= 0} { error "port $port has a delay on the falling clock edge" }
    set sides {max min}
    if {[regexp {(^| )-max( |$)} $options]} { set sides max }
    if {[regexp {(^| )-min( |$)} $options]} { set sides min }
    foreach side $sides {
        if {![dict exists $delays $port $side]} {
            dict set delays $port $side $value
        } elseif {$side eq "max"} {
            dict set delays $port $side [expr {max($value, [dict get $delays $port $side])}]
        } else {
            dict set delays $port $side [expr {min($value, [dict get $delays $port $side])}]
        }
    }
}
close $file

# One line for each chain port bit: the port, its slacks against the budget,
# the leaf pins on its net inside the tile, the clock pins of the registers
# that launch from it or capture from it, and its delay budget.
set ports_file [open $out_dir/tile_ports.txt w]
set counted 0
foreach pattern {dn_out_* up_out_* scan_out* dn_in_* up_in_* scan_in*} {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set leaves {}
        set registers {}
        if {$direction eq "output"} {
            foreach pin [get_pins -of_objects [get_nets $name]] {
                if {[get_property $pin direction] eq "output"} { lappend leaves [get_full_name $pin] }
            }
            foreach pin [get_fanin -to $port -startpoints_only -flat] {
                if {[dict exists $clock_pins [get_full_name [get_cells -quiet -of_objects $pin]]]} {
                    lappend registers [get_full_name $pin]
                }
            }
        } else {
            foreach pin [get_pins -of_objects [get_nets $name]] {
                if {[get_property $pin direction] eq "input"} { lappend leaves [get_full_name $pin] }
            }
            foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
                set cell_name [get_full_name $cell]
                if {[dict exists $clock_pins $cell_name]} { lappend registers [dict get $clock_pins $cell_name] }
            }
        }
        set delay_max none
        set delay_min none
        if {[dict exists $delays $name max]} { set delay_max [dict get $delays $name max] }
        if {[dict exists $delays $name min]} { set delay_min [dict get $delays $name min] }
        puts $ports_file [list $name $direction [slack_value $port slack_max] [slack_value $port slack_min] \
            [lsort -unique $leaves] [lsort -unique $registers] $delay_max $delay_min]
        incr counted
    }
}
close $ports_file

puts "tile ports: $counted chain port bits written to $out_dir/tile_ports.txt"
report_worst_slack -max
report_worst_slack -min

# Model of the tile for the chain head's session, which uses only its pins
write_timing_model -library_name abe_tile_box -cell_name abe_tile $out_dir/abe_tile_box.lib
