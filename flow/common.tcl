# Libraries, stage files and checks shared by the stages of both levels

set platform_dir $::env(PLATFORM_DIR)

# Steps that use the router's own commands, named by the make include
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set library_dir $platform_dir/lib/NLDM
set thresholds {LVT RVT SLVT}

# Build folder and constraints
# A later release lays both levels out again, from constraints of its own
# into a folder of its own, so make may point these elsewhere. The defaults
# are those of release 1.0.
proc from_setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set phys_dir [from_setting PHYS_DIR build/phys]
foreach sdc_level {tile engine} {
    foreach sdc_mode {func shift} {
        set ${sdc_level}_${sdc_mode}_sdc \
            [from_setting [string toupper ${sdc_level}_${sdc_mode}_SDC] constraints/abe_$sdc_level.$sdc_mode.sdc]
    }
}

# Steps of a later release
# A release that adds steps names its own file of procs in RELEASE_STEPS,
# and each stage calls them at fixed points. Without one every call does
# nothing, and stages that a release replaces run as before.
namespace eval release {}
proc release_step {name args} {
    if {[llength [info procs ::release::$name]] == 0} { return 0 }
    ::release::$name {*}$args
    return 1
}

# Cells that the netlists leave out besides taps and fillers, and the name
# prefix of spare cells, which the chains, the netlist and the checks skip
set decap_cells {}
set spare_prefix spare_
proc is_spare {inst} {
    string match $::spare_prefix* [$inst getName]
}

proc read_technology {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach suffix {R L SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    }
}

proc corner_libraries {corner} {
    set libraries {}
    foreach threshold $::thresholds {
        lappend libraries \
            $::library_dir/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz \
            $::library_dir/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz \
            $::library_dir/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz \
            $::library_dir/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz \
            $::library_dir/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
    }
    return $libraries
}

# One corner of the standard cells, SS or FF, in every threshold
proc read_corner {corner} {
    foreach library [corner_libraries $corner] {
        read_liberty $library
    }
}

# Both corners in one session, named ss and ff, for the repairs that must
# hold at each
proc read_corners {} {
    define_corners ss ff
    foreach corner {SS FF} {
        foreach library [corner_libraries $corner] {
            read_liberty -corner [string tolower $corner] $library
        }
    }
}

# Worst setup and hold endpoint at each corner of the session
proc report_corners {} {
    foreach scene [sta::scenes] {
        puts "corner [$scene name]"
        report_checks -path_delay min_max -scenes [$scene name] -group_path_count 1 -format end
    }
    report_tns -max
}

# Database units to microns, as the placement commands take them
proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc stage_file {level stage {suffix odb}} {
    return $::phys_dir/$level/$stage.$suffix
}

# Database and DEF of a finished stage
# OpenROAD reads only the DEF, so every stage leaves both for pictures and
# for the sign-off command's early run.
proc save_stage {level stage} {
    file mkdir $::phys_dir/$level
    write_db [stage_file $level $stage]
    write_def [stage_file $level $stage def]
}

# Scan flops in place of the plain ones, their enables on the given port
# Synthesis maps every register to DFFHQNx1 to x3, whose scan twins SDFHx1
# to x3 have the same pins but for SE and SI. Both drive only QN, so the
# functional polarity is kept, and each flop of a chain inverts the shifted
# bit. Each twin takes the register's name with _reg in place of the cell
# suffix that synthesis appends ($_DFF_P_ and the like), so that no cell
# shares its name with a net. The name comes from the database, where the
# brackets of a register's bit index are escaped. The timer's name has them
# bare, and a cell created under that name gets no parasitics from the
# extracted SPEF.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size threshold]} {
            error "register $name is a $master, which has no scan twin"
        }
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$threshold]

        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        regsub {\$_[A-Za-z0-9_]+$} [$inst getName] {_reg} plain_name
        odb::dbInst_destroy $inst
        if {[string first \$ $plain_name] >= 0 || [$block findInst $plain_name] ne "NULL"
                || [$block findNet $plain_name] ne "NULL"} {
            error "register $name can not be renamed to $plain_name"
        }
        set inst [odb::dbInst_create $block $twin $plain_name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        if {$status ne "NONE"} {
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan swap: $swapped flops"

    foreach cell [all_registers -level_sensitive -cells] {
        if {![string match ICG* [get_property $cell ref_name]]} {
            error "latch [get_full_name $cell] would stop a scan chain"
        }
    }
}

# Flops in the order of a snake through columns of the given width, west to
# east, up one column and down the next
proc snake_order {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain from the net of its scan input through the flops in order, each
# SI taking the QN before it; returns the net of the last QN
proc link_chain {net insts name} {
    set block [ord::get_db_block]
    set link 0
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_link_$link"]
            $output connect $net
        }
        incr link
    }
    return $net
}

