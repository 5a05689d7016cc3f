# Cells of a level's layout database by the stage and cause that added them

proc from_environment {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set level [from_environment AREA_LEVEL tile]
set stage [from_environment AREA_STAGE final]
set database [from_environment AREA_DB build/phys/$level/$stage.odb]
set netlist [from_environment AREA_NETLIST build/phys/$level/synth.v]
set earlier [from_environment AREA_EARLIER ""]
set out [from_environment AREA_OUT build/area]
set name "$level $stage"

proc fail {message} {
    puts "FAIL area account: $::name: $message"
    exit 1
}

# Inputs
foreach file [list $database $netlist] {
    if {![file readable $file]} { fail "$file can not be read" }
}
if {[catch { read_db $database } message]} { fail "$database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
set dbu [$block getDbUnitsPerMicron]
file mkdir $out

# Cells of synthesis
# Instance names are kept as the database writes them, with the brackets of
# a bit index escaped. The scan swap renames each flop, putting _reg in
# place of the suffix that synthesis gave it ($_DFF_P_ and the like).
proc database_name {name} {
    set name [string trimleft $name \\]
    regsub {\$_[A-Za-z0-9_]+$} $name {_reg} name
    string map {[ \\[ ] \\]} $name
}
set synthesized {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\\?\S+)\s*\(} $line -> master instance]} {
        if {$master in {module input output inout wire assign}} continue
        dict set synthesized [database_name $instance] $master
    }
}
close $file
if {![dict size $synthesized]} { fail "$netlist has no cell" }

proc area_of {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Earlier stages
# Each earlier run of this script leaves a list of its instances with the
# stage that added each. A name found there keeps that stage.
set first_stage {}
foreach list_file $earlier {
    if {![file readable $list_file]} { fail "earlier instance list $list_file can not be read" }
    set file [open $list_file]
    while {[gets $file line] >= 0} {
        if {[string match #* $line]} continue
        lassign [split $line \t] instance master added
        if {$added eq ""} { fail "line of $list_file has no stage: $line" }
        if {![dict exists $first_stage $instance]} { dict set first_stage $instance $added }
    }
    close $file
}

# Kinds of cells
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        if {[string match fakeram* $name]} { return memory }
        return block
    }
    if {[string match DECAP* $name]} { return decap }
    if {[string match FILLER* $name]} { return fill }
    if {[string match TAPCELL* $name]} { return tap }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} { return register }
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    if {[string match INV* $name]} { return inverter }
    if {[string match TIE* $name]} { return tie }
    return logic
}

# Kind of a port of the level, or of a pin of a tile below it, with its bus
proc port_end {name {tile 0}} {
    regsub {\[\d+\]$} $name {} bus
    if {$tile} { set bus "tile $bus" }
    list [expr {[regexp {^scan_} $name] ? "scan_port" : "port"}] $bus
}

# Path ends behind a net
# Ends are collected through buffers, inverters and logic up to the next
# register, memory, tile or output port, and kept per net as pairs of kind
# and bus.
proc ends_of {net} {
    set id [$net getId]
    if {[info exists ::ends_memo($id)]} { return $::ends_memo($id) }
    set ::ends_memo($id) {}
    if {[$net getSigType] in {POWER GROUND CLOCK}} { return {} }
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set ends [port_end [$bterm getName]] 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [cell_kind [$inst getMaster]] {
            register {
                if {[string match scan_lockup_* [$inst getName]]} {
                    dict set ends {scan_port lockup} 1
                } elseif {$pin eq "SI"} {
                    dict set ends {scan_input {}} 1
                } elseif {$pin eq "SE"} {
                    dict set ends {scan_port enable} 1
                } else {
                    dict set ends {data {}} 1
                }
            }
            memory { dict set ends {memory {}} 1 }
            block { dict set ends [port_end $pin 1] 1 }
            fill - tap - decap {}
            default {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        foreach end [dict keys [ends_of [$output getNet]]] { dict set ends $end 1 }
                    }
                }
            }
        }
    }
    set ::ends_memo($id) $ends
    return $ends
}

