# Functional ECO of the engine: the derived patch on the routed base
# The base is the routed engine of release 1.0 and stays as it is: every base
# cell keeps its place and size, and the new cells go into free rows near the
# registers that they read. Repairs touch only the new cells and nets.

source flow/common.tcl
source flow/engine/settings.tcl

set base_dir $::phys_dir/engine
set out_dir $::phys_dir/engine_eco
set patch_file build/eco/patch/patch.tcl
file mkdir $out_dir
foreach suffix {odb def v spef} {
    file delete $out_dir/final.$suffix
}

read_engine_corners
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints $::engine_func_sdc $out_dir/apply.sdc.log
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $base_dir/final.spef
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DFF* DLL*}
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
repair_limits_only

source $patch_file
set block [ord::get_db_block]
set fillers [concat {*}[lmap threshold {R L SL} { list FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold }]]

# Base register by its source name, with the bit brackets escaped as the
# database holds them
proc base_register {name} {
    set inst [[ord::get_db_block] findInst "[string map {[ \\[ ] \\]} $name]_reg"]
    if {$inst eq "NULL"} { error "base register $name is not in the layout" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin has no net" }
    return $net
}

# Clock port at the root of a clock net, through the tree's buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Unchanged base
# Fill goes first, so that its rows are free for the new cells.
global_route -start_incremental
remove_fillers
set snapshot [layout_snapshot]
set base_cells [$block getInsts]

# New cells and nets
set created {}
set net_of {}
proc patch_net {name} {
    upvar 1 block block net_of net_of
    if {![dict exists $net_of $name]} {
        if {[$block findNet $name] ne "NULL"} { error "net $name exists in the base" }
        dict set net_of $name [odb::dbNet_create $block $name]
    }
    return [dict get $net_of $name]
}

set flops {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size threshold]} {
        set master SDFHx${size}_ASAP7_75t_$threshold
    }
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} { error "no master $master for $name" }
    set db_name [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $db_name] ne "NULL"} { error "cell $name exists in the base" }
    set inst [odb::dbInst_create $block $library_master $db_name]
    lappend created $inst
    if {[string match SDFH* $master]} { lappend flops $inst }
    foreach {pin source} $pins {
        set kind [lindex $source 0]
        switch $kind {
            net { set net [patch_net [lindex $source 1]] }
            register { set net [pin_net [base_register [lindex $source 1]] [lindex $source 2]] }
            port {
                set bterm [$block findBTerm [lindex $source 1]]
                if {$bterm eq "NULL"} { error "no port [lindex $source 1]" }
                set net [$bterm getNet]
            }
            clock { continue }
            default { error "source $source of $name/$pin is not handled" }
        }
        [$inst findITerm $pin] connect $net
    }
}

# Joins
# Each joined register takes the term through an AND with its load enable and
# an OR with its existing data net, both new gates. The enable register's
# output is its complement (QN), so one inverter serves every join.
set enables {}
set index 0
foreach join $eco_joins {
    lassign $join joined source enable
    if {[lindex $source 0] ne "net"} { error "join term $source of $joined is not a patch net" }
    if {![dict exists $enables $enable]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco_join_enable_$index]
        [$inverter findITerm A] connect [pin_net [base_register $enable] QN]
        set enable_net [odb::dbNet_create $block eco_join_enable_net_$index]
        [$inverter findITerm Y] connect $enable_net
        dict set enables $enable $enable_net
        lappend created $inverter
    }
    set register [base_register $joined]
    set data_pin [$register findITerm D]
    set old_net [$data_pin getNet]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AO21x1_ASAP7_75t_R] eco_join_$index]
    [$gate findITerm A1] connect [patch_net [lindex $source 1]]
    [$gate findITerm A2] connect [dict get $enables $enable]
    [$gate findITerm B] connect $old_net
    set joined_net [odb::dbNet_create $block eco_join_net_$index]
    [$gate findITerm Y] connect $joined_net
    $data_pin disconnect
    $data_pin connect $joined_net
    lappend created $gate
    incr index
}
puts "eco patch: [llength $created] cells, [llength $flops] flops, [dict size $net_of] nets, $index joins"

