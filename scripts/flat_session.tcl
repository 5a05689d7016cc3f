# One corner of the whole engine or of the tile alone, read for the flat checks

source flow/common.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

# Every input must exist. A parasitics file of "none" runs without wire
# delays, and the reports name it.
proc input_file {name} {
    set path [setting $name]
    if {$path ne "none" && ![file readable $path]} {
        puts "FAIL flat timing: $name $path is missing"
        exit 1
    }
    return $path
}

set corner [setting FLAT_CORNER]
if {$corner ni {SS FF}} { error "FLAT_CORNER must be SS or FF" }
set clocks [setting FLAT_CLOCKS propagated]
set out_dir [setting FLAT_OUT]
file mkdir $out_dir
sta::set_thread_count [setting FLAT_THREADS 2]

set tile_netlist [input_file FLAT_TILE_NETLIST]
set tile_parasitics [input_file FLAT_TILE_SPEF]

# Libraries of one corner
# The kit's libraries put timing groups on some cells' output pins. OpenSTA
# warns of each one (1212), and the warnings say nothing of the design.
suppress_msg 1212

# The SRAMs have only a typical view, which stands for both corners with the
# 10% derate that the engine's constraints put on them.
read_corner $corner
foreach sram {fakeram7_256x256 fakeram7_128x64 fakeram_256x64} {
    read_liberty $library_dir/$sram.lib
}

proc read_tile_parasitics {path} {
    if {$::tile_parasitics eq "none"} return
    if {$path eq ""} {
        read_spef $::tile_parasitics
    } else {
        read_spef -path $path $::tile_parasitics
    }
}

# The port budgets count from the mean arrival of a built tree, and the
# constraints then set every clock propagated. An ideal run drops that.
proc read_constraints_for_run {sdc} {
    set ::clock_tree_built [expr {$::clocks eq "propagated"}]
    read_sdc $sdc
    if {$::clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    } else {
        unset_propagated_clock [all_clocks]
    }
}

# Run description for every report
proc describe_inputs {} {
    set lines [list "corner $::corner, clocks $::clocks"]
    foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF} {
        if {[info exists ::env($name)]} { lappend lines "[string tolower [string range $name 5 end]] $::env($name)" }
    }
    return $lines
}

# Infinite slack stands for a pin that no constrained path crosses.
proc slack_value {object property} {
    set value [get_property $object $property]
    if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} { return inf }
    return [format %.1f $value]
}

proc slack_less {a b} {
    if {$a eq "inf"} { return 0 }
    if {$b eq "inf"} { return 1 }
    expr {$a < $b}
}

proc slack_min {values} {
    set least inf
    foreach value $values {
        if {[slack_less $value $least]} { set least $value }
    }
    return $least
}

# The engine with every tile linked in, each tile's parasitics under its own
# instance path. With tiles as boxes, each tile is the model that the tile's
# budget session wrote, with every arc cut, so that only the engine's own
# paths are timed, and the tiles' pins keep their loads.
proc read_engine {{tiles netlist}} {
    set engine_netlist [input_file FLAT_ENGINE_NETLIST]
    set engine_parasitics [input_file FLAT_ENGINE_SPEF]
    if {$tiles eq "box"} {
        set model $::out_dir/abe_tile_box.lib
        if {![file readable $model]} {
            puts "FAIL flat timing: $model is missing, run the tile's budget session first"
            exit 1
        }
        read_liberty $model
    } else {
        read_verilog $::tile_netlist
    }
    read_verilog $engine_netlist
    link_design abe_engine

    set tiles_found [get_cells -filter "ref_name == abe_tile" *]
    if {[llength $tiles_found] != 16} {
        puts "FAIL flat timing: the engine holds [llength $tiles_found] tiles, not 16"
        exit 1
    }
    if {$tiles eq "box"} {
        set_disable_timing $tiles_found
    } else {
        for {set tile 0} {$tile < 16} {incr tile} {
            read_tile_parasitics u_tile_$tile
        }
    }
    if {$engine_parasitics ne "none"} { read_spef $engine_parasitics }

    # The constraints set port loads, which the timer takes only from a
    # parasitics read after them, so the engine's file is read again.
    read_constraints_for_run [setting FLAT_ENGINE_SDC constraints/abe_engine.func.sdc]
    if {$engine_parasitics ne "none"} { read_spef $engine_parasitics }
    report_parasitic_annotation
}

# Chain port bits of the tile alone, as the budget session wrote them, with
# the port's own delay budget (the largest -max and smallest -min delay)
proc read_tile_ports {} {
    set path $::out_dir/tile_ports.txt
    if {![file readable $path]} {
        puts "FAIL flat timing: $path is missing, run the tile's budget session first"
        exit 1
    }
    set ports {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        lassign $line name direction setup hold leaves registers delay_max delay_min
        dict set ports $name [dict create direction $direction setup $setup hold $hold leaves $leaves \
            registers $registers delay_max $delay_max delay_min $delay_min]
    }
    close $file
    return $ports
}

# Slacks of the engine's side of each chain head bit, as the chain head's
# budget session wrote them, by tile 0's port
proc read_head_ports {} {
    set path $::out_dir/head_ports.txt
    if {![file readable $path]} {
        puts "FAIL flat timing: $path is missing, run the chain head's budget session first"
        exit 1
    }
    set ports {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        lassign $line name role setup hold
        dict set ports $name [dict create role $role setup $setup hold $hold]
    }
    close $file
    return $ports
}

# Crossings between neighbors: the sending port's prefix, the receiving
# port's prefix and the direction of the chain
set chains {
    down dn_out_ dn_in_ 1
    up up_out_ up_in_ -1
    scan scan_out scan_in 1
}

# Sending and receiving tile of crossing t, between tiles t and t + 1
proc crossing_tiles {crossing step} {
    if {$step > 0} { return [list $crossing [expr {$crossing + 1}]] }
    return [list [expr {$crossing + 1}] $crossing]
}

# Chain head
# The engine stands where tile -1 would be: it sends the down and scan
# chains into tile 0 and receives tile 0's up chain. Each head bit is named
# by tile 0's port, and the engine's side of it takes the budget of that
# port's partner, as a neighboring tile would.
proc head_bits {ports chain sending receiving step} {
    if {$step > 0} {
        set own $receiving
        set other $sending
    } else {
        set own $sending
        set other $receiving
    }
    set bits {}
    dict for {name port} $ports {
        if {![string match $own* $name]} continue
        set partner $other[string range $name [string length $own] end]
        if {![dict exists $ports $partner]} { error "tile port $name has no partner $partner" }
        lappend bits $name $partner
    }
    return $bits
}

proc tile_pin {tile name} {
    set pin [get_pins -quiet u_tile_$tile/$name]
    if {[llength $pin] != 1} { error "no single pin u_tile_$tile/$name in the engine" }
    return $pin
}