# Path starts ahead of a net, through buffers, inverters and logic
proc starts_of {net} {
    set id [$net getId]
    if {[info exists ::starts_memo($id)]} { return $::starts_memo($id) }
    set ::starts_memo($id) {}
    if {[$net getSigType] in {POWER GROUND CLOCK}} { return {} }
    set starts {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { dict set starts [port_end [$bterm getName]] 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch [cell_kind [$inst getMaster]] {
            register - memory { dict set starts {register {}} 1 }
            block { dict set starts [port_end [[$iterm getMTerm] getName] 1] 1 }
            tie { dict set starts {constant {}} 1 }
            default {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        foreach start [dict keys [starts_of [$input getNet]]] { dict set starts $start 1 }
                    }
                }
            }
        }
    }
    set ::starts_memo($id) $starts
    return $starts
}

# Buses of the given kind among path ends or starts
proc buses {pairs kind} {
    lsort -unique [lmap pair [dict keys $pairs] { if {[lindex $pair 0] ne $kind} continue; lindex $pair 1 }]
}

# Path class of a hold buffer, with the buses it serves
# Scan ports and scan enables come first, then the shift path from one
# flop to the next, then the ports' budgets. A path that starts at a port
# counts to the port even where registers share its logic.
proc hold_class {inst} {
    set ends {}
    set starts {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} { set ends [ends_of $net] }
        if {[$iterm isInputSignal]} { set starts [starts_of $net] }
    }
    set scan [lsort -unique [concat [buses $ends scan_port] [buses $starts scan_port]]]
    set ports [lsort -unique [concat [buses $ends port] [buses $starts port]]]
    if {[llength $scan]} { return [list {scan chain ports} [join $scan {, }]] }
    if {[llength [buses $ends scan_input]]} { return {{scan connections} {}} }
    if {[llength $ports]} { return [list {port budgets} [join $ports {, }]] }
    if {[llength [buses $ends memory]]} { return {{functional, into memories} {}} }
    if {[llength [buses $ends data]]} { return {{functional inside the level} {}} }
    return {}
}

# First number that a given repair prefix takes in this database
proc first_number {prefix} {
    set numbers {}
    foreach inst [$::block getInsts] {
        if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number]} { lappend numbers $number }
    }
    if {![llength $numbers]} { return "" }
    tcl::mathfunc::min {*}$numbers
}

# Global placement's own repairs run before the port buffers, whose numbers
# come from the same counter, so a repair buffer numbered below the first
# port buffer was added during global placement.
set port_numbers [lsearch -all -inline -not [list [first_number input] [first_number output]] {}]
set first_port_buffer [expr {[llength $port_numbers] ? [tcl::mathfunc::min {*}$port_numbers] : ""}]

# Classes
# Each class has the stage that adds it, where only one stage can.
set causes {
    synthesis               synthesis
    {scan swap}             {scan swap}
    {synthesis, resized}    {placement to routing}
    taps                    floorplan
    {scan stitch}           placement
    spares                  placement
    {port buffers}          placement
    {repair in global placement}  placement
    {repair of limits}      {}
    {ties}                  placement
    {setup repair, buffers} {}
    {setup repair, logic}   {}
    {clock tree}            {clock tree}
    {clock trunk and delays} {clock tree}
    hold                    {}
    decaps                  routing
    fill                    routing
    macros                  floorplan
    unclassified            {}
}