# Constraints, with a stop on any name that matches nothing
# The timer only warns when a pattern matches no object, and the command
# that held it then does nothing, so we keep the messages of the read and
# turn each warning into an error.
proc read_constraints {sdc log} {
    log_begin $log
    read_sdc $sdc
    log_end
    set file [open $log]
    set warnings [lsearch -all -inline [split [read $file] \n] {*WARNING STA-*}]
    close $file

    # The timer warns once, when it first builds its graph, which can happen
    # inside the read, that the fast corner's XOR2 and XNOR2 cells lack an arc
    # group of the slow ones (STA-1122) and that the tiles' models see tied
    # pins (STA-3793). Neither is a fault of the constraints.
    set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
    set warnings [lsearch -all -inline -not $warnings {*STA-3793*}]
    if {[llength $warnings]} {
        error "constraints $sdc:\n[join $warnings \n]"
    }
}

# Timing checks of the constraints
# check_setup opens each kind of gap it finds with a line "Warning: There
# are ...", so any such line is a fault. An input port that drives nothing
# (the low AXI address bits, say) is listed as an unconstrained endpoint
# once its delay counts from a register of the tree, though no path ends
# there, so such ports are passed over.
proc check_constraints {report} {
    check_setup -verbose > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set sections {}
    set section ""
    foreach line $lines {
        if {[string match {Warning: *} $line]} {
            set section $line
            dict set sections $section {}
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend sections $section $name
        }
    }
    set gaps {}
    dict for {section names} $sections {
        if {![llength $names]} {
            lappend gaps $section
            continue
        }
        foreach name $names {
            set port [[ord::get_db_block] findBTerm $name]
            if {[string match {*unconstrained endpoints*} $section] && $port ne "NULL"
                    && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
            lappend gaps "$section $name"
        }
    }
    if {[llength $gaps]} {
        error "check_setup found gaps in the constraints (see $report):\n[join [lrange $gaps 0 19] \n]"
    }
}

# Every stretch of every row within 30 um of a tap in that row, which covers
# both wells of each cell placed there
proc check_tap_reach {} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} continue
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
    set reach [expr {30 * [$block getDbUnitsPerMicron]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set xs {}
        if {[dict exists $taps [$box yMin]]} {
            foreach x [dict get $taps [$box yMin]] {
                if {$x >= [$box xMin] && $x < [$box xMax]} { lappend xs $x }
            }
        }
        if {![llength $xs]} { error "row [$row getName] has no tap" }
        set xs [lsort -integer $xs]
        set gaps [list [expr {[lindex $xs 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $xs end]}]]
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            lappend gaps [expr {($right - $left) / 2}]
        }
        if {[tcl::mathfunc::max {*}$gaps] > $reach} { error "row [$row getName] has a stretch over 30 um from a tap" }
    }
}

# Every supply pin of every instance on a supply net, and both grids whole
# Before placement the grid is checked on its own, without the cells.
proc check_supplies {level stage {placed 1}} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 9]"
    }
    set options {}
    if {!$placed} { lappend options -floorplanning }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options -error_file $::phys_dir/$level/$stage.$net.grid.rpt
    }
}

# Net behind the buffers that a port's net feeds alone
proc after_buffers {net} {
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return $net }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm Y] getNet]
    }
}