# Places
# Each new cell starts at the centre of the base pins that its nets reach,
# and a cell that reaches only new cells at the centre of those, over a few
# rounds. Legalization then moves only the new cells.
set new_names [dict create]
foreach inst $created { dict set new_names [$inst getName] 1 }
set where {}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $created {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $new_names $name]} {
                    if {[dict exists $where $name]} {
                        lassign [dict get $where $name] x y
                        lappend xs $x
                        lappend ys $y
                    }
                } elseif {[llength [$net getITerms]] < 40} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set where [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $created {
    if {![dict exists $where [$inst getName]]} { error "no place found for [$inst getName]" }
    $inst setLocation {*}[dict get $where [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Scan and clock of the new flops
# Each new flop goes into the chain at the nearest clk flop of the engine
# whose output feeds the next flop's scan input straight, and takes that
# flop's clock leaf and scan enable net. Shift within one leaf needs no hold
# repair.
set taken {}
foreach flop $flops {
    lassign [dict get $where [$flop getName]] x y
    set best ""
    set best_distance {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]] || [dict exists $taken [$inst getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} continue
        set next ""
        foreach load [[$qn getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} { set next $load }
        }
        if {$next eq ""} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance ne {} && $distance >= $best_distance} continue
        if {[clock_root [pin_net $inst CLK]] ne "clk"} continue
        set best $inst
        set best_distance $distance
        set best_next $next
    }
    if {$best eq ""} { error "no chain flop of clk found for [$flop getName]" }
    dict set taken [$best getName] 1
    [$flop findITerm CLK] connect [pin_net $best CLK]
    [$flop findITerm SE] connect [pin_net $best SE]
    [$flop findITerm SI] connect [pin_net $best QN]
    $best_next disconnect
    $best_next connect [pin_net $flop QN]
    puts "eco scan: [$flop getName] after [$best getName], before [[$best_next getInst] getName],\
        [microns $best_distance] um away, leaf [[pin_net $best CLK] getName]"
}

# Base cells held
# The patch's own edits of base pins are done, so every base cell is now
# closed to the repairs.
foreach inst $base_cells {
    $inst setDoNotTouch 1
}
puts "eco base: [llength $base_cells] cells held"

# Legal places for the new cells only
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved 0
foreach inst $created {
    lassign [dict get $where [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts "eco places: new cells legalized within [microns $moved] um of their targets"

# Repairs on the new paths
# The base nets keep their extracted parasitics and only the changed nets are
# estimated, so the repairs see the base as sign-off did. Estimates of the
# whole layout from global routes read some base paths worse than extraction
# does, and repair then padded them. The base cells are held, so repair can
# size and buffer only new cells and put buffers on the changed nets. The
# margins are those of the base's own ECO stage.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
repair_missed_hold 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Incremental route
# The wires of every changed net are removed, so the router lays them afresh
# from the new guides rather than keep ends at old pins.
set nets [changed_nets $snapshot]
puts "eco route: [llength $nets] nets to route"
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/apply.drc.rpt -verbose 1
set markers [router_markers $out_dir/apply.check.rpt]
if {$markers} { error "$markers router markers after the ECO ($out_dir/apply.check.rpt)" }

# Fill and files
filler_placement $fillers
global_connect
check_placement -verbose
set unplaced [unplaced_cells]
if {[llength $unplaced]} { error "[llength $unplaced] cells without a place, such as [lrange $unplaced 0 9]" }
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out_dir/eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/eco.spef
}

# Timing on extracted wires, at the margins of the base's own ECO stage
set violations [timing_violations scan_en 0 10]
puts "eco after the patch: $violations"
report_violations scan_en 0 10 $out_dir/eco.violations.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/eco.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/eco.hold.rpt
report_corners
check_supplies engine_eco eco
if {[tcl::mathop::+ {*}[dict values $violations]] != 0} {
    error "violations remain after the ECO: $violations ($out_dir/eco.violations.rpt)"
}

# Final files, once every check above has passed
foreach suffix {odb def v spef} {
    file rename -force $out_dir/eco.$suffix $out_dir/final.$suffix
}