set records {}
set unclassified {}
foreach inst [$block getInsts] {
    set instance [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set kind [cell_kind $master]
    set area [area_of $master]
    set detail ""
    set bus ""
    set delta 0.0

    if {$kind in {block memory}} {
        set class macros
    } elseif {[dict exists $synthesized $instance]} {
        set original [dict get $synthesized $instance]
        set original_master [[ord::get_db] findMaster $original]
        if {$original_master eq "NULL"} { fail "$netlist names cell $original, which the database lacks" }
        set delta [expr {$area - [area_of $original_master]}]
        if {$original eq $master_name} {
            set class synthesis
        } elseif {[regexp {^DFFHQNx(\d+)(_.*)$} $original -> size suffix] && [string match SDF* $master_name]} {
            # The swap's own share is that of the scan twin of the same size.
            set twin SDFHx$size$suffix
            set delta [expr {[area_of [[ord::get_db] findMaster $twin]] - [area_of $original_master]}]
            set class {scan swap}
            set detail [expr {$master_name eq $twin ? "" : "resized after the swap"}]
        } else {
            set class {synthesis, resized}
            regsub {_ASAP7_75t_[A-Z]+$} $original {} original_base
            regsub {_ASAP7_75t_[A-Z]+$} $master_name {} master_base
            set detail [expr {$original_base eq $master_base ? "threshold" : "size"}]
        }
    } elseif {[string match spare_* $instance]} {
        set class spares
    } elseif {$kind eq "decap"} {
        # Decaps go in before detailed routing, under names of their own.
        # One under another name came from elsewhere, such as the fill after
        # routing, where no router check sees its M1 shapes.
        if {![string match decap_* $instance]} {
            fail "decap cell $instance ($master_name) was not placed by the decap step before detailed routing"
        }
        set class decaps
    } elseif {$kind eq "fill"} {
        set class fill
    } elseif {$kind eq "tap"} {
        set class taps
    } elseif {[string match scan_lockup_* $instance]} {
        set class {scan stitch}
    } elseif {[regexp {^clk(buf|load)_} $instance]} {
        set class {clock tree}
    } elseif {[regexp {^clk_|_delay_\d+$} $instance]} {
        set class {clock trunk and delays}
    } elseif {[regexp {^(input|output)\d+$} $instance]} {
        set class {port buffers}
    } elseif {[regexp {^hold\d+$} $instance]} {
        set class hold
        lassign [hold_class $inst] detail bus
        if {$detail eq ""} { set detail "no path end found" }
    } elseif {[regexp {^rebuffer(\d+)$} $instance -> number]} {
        if {$first_port_buffer ne "" && $number < $first_port_buffer} {
            set class {repair in global placement}
        } else {
            set class {setup repair, buffers}
        }
    } elseif {[regexp {^remap\d+$} $instance]} {
        set class {setup repair, logic}
    } elseif {[regexp {^(load_slew|max_length|max_cap|fanout|split|wire)\d+$} $instance -> cause]} {
        set class {repair of limits}
        set detail $cause
    } elseif {[regexp {^tie} $instance] || $kind eq "tie"} {
        set class ties
    } else {
        set class unclassified
        lappend unclassified "$instance ($master_name)"
    }

    if {[dict get $causes $class] ne ""} {
        set added [dict get $causes $class]
    } elseif {[dict exists $first_stage $instance]} {
        set added [dict get $first_stage $instance]
    } elseif {[llength $earlier]} {
        set added $stage
    } else {
        set added "up to $stage"
    }
    lappend records [list $instance $master_name $class $detail $added $area $delta $bus]
}

# Totals
# Every instance of the database must be in exactly one class.
set total [llength [$block getInsts]]
if {[llength $records] != $total} { fail "[llength $records] instances classified of $total" }

# Synthesized cells that the layout no longer has
set removed {}
set removed_area 0.0
dict for {instance original} $synthesized {
    if {[$block findInst $instance] ne "NULL"} continue
    set original_master [[ord::get_db] findMaster $original]
    if {$original_master eq "NULL"} { fail "$netlist names cell $original, which the database lacks" }
    set kind [cell_kind $original_master]
    if {[regexp {^(DFF|SDF)} $original]} {
        fail "register $instance of $netlist is not in $database, so it is not the netlist this layout started from"
    }
    dict incr removed [expr {$kind in {buffer inverter} ? "buffers and inverters" : "logic"}]
    set removed_area [expr {$removed_area - [area_of $original_master]}]
}
set kept [expr {[dict size $synthesized] - [tcl::mathop::+ 0 {*}[dict values $removed]]}]

# Instance list for a later stage
set list_file $out/$level.$stage.instances.tsv
set file [open $list_file w]
puts $file "# instance\tmaster\tstage\tclass\tdetail\tarea_um2\tbuses"
foreach record $records {
    lassign $record instance master_name class detail added area delta bus
    puts $file [join [list $instance $master_name $added $class $detail [format %.5f $area] $bus] \t]
}
close $file

# Tables
# Class, path class or repair, and stage; then the hold buffers by the
# buses they serve
set table {}
set hold_buses {}
set counts {}
set kept_change 0.0
foreach record $records {
    lassign $record instance master_name class detail added area delta bus
    set key [list $class $detail $added]
    if {![dict exists $table $key]} { dict set table $key {0 0.0 0.0} }
    lassign [dict get $table $key] count sum change
    dict set table $key [list [incr count] [expr {$sum + $area}] [expr {$change + $delta}]]
    if {$class eq "hold"} {
        set key [list $detail $bus]
        if {![dict exists $hold_buses $key]} { dict set hold_buses $key {0 0.0} }
        lassign [dict get $hold_buses $key] count sum
        dict set hold_buses $key [list [incr count] [expr {$sum + $area}]]
    }
    set group [expr {$class in {fill decaps taps macros} ? $class : "cells"}]
    if {![dict exists $counts $group]} { dict set counts $group {0 0.0} }
    lassign [dict get $counts $group] count sum
    dict set counts $group [list [incr count] [expr {$sum + $area}]]
    if {[dict exists $synthesized $instance] && $class ne "macros"} {
        set kept_change [expr {$kept_change + $delta}]
    }
}
foreach group {cells taps decaps fill macros} {
    if {![dict exists $counts $group]} { dict set counts $group {0 0.0} }
}
lassign [dict get $counts cells] cell_count cell_area

# Cell area must add up from synthesis: the synthesized cells, their
# changes, less those removed, and every cell added since.
set synthesized_area 0.0
dict for {instance original} $synthesized {
    set original_master [[ord::get_db] findMaster $original]
    if {[cell_kind $original_master] in {block memory}} continue
    set synthesized_area [expr {$synthesized_area + [area_of $original_master]}]
}
set added_area 0.0
foreach record $records {
    lassign $record instance master_name class detail added area
    if {$class in {fill decaps taps macros} || [dict exists $synthesized $instance]} continue
    set added_area [expr {$added_area + $area}]
}
set sum [expr {$synthesized_area + $kept_change + $removed_area + $added_area}]
if {abs($sum - $cell_area) > 0.01} { fail [format "cell area %.3f um2 does not add up from synthesis (%.3f um2)" $cell_area $sum] }

# Order of the repair counter
# The repairs number their cells from one counter, which runs on from stage
# to stage, so runs of one prefix tell which call added them.
set numbered {}
foreach record $records {
    if {[regexp {^([a-z]+(?:_[a-z]+)*?)(\d+)$} [lindex $record 0] -> prefix number]} {
        lappend numbered [list $number $prefix]
    }
}
set runs {}
foreach entry [lsort -integer -index 0 $numbered] {
    lassign $entry number prefix
    if {[llength $runs] && [lindex $runs end 0] eq $prefix} {
        lset runs end 2 $number
        lset runs end 3 [expr {[lindex $runs end 3] + 1}]
    } else {
        lappend runs [list $prefix $number $number 1]
    }
}

# Shift links between scan flops, within one clock leaf or across two
# Each SI is traced back through buffers to the flop that drives it, and the
# leaves are the nets at the two flops' clock pins.
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set padded 0
    set driver ""
    while {$net ne "NULL" && $driver eq ""} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} break
        if {[cell_kind [$source getMaster]] eq "buffer"} {
            if {[string match hold* [$source getName]]} { set padded 1 }
            set net [[$source findITerm A] getNet]
        } else {
            set driver $source
        }
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
    set same [expr {[[$inst findITerm CLK] getNet] eq [[$driver findITerm CLK] getNet]}]
    set key [expr {$same ? "within one leaf" : "across two leaves"}]
    if {![dict exists $links $key]} { dict set links $key {0 0} }
    lassign [dict get $links $key] count held
    dict set links $key [list [incr count] [expr {$held + $padded}]]
}

