# Procedures shared by the hand-off sessions

set handoff_source $::env(HANDOFF_SOURCE)
set handoff_mode func
if {[info exists ::env(HANDOFF_MODE)]} { set handoff_mode $::env(HANDOFF_MODE) }
if {$handoff_mode ni {func shift}} { error "no constraints of the mode $handoff_mode" }
set handoff_srams {fakeram7_256x256 fakeram7_128x64 fakeram_256x64}

proc level_file {level name} {
    return $::handoff_source/$level/$name
}

proc design_name {level} {
    return abe_$level
}

proc clock_ports {level} {
    if {$level eq "engine"} { return {clk axi_clk} }
    return clk
}

# One corner of the cells, and at the engine its SRAMs and the tile's model
# at that corner, as the layout run timed it
proc read_level_libraries {level corner} {
    read_corner $corner
    if {$level eq "engine"} {
        read_sram_libraries
        read_liberty [level_file tile abe_tile_[string tolower $corner].lib]
    }
}

# The SRAMs have only a typical view, which stands for every corner.
proc read_sram_libraries {} {
    foreach sram $::handoff_srams {
        read_liberty $::library_dir/$sram.lib
    }
}

# Constraints of the session's mode without a driver on the clock ports
# A level's clocks come from the tree of the level above, so its model must
# not count the SDC's port driver into every arc. The SDC is read with
# set_driving_cell kept off the clock ports. Around a model alone, the
# constraints that name the level's inner pins match nothing, and only those
# warnings are let pass.
proc read_mode_constraints {level log {inner_pins_missing 0}} {
    rename ::set_driving_cell ::set_driving_cell_on_ports
    proc ::set_driving_cell {args} [string map [list CLOCKS [clock_ports $level]] {
        set ports [delete_from_list [lindex $args end] [get_ports {CLOCKS}]]
        set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
    }]
    # The level's file of this mode, which a later release names in the
    # environment (flow/common.tcl)
    set sdc [set ::${level}_${::handoff_mode}_sdc]
    if {!$inner_pins_missing} {
        set status [catch { read_constraints $sdc $log } message]
    } else {
        log_begin $log
        set status [catch { read_sdc $sdc } message]
        log_end
    }
    rename ::set_driving_cell {}
    rename ::set_driving_cell_on_ports ::set_driving_cell
    if {$status} { error $message }
    if {!$inner_pins_missing} return

    set file [open $log]
    set warnings [lsearch -all -inline [split [read $file] \n] {*WARNING STA-*}]
    close $file
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-0363\] pin 'u_[^']*' not found|STA-0472\]}]
    if {[llength $warnings]} {
        error "constraints $sdc around the model:\n[join $warnings \n]"
    }
}

# The routed level at one corner, on its extracted wires
# The wires are read first, so that the register that the port budgets
# count from is chosen on the extracted tree.
proc load_level {level corner log} {
    read_level_libraries $level $corner
    read_db [level_file $level final.odb]
    read_spef [level_file $level final.spef]
    set ::clock_tree_built 1
    read_mode_constraints $level $log
    set_propagated_clock [all_clocks]
}

# Arrival of each clock at the register that the port budgets count from,
# early and late: clock early late register
proc write_reference_arrivals {clocks out} {
    set file [open $out w]
    foreach clock $clocks {
        set options [at_mean_arrival $clock]
        set at [lsearch -exact $options -reference_pin]
        if {$at < 0} { error "the budgets of $clock count from no register" }
        set pin [lindex $options $at+1]
        puts $file [format "%s %.3f %.3f %s" $clock [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    close $file
}

# Port delays of a model, moved by the level's reference arrivals
# The level's SDC counts each port delay from the clock's arrival at one
# register near the middle of its tree, late for arriving data and output
# hold, early for input hold and output setup. A model holds no registers,
# so its delays take those arrivals, measured on the routed level at the
# same corner, as plain numbers.
proc shifted_port_delay {command arguments} {
    set value_at -1
    set clock ""
    for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-clock -reference_pin}} {
            if {$word eq "-clock"} { set clock [lindex $arguments $index+1] }
            incr index
        } elseif {$value_at < 0 && [string is double -strict $word]} {
            set value_at $index
        }
    }
    if {$value_at < 0 || ![info exists ::reference_arrival($clock)]} {
        error "$command $arguments: no delay or no reference arrival of its clock"
    }
    lassign $::reference_arrival($clock) early late
    set sides [lmap side {max min} { expr {"-$side" in $arguments ? $side : [continue]} }]
    if {![llength $sides]} { set sides {max min} }
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set shift [expr {$side eq "max" ? $late : $early}]
        } else {
            set shift [expr {$side eq "max" ? -$early : -$late}]
        }
        set options [lreplace $arguments $value_at $value_at [expr {[lindex $arguments $value_at] + $shift}]]
        if {"-$side" ni $options} { set options [linsert $options 0 -$side] }
        ${command}_unshifted {*}$options
    }
}

