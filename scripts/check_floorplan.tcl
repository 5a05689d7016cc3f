# Floorplan and scan targets of the placed tile or engine, one line per check

foreach message {127 128 130 131 132 133 134 227 394} {
    suppress_message ODB $message
}

proc from_environment {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set level [from_environment FLOORPLAN_LEVEL tile]
set phys_dir [from_environment PHYS_DIR build/phys]
set def [from_environment FLOORPLAN_DEF $phys_dir/$level/[from_environment FLOORPLAN_STAGE place].def]
set settings [from_environment FLOORPLAN_SETTINGS flow/$level/settings.tcl]
set tile_netlist [from_environment TILE_NETLIST build/synth/abe_tile/abe_tile.v]
set tile_lef $phys_dir/tile/abe_tile.lef
set pin_order_file flow/tile/pin_order.txt
if {[info exists ::env(FLOW_HOME)]} {
    set ::env(PLATFORM_DIR) [from_environment PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
}

set failures 0

# Runs a check body that returns its figure or raises an error with it
proc check {name body} {
    if {[catch {uplevel 1 $body} figure]} {
        puts "FAIL $name $figure"
        incr ::failures
    } else {
        puts "PASS $name $figure"
    }
}

proc verdict {figure wrong} {
    if {[llength $wrong]} { error "$figure, [llength $wrong] wrong: [lrange $wrong 0 4]" }
    return $figure
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc port_layer {bterm} {
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

proc pin_layer {iterm} {
    [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName
}

proc signal_ports {} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# Whether the boxes together cover the area, tested on the grid of their edges
proc covered {area boxes} {
    lassign $area x1 y1 x2 y2
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        foreach x [list $bx1 $bx2] { if {$x > $x1 && $x < $x2} { lappend xs $x } }
        foreach y [list $by1 $by2] { if {$y > $y1 && $y < $y2} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            set x [expr {($left + $right) / 2.0}]
            set y [expr {($bottom + $top) / 2.0}]
            set inside 0
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} { set inside 1; break }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}

# Top layers of every routing layer setting in the level's flow stages
proc routing_setting {level} {
    set tops {}
    foreach file [lsort [glob flow/$level/*.tcl]] {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {![regexp {^\s*set_routing_layers\s} $line]} continue
            foreach {- top} [regexp -all -inline -- {-(?:signal|clock)\s+\S+-(\S+)} $line] {
                lappend tops $top
            }
        }
        close $channel
    }
    if {![llength $tops]} { error "flow/$level sets no routing layers" }
    return $tops
}

# Layers of the supply nets' shapes, vias counted at their upper layer
proc supply_layers {} {
    set layers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                dict set layers [$layer getName] 1
            }
        }
    }
    lsort -command {apply {{a b} { expr {[layer_level $a] - [layer_level $b]} }}} [dict keys $layers]
}

# Inputs

set used_list [from_environment SPARES_USED ""]
set inputs [list $def $settings flow/common.tcl]
if {$level eq "tile"} { lappend inputs $tile_netlist $pin_order_file }
if {$level eq "engine"} { lappend inputs $tile_lef }
if {$used_list ne ""} { lappend inputs $used_list }
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
if {$level ni {tile engine}} { set missing "level $level" }
if {[llength $missing]} {
    puts "FAIL ${level}_inputs missing [join $missing {, }]"
    exit 1
}

# Used spare cells
# A metal-only change lists each spare cell that it uses, one a line, with
# every pin of it that joins a functional net. The list applies to the level
# checked. Listed flops count as functional flops.
set used_spares {}
if {$used_list ne ""} {
    set channel [open $used_list]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string match #* [lindex $fields 0]]} continue
        set pins [lassign $fields name]
        if {[dict exists $used_spares $name]} {
            puts "FAIL ${level}_inputs $used_list line $number lists $name a second time"
            exit 1
        }
        if {![llength $pins]} {
            puts "FAIL ${level}_inputs $used_list line $number names no pin of $name"
            exit 1
        }
        dict set used_spares $name $pins
    }
    close $channel
}

proc in_use {inst} {
    dict exists $::used_spares [$inst getName]
}

if {[catch {
    source flow/common.tcl
    source $settings
    read_technology
    if {$level eq "engine"} {
        foreach sram $srams {
            read_lef $platform_dir/lef/$sram.lef
        }
        read_lef $tile_lef
    }
    read_def $def
} message]} {
    puts "FAIL ${level}_inputs [lindex [split $message \n] 0]"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "checking $def"

if {$level eq "tile"} {

    # Utilization
    # The target counts the synthesized cells only, before the scan swap,
    # port buffers, repair and taps, so it is taken from the netlist that
    # was placed. Its flop count must match the placed tile's.
    # Outline frozen at RTL freeze (81.0 x 103.68 um)
    check tile_outline {
        if {[$die xMin] != 0 || [$die yMin] != 0
                || [$die xMax] != round(81.0 * $dbu) || [$die yMax] != round(103.68 * $dbu)} {
            error "[um [$die dx]] x [um [$die dy]] um, not the frozen 81.0 x 103.68 um"
        }
        format "%s x %s um" [um [$die dx]] [um [$die dy]]
    }

    check tile_utilization_setting {
        if {$utilization != 0.54} { error "$utilization, not 0.54" }
        format %.2f $utilization
    }

    check tile_utilization {
        set counts {}
        set channel [open $tile_netlist]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(} $line -> cell]} { dict incr counts $cell }
        }
        close $channel
        set cell_area 0.0
        set synthesized_flops 0
        dict for {cell count} $counts {
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} continue
            set cell_area [expr {$cell_area + $count * double([$master getWidth]) * [$master getHeight]}]
            if {[regexp {^S?DFF|^SDFH} $cell]} { incr synthesized_flops $count }
        }
        set cell_area [expr {$cell_area / $dbu / $dbu}]

        set placed_area 0.0
        set placed_flops 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            # Spare flops have no register in synthesis, so their prefix
            # keeps them out of the count unless a change uses them.
            if {[regexp {^S?DFF|^SDFH} [$master getName]] && (![is_spare $inst] || [in_use $inst])} { incr placed_flops }
            set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
        }
        if {$synthesized_flops != $placed_flops} {
            error "$tile_netlist has $synthesized_flops flops and the placed tile $placed_flops, so it is not the placed netlist"
        }

        set core [$block getCoreArea]
        set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        set percent [expr {100.0 * $cell_area / $core_area}]
        set figure [format "%.1f%% (%.1f um2 of synthesized cells in a core of %.1f um2, placed cells %.1f%%)" \
            $percent $cell_area $core_area [expr {100.0 * $placed_area / $dbu / $dbu / $core_area}]]

        # The floorplan rounds the outline up to whole sites and to its
        # 8.64 um height steps, which costs at most half a point.
        if {abs($percent - 54.0) > 1.0} { error "$figure, more than one point from 54%" }
        set figure
    }

    # Pin sides
    set west_ports {^(dn_in_|up_out_|scan_in\[|scan_ret_out\[|scan_en_in$)}
    set east_ports {^(dn_out_|up_in_|scan_out\[|scan_ret_in\[|scan_en_out$)}
    check tile_pin_sides {
        set wrong {}
        set sides {west 0 east 0}
        foreach bterm [signal_ports] {
            set name [$bterm getName]
            set box [$bterm getBBox]
            if {[regexp $west_ports $name]} {
                set side west
                set ok [expr {[$box xMin] == [$die xMin]}]
            } elseif {[regexp $east_ports $name]} {
                set side east
                set ok [expr {[$box xMax] == [$die xMax]}]
            } elseif {$name eq "clk"} {
                continue
            } else {
                lappend wrong "$name (no side)"
                continue
            }
            if {$ok} { dict incr sides $side } else { lappend wrong "$name (off the $side edge)" }
        }
        verdict "[dict get $sides west] west, [dict get $sides east] east" $wrong
    }

    check tile_clock_pin {
        set bterm [$block findBTerm clk]
        if {$bterm eq "NULL"} { error "no clk port" }
        set box [$bterm getBBox]
        set offset [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]
        set figure "[port_layer $bterm], [um $offset] um from the middle of the south edge"
        if {[$box yMin] != [$die yMin] || abs($offset) > $dbu || [port_layer $bterm] ne "M5"} {
            error "$figure, not within 1 um of the middle on M5"
        }
        set figure
    }

    # East and west pins
    # Each west port faces its east partner at the same height on the same
    # layer, in the committed pin order.
    set partners {dn_in_ dn_out_ up_out_ up_in_ scan_ret_out scan_ret_in scan_in scan_out scan_en_in scan_en_out}
    check tile_pin_pairs {
        set wrong {}
        set west {}
        foreach bterm [signal_ports] {
            set name [$bterm getName]
            if {![regexp $west_ports $name]} continue
            set layer [port_layer $bterm]
            set box [$bterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend west [list $name $layer $y]
            if {$layer ni {M4 M6}} { lappend wrong "$name on $layer" }
            set partner [$block findBTerm [string map $partners $name]]
            if {$partner eq "NULL"} {
                lappend wrong "$name has no partner"
                continue
            }
            set partner_box [$partner getBBox]
            if {[port_layer $partner] ne $layer || ([$partner_box yMin] + [$partner_box yMax]) / 2 != $y} {
                lappend wrong "[$partner getName] is not level with $name"
            }
        }
        # A pin can be pushed past a strap, so slots are in order only
        # within each layer.
        set west [lsort -integer -index 2 $west]
        set committed {M4 {} M6 {}}
        set channel [open $pin_order_file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\d+\s+(\S+)\s+(\S+)\s+\S+$} $line -> layer name]} { dict lappend committed $layer $name }
        }
        close $channel
        foreach layer {M4 M6} {
            set placed [lmap pin $west { if {[lindex $pin 1] ne $layer} continue; lindex $pin 0 }]
            if {$placed ne [dict get $committed $layer]} {
                lappend wrong "$layer pins differ from the order in $pin_order_file"
            }
        }
        verdict "[llength $west] pairs on M4 and M6" $wrong
    }

    # Routing layers
    check tile_routing_layers {
        set wrong {}
        set tops [routing_setting tile]
        foreach top $tops {
            if {[layer_level $top] > 6} { lappend wrong "setting up to $top" }
        }
        foreach bterm [signal_ports] {
            if {[layer_level [port_layer $bterm]] > 6} { lappend wrong "[$bterm getName] on [port_layer $bterm]" }
        }
        set supplies [supply_layers]
        if {[layer_level [lindex $supplies end]] > 6} { lappend wrong "supplies on [lindex $supplies end]" }
        verdict "signals up to [lindex [lsort -unique $tops] end], supplies on [join $supplies {, }]" $wrong
    }

    # Scan chains
    # Each chain runs from its scan_in port through scan flops, SI from the
    # QN before, to a lockup latch that drives its scan_out port. Buffers and
    # inverters that the placement added are followed through.
    proc is_latch {master} { regexp {^(DLL|DHL)} $master }
    proc is_buffer {master} { regexp {^(BUF|INV|HB)} $master }

    proc reached {net} {
        set ends {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend ends $bterm }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_buffer [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                    }
                } else {
                    lappend ends $iterm
                }
            }
        }
        return $ends
    }

    proc scan_loads {net} {
        lmap end [reached $net] {
            if {[string match *dbBTerm* $end]} continue
            set pin [[$end getMTerm] getName]
            set master [[[$end getInst] getMaster] getName]
            if {!($pin eq "SI" || ($pin eq "D" && [is_latch $master]))} continue
            set end
        }
    }

    set clock_sources {}
    proc clock_source {net} {
        set name [$net getName]
        if {[dict exists $::clock_sources $name]} { return [dict get $::clock_sources $name] }
        set source ""
        foreach bterm [$net getBTerms] { set source [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            } elseif {[is_buffer $master]} {
                set source [clock_source [[$inst findITerm A] getNet]]
            } else {
                error "clock net $name is driven by a $master"
            }
        }
        if {$source eq ""} { error "clock net $name has no driver" }
        dict set ::clock_sources $name $source
        return $source
    }

    check tile_scan_chains {
        set ports [llength [lsearch -all -regexp [lmap bterm [signal_ports] { $bterm getName }] {^scan_in\[}]]
        if {$ports != $scan_chains || $scan_chains != 32} {
            error "$ports scan_in ports and $scan_chains chains set, not 32"
        }
        set wrong {}
        set lengths {}
        set all_clocks {}
        set visited {}
        for {set chain 0} {$chain < $scan_chains} {incr chain} {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set flops 0
            set clocks {}
            set latch ""
            while 1 {
                set loads [scan_loads $net]
                if {[llength $loads] != 1} {
                    lappend wrong "chain $chain has [llength $loads] scan loads after $flops flops"
                    break
                }
                set inst [[lindex $loads 0] getInst]
                if {[dict exists $visited [$inst getName]]} {
                    lappend wrong "chain $chain meets [$inst getName] a second time"
                    break
                }
                dict set visited [$inst getName] 1
                dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
                if {[is_latch [[$inst getMaster] getName]]} {
                    set latch $inst
                    break
                }
                incr flops
                set net [[$inst findITerm QN] getNet]
            }
            if {$latch eq ""} continue
            set outputs [lmap end [reached [[$latch findITerm Q] getNet]] {
                if {![string match *dbBTerm* $end]} continue
                $end getName
            }]
            if {$outputs ne [list "scan_out\[$chain\]"]} {
                lappend wrong "chain $chain latch drives {$outputs}"
            }
            if {[dict size $clocks] != 1} { lappend wrong "chain $chain has clocks [dict keys $clocks]" }
            if {$flops < 190 || $flops > 240} { lappend wrong "chain $chain has $flops flops" }
            lappend lengths $flops
            set all_clocks [lsort -unique [concat $all_clocks [dict keys $clocks]]]
        }

        # Spare flops stay off the chains until a change uses them, so they
        # are left out by their prefix unless listed as used.
        set scan_flops 0
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]] && (![is_spare $inst] || [in_use $inst])} { incr scan_flops }
        }
        set chained [tcl::mathop::+ 0 {*}$lengths]
        if {$chained != $scan_flops} { lappend wrong "$chained of $scan_flops scan flops on chains" }

        set figure "$scan_chains chains"
        if {[llength $lengths]} {
            append figure ", [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, clock [join $all_clocks {, }]"
        }
        verdict $figure $wrong
    }
}

if {$level eq "engine"} {

    # Outline
    # The database keeps only the bounding box, so the polygon is read from
    # the DEF.
    set outline {}
    set channel [open $def]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
            set outline [regexp -all -inline {\-?\d+} $points]
            break
        }
    }
    close $channel
    set notch_x ""
    set notch_y ""
    check engine_outline {
        set width [$die xMax]
        set height [$die yMax]
        foreach {x y} $outline {
            if {$x > 0 && $x < $width} { set notch_x $x }
            if {$y > 0 && $y < $height} { set notch_y $y }
        }
        set corners {}
        foreach {x y} $outline { lappend corners "$x $y" }
        set notched [list "0 0" "$width 0" "$width $notch_y" "$notch_x $notch_y" "$notch_x $height" "0 $height"]
        if {[$die xMin] != 0 || [$die yMin] != 0 || $notch_x eq "" || $notch_y eq ""
                || [lsort $corners] ne [lsort $notched]} {
            set notch_x ""
            error "outline {$outline} is not a rectangle notched at its northeast corner"
        }
        # Frozen at RTL freeze: 700.704 x 348.84 um less a 196.128 x 115.56 um notch
        set frozen [lmap value {700.704 348.84 504.576 233.28} { expr {round($value * $dbu)} }]
        if {[list $width $height $notch_x $notch_y] ne $frozen} {
            error "[um $width] x [um $height] um less a [um [expr {$width - $notch_x}]] x\
                [um [expr {$height - $notch_y}]] um notch, not the frozen outline"
        }
        format "%s x %s um less a %s x %s um notch" [um $width] [um $height] \
            [um [expr {$width - $notch_x}]] [um [expr {$height - $notch_y}]]
    }

    # Tiles
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "abe_tile"} { lappend tiles $inst }
    }
    set rows {}
    foreach inst $tiles {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set rows [lmap y [lsort -integer [dict keys $rows]] {
        lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [dict get $rows $y]
    }]

    # Rows 0 and 2 run west to east, row 1 east to west mirrored, and row 2
    # stands beside the notch.
    check engine_tile_rows {
        set expected {
            {R0 {0 1 2 3 4 5}}
            {MY {11 10 9 8 7 6}}
            {R0 {12 13 14 15}}
        }
        set wrong {}
        if {[llength $tiles] != 16 || [llength $rows] != 3} {
            error "[llength $tiles] tiles in [llength $rows] rows, not 16 in 3"
        }
        foreach row $rows plan $expected {
            lassign $plan orientation order
            set names [lmap inst $row { $inst getName }]
            if {$names ne [lmap index $order { string cat u_tile_ $index }]} {
                lappend wrong "row {$names} west to east"
            }
            foreach inst $row {
                if {[$inst getOrient] ne $orientation} { lappend wrong "[$inst getName] is [$inst getOrient]" }
            }
        }
        set short_row_east [[[lindex $rows 2 end] getBBox] xMax]
        if {$notch_x eq "" || $short_row_east > $notch_x || [[[lindex $rows 2 0] getBBox] yMax] <= $notch_y} {
            lappend wrong "row 2 is not beside the notch"
        }
        verdict [join [lmap row $rows { format "%d %s" [llength $row] [[lindex $row 0] getOrient] }] {, }] $wrong
    }

    # Channels
    # Between the tiles of a row, and between rows over the span that both
    # rows share.
    set channels {}
    foreach row $rows {
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            set a [$west getBBox]
            set b [$east getBBox]
            lappend channels [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
        }
    }
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        set x1 [expr {max([[[lindex $lower 0] getBBox] xMin], [[[lindex $upper 0] getBBox] xMin])}]
        set x2 [expr {min([[[lindex $lower end] getBBox] xMax], [[[lindex $upper end] getBBox] xMax])}]
        lappend channels [list $x1 [[[lindex $lower 0] getBBox] yMax] $x2 [[[lindex $upper 0] getBBox] yMin]]
    }

    check engine_channels {
        set wrong {}
        if {$channel_most > 10} { lappend wrong "setting of $channel_most um" }
        set widths {}
        set blockages {}
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
            set box [$blockage getBBox]
            lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach area $channels {
            lassign $area x1 y1 x2 y2
            set width [expr {min($x2 - $x1, $y2 - $y1)}]
            dict set widths [um $width] 1
            if {$width <= 0 || $width > 10 * $dbu} { lappend wrong "channel at ([um $x1], [um $y1]) is [um $width] um" }
            if {![covered $area $blockages]} { lappend wrong "channel at ([um $x1], [um $y1]) has no hard blockage" }
        }
        set intruders 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            foreach area $channels {
                if {[overlaps $box $area]} {
                    if {[incr intruders] <= 3} { lappend wrong "[$inst getName] in a channel" }
                    break
                }
            }
        }
        if {$intruders > 3} { lappend wrong "[expr {$intruders - 3}] more cells in channels" }
        set figure [verdict "[llength $channels] channels of [join [lsort -real [dict keys $widths]] { and }] um" $wrong]
        append figure ", blocked and free of cells"
    }

    # SRAMs in the column, pin edge to the east
    check engine_srams {
        set wrong {}
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] || [$master getName] eq "abe_tile"} continue
            incr count
            set box [$inst getBBox]
            if {[$box xMax] > $column_width * $dbu} { lappend wrong "[$inst getName] reaches x = [um [$box xMax]]" }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[[$iterm getBBox] xMax] != [$box xMax]} {
                    lappend wrong "[$inst getName] has [[$iterm getMTerm] getName] off its east edge"
                    break
                }
            }
        }
        if {$count != 8} { lappend wrong "$count SRAMs, not 8" }
        verdict "$count SRAMs west of x = $column_width um, pins east" $wrong
    }

    check engine_port_sides {
        set wrong {}
        set ports [signal_ports]
        foreach bterm $ports {
            if {![llength [$bterm getBPins]] || [[$bterm getBBox] xMin] != [$die xMin]} {
                lappend wrong [$bterm getName]
            }
        }
        set figure "[expr {[llength $ports] - [llength $wrong]}] of [llength $ports] ports on the west edge"
        if {[llength $wrong]} { error "$figure, off it: [lrange $wrong 0 4]" }
        set figure
    }

    check engine_routing_layers {
        set wrong {}
        set tops [routing_setting engine]
        foreach top $tops {
            if {[layer_level $top] > 7} { lappend wrong "setting up to $top" }
        }
        foreach bterm [signal_ports] {
            if {[layer_level [port_layer $bterm]] > 7} { lappend wrong "[$bterm getName] on [port_layer $bterm]" }
        }
        set supplies [supply_layers]
        foreach layer {M8 M9} {
            if {$layer ni $supplies} { lappend wrong "no supply mesh on $layer" }
        }
        foreach net {VDD VSS} {
            set bterm [$block findBTerm $net]
            if {$bterm eq "NULL" || [port_layer $bterm] ne "M9"} { lappend wrong "$net has no pins on M9" }
        }
        verdict "signals up to [lindex [lsort -unique $tops] end], supplies on [join $supplies {, }]" $wrong
    }

    # Chain pins of neighbors
    # Each downstream pin of a tile faces its partner on the next tile in the
    # row, on the same layer and the same track of the engine.
    check engine_chain_tracks {
        set wrong {}
        set partners {dn_out_ dn_in_ up_in_ up_out_ scan_ret_in scan_ret_out scan_out scan_in scan_en_out scan_en_in}
        foreach layer {M4 M6} {
            set tracks($layer) [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]]
        }
        set pairs 0
        set pins 0
        for {set index 0} {$index < 15} {incr index} {
            if {$index == 5 || $index == 11} continue
            set upstream [$block findInst u_tile_$index]
            set downstream [$block findInst u_tile_[expr {$index + 1}]]
            if {$upstream eq "NULL" || $downstream eq "NULL"} {
                lappend wrong "u_tile_$index or its next is missing"
                continue
            }
            incr pairs
            set up_box [$upstream getBBox]
            set down_box [$downstream getBBox]
            set eastward [expr {[$down_box xMin] >= [$up_box xMax]}]
            foreach iterm [$upstream getITerms] {
                set name [[$iterm getMTerm] getName]
                if {![regexp {^(dn_out_|up_in_|scan_out\[|scan_ret_in\[|scan_en_out$)} $name]} continue
                incr pins
                set partner [$downstream findITerm [string map $partners $name]]
                if {$partner eq "NULL"} {
                    lappend wrong "u_tile_$index/$name has no partner"
                    continue
                }
                set layer [pin_layer $iterm]
                set box [$iterm getBBox]
                set partner_box [$partner getBBox]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$eastward} {
                    set facing [expr {[$box xMax] == [$up_box xMax] && [$partner_box xMin] == [$down_box xMin]}]
                } else {
                    set facing [expr {[$box xMin] == [$up_box xMin] && [$partner_box xMax] == [$down_box xMax]}]
                }
                if {!$facing || [pin_layer $partner] ne $layer || ([$partner_box yMin] + [$partner_box yMax]) / 2 != $y} {
                    lappend wrong "u_tile_$index/$name does not face its partner"
                } elseif {$layer ni {M4 M6} || [lsearch -sorted -integer -exact $tracks($layer) $y] < 0} {
                    lappend wrong "u_tile_$index/$name is off the engine's $layer tracks"
                }
            }
        }
        verdict "$pairs neighbor pairs, $pins pins" $wrong
    }
}

# Spare cells
# A release whose steps add spares sets their contents and reach, and the
# flow lists the groups that it placed in spares.txt beside the layout. The
# check finds the groups by their prefix, and each must be whole, fixed and
# in its listed place, its inputs on its own tie cell but for the flops'
# clocks, which come from a clock port, and its outputs open. No logic cell
# may stand further from the middle of a group than the reach. A pin in the
# list of used spares must instead be driven, or drive a functional pin,
# and every other pin of a used cell keeps the rules of an unused one.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Clock buffers and clock gates drive clock nets, and are no logic that a
# spare group serves.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Inputs of other cells, listed inputs of spares and output ports on a net
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_spare $inst] && !([in_use $inst] && $pin in [dict get $::used_spares [$inst getName]])} continue
        lappend loads [$inst getName]/$pin
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [$bterm getName] }
    }
    return $loads
}

proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

if {![info exists spare_reach]} {
    if {$used_list ne ""} {
        puts "FAIL ${level}_spares: $used_list lists used spares, but no release steps name spare cells"
        incr failures
    } else {
        puts "SKIP ${level}_spares: no release steps name spare cells, so none are looked for"
    }
} else {
    check ${level}_spares {
        set wrong {}
        set reach [dict get $spare_reach [$block getName]]

        # Groups that the flow placed: name, lower left corner, flops
        set list_file $phys_dir/$level/spares.txt
        if {![file readable $list_file]} { error "no list of groups $list_file" }
        set listed {}
        set channel [open $list_file]
        foreach line [split [read $channel] \n] {
            if {[string match #* $line] || [string trim $line] eq ""} continue
            set flop_names [lassign $line name x y]
            dict set listed $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [lsort $flop_names]]
        }
        close $channel

        # The reach counts gates and flops. Buffers and inverters, which the
        # repairs and the engine's clock trunk string along long wires into
        # its strips, far from any logic, carry no function that a
        # metal-only ECO would change.
        proc is_repeater {inst master} {
            regexp {^(BUF|INV|CKINV|HB\d)} $master
        }

        # Groups by their number, and the logic cells
        set groups {}
        set logic {}
        set cells 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
            incr cells
            if {[regexp "^$spare_prefix\(\\d+\)_" [$inst getName] -> number]} {
                dict lappend groups $number $inst
            } elseif {![is_spare $inst] && ![string match TIE* $master] && ![drives_clock $inst]
                    && ![is_repeater $inst $master]} {
                set box [$inst getBBox]
                lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {![dict size $groups]} { error "no spare cell with the prefix $spare_prefix" }

        # Clock ports, as the scan flops of synthesis have them
        set clock_ports {}
        set seen_nets {}
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} continue
            dict set seen_nets [$net getName] 1
            dict set clock_ports [clock_port $net] 1
        }

        # Listed cells
        dict for {name pins} $::used_spares {
            if {[$block findInst $name] eq "NULL" || ![regexp "^$spare_prefix\\d+_" $name]} {
                lappend wrong "$name is listed as used but is no spare cell"
            }
        }

        set expected [lsort [concat $spare_gates TIELOx1 TIEHIx1]]
        set centres {}
        set flops {}
        set spare_cells 0
        dict for {name place} $listed {
            if {![dict exists $groups [string range $name [string length $spare_prefix] end]]} {
                lappend wrong "$name is missing"
            }
        }
        dict for {number members} $groups {
            set name $spare_prefix$number
            set kinds {}
            set flop_names {}
            set xs {}
            set ys {}
            set tie_net ""
            foreach inst $members {
                incr spare_cells
                regsub "$spare_suffix\$" [[$inst getMaster] getName] {} kind
                if {[string match SDFH* $kind]} {
                    lappend flop_names [$inst getName]
                    if {$kind ne "SDFHx1"} { lappend wrong "[$inst getName] is a $kind" }
                } else {
                    lappend kinds $kind
                }
                set box [$inst getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
                if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend wrong "[$inst getName] is not fixed" }
                if {$kind eq "TIELOx1"} { set tie_net [[$inst findITerm L] getNet] }
            }
            if {[lsort $kinds] ne $expected} { lappend wrong "$name holds {[lsort $kinds]}" }
            if {![dict exists $listed $name]} {
                lappend wrong "$name is not in $list_file"
            } elseif {[list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [lsort $flop_names]] ne [dict get $listed $name]} {
                lappend wrong "$name is not as listed"
            }
            # Pins of each cell, by the list
            # Inputs of a used cell may share the tie net only if the list
            # takes its tie cell into use as well.
            set tie_used 0
            foreach inst $members {
                if {[string match TIELO* [[$inst getMaster] getName]] && [in_use $inst]
                        && "L" in [dict get $::used_spares [$inst getName]]} {
                    set tie_used 1
                }
            }
            foreach inst $members {
                set kind [[$inst getMaster] getName]
                set used_pins {}
                if {[in_use $inst]} { set used_pins [dict get $::used_spares [$inst getName]] }
                set signal_pins {}
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    set label [$inst getName]/$pin
                    if {[$iterm isOutputSignal]} {
                        lappend signal_pins $pin
                        if {$pin in $used_pins} {
                            if {$net eq "NULL" || ![llength [functional_loads $net]]} {
                                lappend wrong "$label is listed but drives no functional pin"
                            }
                        } elseif {![string match TIELO* $kind]} {
                            if {$net ne "NULL"} { lappend wrong "$label is not open" }
                        } elseif {$net ne "NULL"} {
                            foreach load [functional_loads $net] {
                                if {![string match ${name}_* $load]} {
                                    lappend wrong "$label ties $load but is not listed"
                                    break
                                }
                            }
                        }
                        continue
                    }
                    if {![$iterm isInputSignal]} continue
                    lappend signal_pins $pin
                    if {$net eq "NULL"} {
                        lappend wrong "$label is open"
                    } elseif {[string match SDFH* $kind] && $pin eq "CLK"} {
                        set port [clock_port $net]
                        if {$port eq "" || ![dict exists $clock_ports $port]} {
                            lappend wrong "[$inst getName] is not clocked from a clock port"
                        } else {
                            dict incr flops $port
                        }
                    } elseif {$pin in $used_pins} {
                        if {$net eq $tie_net && !$tie_used} {
                            lappend wrong "$label is listed but tied low"
                        } elseif {![has_driver $net]} {
                            lappend wrong "$label is listed but has no driver"
                        }
                    } elseif {$net ne $tie_net} {
                        lappend wrong "$label is not on the tie cell of $name"
                    }
                }
                foreach pin $used_pins {
                    if {$pin ni $signal_pins} { lappend wrong "[$inst getName]/$pin is listed but is no signal pin of $kind" }
                }
            }
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            lappend centres [list $x $y]
        }

        # Share of the cells
        set share [expr {100.0 * $spare_cells / $cells}]
        if {$share < 1.0 || $share > 2.0} { lappend wrong [format "spares are %.2f%% of the cells" $share] }

        # Reach
        set furthest 0.0
        foreach point $logic {
            lassign $point x y
            set nearest {}
            foreach centre $centres {
                set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
            }
            set furthest [expr {max($furthest, $nearest)}]
        }
        if {$furthest > $reach * $dbu} { lappend wrong "a logic cell stands [um $furthest] um from the nearest group" }

        set flop_text [join [lmap clock [lsort [dict keys $flops]] { format "%d flops on %s" [dict get $flops $clock] $clock }] {, }]
        set figure [format "%d groups, %d cells (%.2f%% of %d)" [dict size $groups] $spare_cells $share $cells]
        if {$used_list ne ""} { append figure ", [dict size $::used_spares] in use" }
        verdict [format "%s, %s, logic within %s um of a group (reach %s)" $figure $flop_text [um $furthest] $reach] $wrong
    }
}

exit [expr {$failures ? 1 : 0}]