set report $out/$level.$stage.account.txt
set file [open $report w]
proc emit {line} {
    puts $line
    puts $::file $line
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [dict get $counts macros] macro_count macro_area
lassign [dict get $counts taps] tap_count tap_area
lassign [dict get $counts fill] fill_count fill_area
lassign [dict get $counts decaps] decap_count decap_area

emit "Area account of $level at $stage ($database)"
emit [format "synthesized netlist %s: %d cells of %.2f um2 and %d macros; %d kept, %s" $netlist \
    [expr {[dict size $synthesized] - $macro_count}] $synthesized_area $macro_count $kept \
    [join [lmap {what count} $removed { format "%d %s removed" $count $what }] {, }]]
emit ""
emit [format "%-28s %-28s %-20s %8s %10s %10s" class detail stage cells area_um2 change_um2]
foreach class [dict keys $causes] {
    foreach key [lsort [dict keys $table]] {
        if {[lindex $key 0] ne $class} continue
        lassign [dict get $table $key] count sum change
        emit [format "%-28s %-28s %-20s %8d %10.2f %10.2f" {*}$key $count $sum $change]
    }
}
emit [format "%-28s %-28s %-20s %8d %10.2f" {synthesis, removed} "" "placement to routing" \
    [tcl::mathop::+ 0 {*}[dict values $removed]] $removed_area]
emit ""
emit [format "cells without taps, decaps, fill and macros: %d, %.2f um2 (%.2f from synthesis, %+.2f changed, %+.2f removed, %+.2f added)" \
    $cell_count $cell_area $synthesized_area $kept_change $removed_area $added_area]
emit [format "taps %d (%.2f um2), decaps %d (%.2f um2), fill %d (%.2f um2), macros %d (%.2f um2), all instances %d" \
    $tap_count $tap_area $decap_count $decap_area $fill_count $fill_area $macro_count $macro_area $total]
emit [format "core %.2f um2, less macros %.2f um2: synthesized cells %.1f%%, cells %.1f%%, cells and taps %.1f%%, with decaps %.1f%%" \
    $core_area [expr {$core_area - $macro_area}] \
    [expr {100 * $synthesized_area / ($core_area - $macro_area)}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}] \
    [expr {100 * ($cell_area + $tap_area + $decap_area) / ($core_area - $macro_area)}]]
emit ""
emit [format "%-28s %-44s %8s %10s" {hold path class} buses cells area_um2]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::hold_buses $b] 0] - [lindex [dict get $::hold_buses $a] 0]}
}}} [dict keys $hold_buses]] {
    lassign [dict get $hold_buses $key] count sum
    emit [format "%-28s %-44s %8d %10.2f" {*}$key $count $sum]
}
emit ""
emit [format "%-28s %8s %18s" {scan links} links {with hold buffers}]
foreach key {{within one leaf} {across two leaves}} {
    if {![dict exists $links $key]} continue
    emit [format "%-28s %8d %18d" $key {*}[dict get $links $key]]
}
emit ""
emit "repair counter, in order of creation"
foreach run $runs {
    emit [format "  %-12s %6d to %6d  %6d cells" {*}$run]
}
emit "unclassified: [llength $unclassified]"
foreach line $unclassified { emit "  $line" }
close $file

puts "PASS area account: $name: $total instances, $cell_count cells, [llength $unclassified] unclassified (report $report)"
