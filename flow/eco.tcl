# ECO stage of either level: last repairs on the routed database, routed incrementally
# The level's own script sets level, scan_enable, dont_use, top_layer and
# hold_margin, reads its corners and sources this file.

read_db [stage_file $level route]
set ::clock_tree_built 1
read_constraints [set ::${level}_func_sdc] $::phys_dir/$level/eco.sdc.log
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so both corners take the same SPEF.
foreach corner {ss ff} {
    read_spef -corner $corner [stage_file $level route spef]
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
release_step cells_for_repair
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# The final files appear only once every check below has passed.
foreach stage {eco final} {
    foreach suffix {odb def v spef} {
        file delete [stage_file $level $stage $suffix]
    }
}

# Margins
set setup_margin 0
set rounds 3

# Repair rounds
# Each round repairs what the last extraction shows, routes the changed
# nets again and extracts anew. A clean extraction ends the loop.
set round 0
while 1 {
    set violations [timing_violations $scan_enable $setup_margin $hold_margin]
    puts "eco after $round rounds: $violations"
    report_violations $scan_enable $setup_margin $hold_margin $::phys_dir/$level/eco.violations.$round.rpt
    if {[tcl::mathop::+ {*}[dict values $violations]] == 0} break
    if {$round == $rounds} {
        error "violations remain after $rounds ECO rounds: $violations"
    }
    incr round

    if {![release_step remove_spacers]} { remove_fillers }
    global_route -start_incremental
    set snapshot [layout_snapshot]

    unset_case_analysis [get_ports $scan_enable]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports $scan_enable]
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports $scan_enable]
    repair_missed_hold $hold_margin
    set_case_analysis 0 [get_ports $scan_enable]

    # Unchanged cells are locked, so that only new and resized cells move.
    set locked [unchanged_cells $snapshot]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The wires of every changed net are removed, so the router lays them
    # afresh from the new guides rather than keep ends at old pins.
    set nets [changed_nets $snapshot]
    puts "eco round $round: [llength $nets] nets to route again"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    # Detailed route
    # A pin without an access point (DRT-1231) has stopped such a route on
    # nets that were not touched. The route is then run again from the
    # guides with every signal wire removed, which costs a full route.
    if {[catch {detailed_route -output_drc $::phys_dir/$level/eco.drc.rpt -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        puts "eco round $round: $message; routing every signal net again"
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -output_drc $::phys_dir/$level/eco.drc.rpt -verbose 1
    }
    set markers [router_markers $::phys_dir/$level/eco.check.rpt]
    if {$markers} {
        error "$markers router markers after ECO round $round ($::phys_dir/$level/eco.check.rpt)"
    }

    # Fill
    set fillers [concat {*}[lmap threshold {R L SL} { list FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold }]]
    filler_placement $fillers
    global_connect
    check_placement -verbose
    set unplaced [unplaced_cells]
    if {[llength $unplaced]} {
        error "[llength $unplaced] cells without a place after ECO round $round, such as [lrange $unplaced 0 9]"
    }

    # Database, DEF and netlist of the round, written ahead of extraction
    save_stage $level eco
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers $decap_cells] [stage_file $level eco v]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef [stage_file $level eco spef]
    foreach corner {ss ff} {
        read_spef -corner $corner [stage_file $level eco spef]
    }
}

# Nothing to repair
# The routed level is passed on as it is, once it has shown no router marker
# and no cell without a place.
if {$round == 0} {
    set markers [router_markers $::phys_dir/$level/eco.check.rpt]
    set unplaced [unplaced_cells]
    if {$markers || [llength $unplaced]} {
        error "the routed $level has $markers router markers and [llength $unplaced] cells without a place"
    }
}

# Reports
set reports $::phys_dir/$level/eco
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
report_design_area
report_corners
check_supplies $level final

# Final files
foreach suffix {odb def v spef} {
    if {$round == 0} {
        file copy -force [stage_file $level route $suffix] [stage_file $level final $suffix]
    } else {
        file rename -force [stage_file $level eco $suffix] [stage_file $level final $suffix]
    }
}
if {$round == 0} {
    puts "eco: nothing to repair, final.* are copies of route.*"
} else {
    puts "eco: $round rounds of repair, final.* written"
}