proc read_shifted_constraints {level arrivals log} {
    set file [open $arrivals]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 4} { set ::reference_arrival([lindex $line 0]) [lrange $line 1 2] }
    }
    close $file
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::${command}_unshifted
        proc ::$command {args} "shifted_port_delay $command \$args"
    }
    set status [catch { read_mode_constraints $level $log 1 } message]
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        rename ::${command}_unshifted ::$command
    }
    if {$status} { error $message }
}

# Port groups of the engine's interfaces: name, direction, ports
set budget_groups {
    load_inputs input {ld_valid ld_data*}
    load_outputs output ld_ready
    store_inputs input st_ready
    store_outputs output {st_valid st_data* st_last}
    control_inputs input s_axi_*
    control_outputs output {s_axi_* irq}
}

# In the shift mode every port but the clocks and resets has a budget, the
# scan ports included.
if {$handoff_mode eq "shift"} {
    lappend budget_groups scan_inputs input scan_in* scan_outputs output scan_out*
}

# Worst slack of each group under the SDC's budgets: group, check, slack in
# ps, start and end of the path
proc report_budget_groups {out} {
    set file [open $out w]
    foreach {group direction patterns} $::budget_groups {
        set ports [get_ports -filter "direction == $direction" $patterns]
        if {$direction eq "input"} {
            set checks [list setup [list -from $ports -path_delay max] hold [list -from $ports -path_delay min]]
        } else {
            set checks [list late [list -to $ports -path_delay max] early [list -to $ports -path_delay min]]
        }
        foreach {check options} $checks {
            set paths [find_timing_paths {*}$options -sort_by_slack]
            if {![llength $paths]} {
                puts $file "$group $check none"
                continue
            }
            set path [lindex $paths 0]
            puts $file [format "%s %s %.3f %s %s" $group $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $file
}

# Ports listed for the model comparison in the session's mode: {port clock}
# of one level
proc listed_ports {level} {
    set ports {}
    set list flow/handoff/liberty_ports.txt
    if {$::handoff_mode eq "shift"} { set list flow/handoff/liberty_ports.shift.txt }
    set file [open $list]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line name port clock
        if {$name eq [design_name $level]} { lappend ports $port $clock }
    }
    close $file
    if {![llength $ports]} { error "$list lists no port of [design_name $level]" }
    return $ports
}

# Arc of the worst path in ps, as a model holds it: setup or hold at an
# input against the clock pin, or the time from the launching clock edge to
# an output
# The path objects give no launching edge, so it is read from the report.
proc path_arc {path check options} {
    set points [get_property $path points]
    set data [expr {[$path data_arrival_time] * 1e12 - [get_property [lindex $points 0] arrival]}]
    set clock [expr {[$path target_clk_delay] * 1e12}]
    set margin [expr {[$path margin] * 1e12}]
    switch $check {
        setup { return [expr {$data - $clock + $margin}] }
        hold { return [expr {$clock + $margin - $data}] }
    }
    with_output_to_variable report [concat report_checks $options -format json]
    if {![regexp {"source_clock_edge": "(rise|fall)"} $report -> edge]} {
        error "no launching edge in the report of $options"
    }
    set offset [lindex [[$path source_clk] waveform] [expr {$edge eq "fall"}]]
    return [expr {([$path data_arrival_time] - $offset) * 1e12}]
}

# One line per check: port or group, check, value in ps, start and end of the
# worst path
proc report_arc {channel name check options} {
    set paths [find_timing_paths {*}$options -sort_by_slack]
    if {![llength $paths]} {
        puts $channel "$name $check none"
        return
    }
    set path [lindex $paths 0]
    puts $channel [format "%s %s %.3f %s %s" $name $check [path_arc $path $check $options] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Setup and hold at each listed input and late and early clock to output at
# each listed output, with their delays at 0 from the clock's edge and no
# uncertainty, so that the checks read the arcs alone
proc report_listed_ports {level out} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set channel [open $out w]
    foreach {name clock} [listed_ports $level] {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            unset_input_delay -clock $clock $port
            set_input_delay 0 -clock $clock $port
            report_arc $channel $name setup [list -from $port -path_delay max]
            report_arc $channel $name hold [list -from $port -path_delay min]
        } else {
            unset_output_delay -clock $clock $port
            set_output_delay 0 -clock $clock $port
            report_arc $channel $name late [list -to $port -path_delay max]
            report_arc $channel $name early [list -to $port -path_delay min]
        }
    }
    close $channel
}