# Scan chains relinked leaf by leaf, once the clock tree is built
# A shift from a flop on one leaf buffer of the tree to a flop on another
# crosses the skew between the two leaves, and hold repair pads most such
# links, while a link within one leaf needs none. The flops of a set of
# chains are therefore dealt out again: in the order of their leaf's
# centre from south to north, each chain taking as many flops as before,
# so that it keeps its band and its length. Each chain then visits its
# leaves from west to east, and the flops of one leaf nearest first.
# A chain is given by its name, the net that feeds its first SI pin, its
# length and the pin that takes its last QN.
proc relink_chains_by_leaf {chains flops} {
    set block [ord::get_db_block]

    # Leaf of each flop, and the centre of each leaf
    set leaf_of {}
    set sites {}
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict set leaf_of $inst $leaf
        dict lappend sites $leaf [$inst getLocation]
    }
    dict for {leaf places} $sites {
        set count [llength $places]
        set centre($leaf) [list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / $count}] \
            [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / $count}]]
    }

    # Flops dealt to the chains, south to north by leaf
    set keyed [lmap inst $flops {
        set leaf [dict get $leaf_of $inst]
        list $inst [lindex $centre($leaf) 1] $leaf [lindex [$inst getLocation] 1]
    }]
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set dealt [lmap entry $keyed { lindex $entry 0 }]

    # The buffers that now feed scan inputs, to be taken out if they are left
    # without a load
    set feeders {}
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        $iterm disconnect
        while {$net ne "NULL"} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getInst] }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
            dict set feeders $driver 1
            set net [[$driver findITerm A] getNet]
        }
    }

    set start 0
    set crossings 0
    foreach chain $chains {
        lassign $chain name entry length last_pin
        set members [lrange $dealt $start [expr {$start + $length - 1}]]
        incr start $length

        # Leaves west to east, each from the flop nearest the last one
        set groups {}
        foreach inst $members { dict lappend groups [dict get $leaf_of $inst] $inst }
        set leaves [lsort -integer -index 1 [lmap leaf [dict keys $groups] { list $leaf [lindex $centre($leaf) 0] }]]
        set ordered {}
        set here [list 0 [lindex $centre([lindex $leaves 0 0]) 1]]
        foreach leaf $leaves {
            set left [dict get $groups [lindex $leaf 0]]
            while {[llength $left]} {
                set best 0
                set best_distance {}
                set index 0
                foreach inst $left {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$best_distance eq {} || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set inst [lindex $left $best]
                set left [lreplace $left $best $best]
                lappend ordered $inst
                set here [$inst getLocation]
            }
        }

        foreach previous [lrange $ordered 0 end-1] inst [lrange $ordered 1 end] {
            if {[dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} { incr crossings }
        }
        set net [link_chain $entry $ordered $name]
        $last_pin disconnect
        $last_pin connect $net
    }

    set removed 0
    set again 1
    while {$again} {
        set again 0
        dict for {inst unused} $feeders {
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            dict unset feeders $inst
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    puts "scan chains relinked over [dict size $sites] leaves:\
        [expr {[llength $flops] - [llength $chains] - $crossings}] links within a leaf, $crossings across leaves;\
        $removed buffers taken out"
}

# Endpoints and pins past the given margins, at each corner of the session
# Setup is timed in the functional mode, with the scan enable held low as
# the constraints hold it. Hold and the electrical limits are read with the
# enable free, so that the shift paths and the enable's own tree count too.
proc timing_violations {scan_enable setup_margin hold_margin} {
    set counts {}
    foreach corner {ss ff} {
        dict set counts setup_$corner [llength [find_timing_paths -path_delay max -scenes $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max $setup_margin]]
    }
    unset_case_analysis [get_ports $scan_enable]
    foreach corner {ss ff} {
        dict set counts hold_$corner [llength [find_timing_paths -path_delay min -scenes $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin]]
    }
    dict set counts slew [sta::max_slew_violation_count]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    dict set counts fanout [sta::max_fanout_violation_count]
    set_case_analysis 0 [get_ports $scan_enable]
    return $counts
}

# Violators past the margins, in full, with the scan enable as above
proc report_violations {scan_enable setup_margin hold_margin report} {
    report_checks -path_delay max -group_path_count 1000 -slack_max $setup_margin -format end > $report
    unset_case_analysis [get_ports $scan_enable]
    report_checks -path_delay min -group_path_count 1000 -slack_max $hold_margin -format end >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set_case_analysis 0 [get_ports $scan_enable]
}

# Master, place and orientation of an instance
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Instance and port pins of a net, sorted
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $pins
}

# State of every instance and the pins of every signal net, for finding
# what a repair changed
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
    }
    return [list $cells $nets]
}

# Placed cells in the state of the snapshot
proc unchanged_cells {snapshot} {
    set cells [lindex $snapshot 0]
    set unchanged {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
            lappend unchanged $inst
        }
    }
    return $unchanged
}

# Signal nets whose pins changed since the snapshot, or that reach a cell
# that is new, resized or moved; their old wires no longer fit
proc changed_nets {snapshot} {
    lassign $snapshot cells nets
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $changed $name]} continue
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    return [dict values $changed]
}

# Router markers left in the design, by a fresh check of the whole layout
proc router_markers {report} {
    drt::check_drc -output_file $report
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category ne "NULL"} { return [$category getMarkerCount] }
    if {[file exists $report] && [file size $report] == 0} { return 0 }
    error "the check wrote $report but stored no markers"
}

# Instances that have no place
proc unplaced_cells {} {
    set unplaced {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$inst getName] }
    }
    return $unplaced
}

# A later release's own steps, which may use every proc above
if {[info exists ::env(RELEASE_STEPS)]} { source $::env(RELEASE_STEPS) }
