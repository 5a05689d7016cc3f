# Tile floorplan: outline, rows, tracks, taps and chain pins

source flow/common.tcl
source flow/tile/settings.tcl

set netlist build/synth/abe_tile/abe_tile.v
if {[info exists ::env(TILE_NETLIST)]} { set netlist $::env(TILE_NETLIST) }

read_technology
read_corner SS
read_verilog $netlist
link_design abe_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [$site getWidth]

# Outline
# The outline is frozen at 81.0 x 103.68 um (1,500 sites by 12 steps of
# 8.64 um), as the plan states it. It was sized at RTL freeze from the
# synthesized cell area at 54% utilization. A tile and one more 8.64 um step
# make a row of the engine's array, and a width of 4 more sites than a
# multiple of 8 lands the M5 tracks of a tile mirrored about its vertical
# axis (row 1 of the engine) on the engine's own.
set margin [expr {round($core_margin * $dbu)}]
set step [expr {round($height_step * $dbu)}]
set die_width [expr {round([lindex $tile_outline 0] * $dbu)}]
set die_height [expr {round([lindex $tile_outline 1] * $dbu)}]
set sites [expr {$die_width / $site_width}]
if {$sites * $site_width != $die_width || $sites % 8 != 4 || $die_height % $step} {
    error "tile outline $tile_outline is not 4 sites more than a multiple of 8 wide and a whole number of steps tall"
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin] [microns $margin] \
        [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
set core [$block getCoreArea]
set core_used [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "tile outline %.3f x %.3f um, cell area %.1f um2, utilization %.1f%%" \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] \
    $cell_area [expr {100.0 * $cell_area / $core_used}]]

source $platform_dir/openRoad/make_tracks.tcl

# Taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

# Chain pins
# Every west port faces its east partner at the same height, so a tile's
# outputs meet its downstream neighbor's inputs straight across a channel.
set partners {dn_in_ dn_out_ up_out_ up_in_ scan_ret_out scan_ret_in scan_in scan_out scan_en_in scan_en_out}
set data {}
set control {}
foreach port [get_ports dn_in_*] {
    if {[string match {dn_in_data*} [get_full_name $port]]} {
        lappend data [get_full_name $port]
    } else {
        lappend control [get_full_name $port]
    }
}
set data [lsort -dictionary $data]
set half [expr {[llength $data] / 2}]
set down [concat [lrange $data 0 $half-1] [lsort -dictionary $control] [lrange $data $half end]]
set up [lsort -dictionary [lmap port [get_ports up_out_*] { get_full_name $port }]]

# Each scan chain enters and leaves in its own band of the edge, with its
# return feed-through beside it. The enable sits in the middle.
set scan {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_chains / 2} { lappend scan [list scan_en_in] }
    lappend scan [list "scan_in\[$chain\]" "scan_ret_out\[$chain\]"]
}

# The three groups are spread evenly over the edge, the down chain's data
# with its control fields in the middle, and the up chain and scan among them.
set keyed {}
foreach group [list [lmap port $down { list $port }] [lmap port $up { list $port }] $scan] {
    set count [llength $group]
    set index 0
    foreach unit $group {
        lappend keyed [list [expr {($index + 0.5) / $count}] $unit]
        incr index
    }
}
set west_order [concat {*}[lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]]

set all_ports [lmap port [get_ports *] { get_full_name $port }]
set east_order [lmap port $west_order { string map $partners $port }]
foreach port $all_ports {
    if {$port ne "clk" && $port ni $west_order && $port ni $east_order} {
        error "port $port has no place on the west or east edge"
    }
}
foreach port $east_order {
    if {$port ni $all_ports} { error "east port $port, partner of a west port, is missing" }
}

# Slots
# Pins alternate between M4 and M6 tracks, at least two tracks apart on one
# layer, spread evenly over the edge but for a micron at the south end and
# two at the north end. M6 pins keep a track clear of the M6 supply straps
# that pdn.tcl lays (the offset of a strap set is that of its first strap's
# centre line), which can push the last ones up to half a micron from the
# corner.
set windows {}
set strap_pitch [expr {round([dict get $m6_straps pitch] * $dbu)}]
set strap_span [expr {round((2 * [dict get $m6_straps width] + [dict get $m6_straps spacing]) * $dbu)}]
set keep [expr {round(0.064 * $dbu) + round(0.032 * $dbu) / 2}]
set first_strap [expr {[$core yMin] + round(([dict get $m6_straps offset] - [dict get $m6_straps width] / 2) * $dbu)}]
for {set y $first_strap} {$y < $die_height} {incr y $strap_pitch} {
    lappend windows [list [expr {$y - $keep}] [expr {$y + $strap_span + $keep}]]
}
foreach layer {M4 M6} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks($layer) [$grid getGridY]
    set track_pitch($layer) [expr {[lindex $tracks($layer) 1] - [lindex $tracks($layer) 0]}]
    set next($layer) 0
    set last($layer) -1000000
}
set low [expr {1 * $dbu}]
set high [expr {$die_height - 2 * $dbu}]
set limit [expr {$die_height - $dbu / 2}]
set slot_count [llength $west_order]
set pin_length 240
set slots {}
for {set slot 0} {$slot < $slot_count} {incr slot} {
    set layer [lindex {M4 M6} [expr {$slot % 2}]]
    set target [expr {$low + ($slot + 0.5) * ($high - $low) / $slot_count}]
    while 1 {
        set y [lindex $tracks($layer) $next($layer)]
        if {$y eq ""} { error "chain pins do not fit on the $layer tracks of the west edge" }
        set blocked [expr {$y < $target - $track_pitch($layer) / 2 || $y < $last($layer) + 2 * $track_pitch($layer)}]
        if {$layer eq "M6"} {
            foreach window $windows {
                if {$y >= [lindex $window 0] && $y <= [lindex $window 1]} { set blocked 1 }
            }
        }
        if {!$blocked} break
        incr next($layer)
    }
    if {$y > $limit} { error "chain pins run past the top of the edge" }
    set last($layer) $y
    lappend slots [list $layer $y]
}

foreach west $west_order east $east_order slot $slots {
    lassign $slot layer y
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth]}]
    set size [list [microns $pin_length] [microns $width]]
    place_pin -pin_name $west -layer $layer -pin_size $size \
        -location [list [microns [expr {$pin_length / 2}]] [microns $y]]
    place_pin -pin_name $east -layer $layer -pin_size $size \
        -location [list [microns [expr {$die_width - $pin_length / 2}]] [microns $y]]
}

# Clock at the middle of the south edge, on the M5 track nearest it
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set middle [expr {$die_width / 2}]
set clock_x 0
foreach x [$grid getGridX] {
    if {abs($x - $middle) < abs($clock_x - $middle)} { set clock_x $x }
}
place_pin -pin_name clk -layer M5 -pin_size [list [microns [[[ord::get_db_tech] findLayer M5] getWidth]] [microns $pin_length]] \
    -location [list [microns $clock_x] [microns [expr {$pin_length / 2}]]]

# Pin order
# The stage writes the order it placed, read back from the pins, and stops
# if it differs from the committed one, which the engine and its checks
# rely on.
file mkdir $::phys_dir/tile
set order_file $::phys_dir/tile/pin_order.txt
set file [open $order_file w]
puts $file "# slot layer west_port east_port"
set slot 0
foreach west $west_order east $east_order {
    set boxes {}
    foreach port [list $west $east] {
        set bpin [lindex [[$block findBTerm $port] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        lappend boxes [list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
    }
    lassign $boxes west_box east_box
    if {[lindex $west_box 0] ne [lindex $east_box 0] || [lindex $west_box 1] != [lindex $east_box 1]} {
        error "$west and $east are not at one height on one layer"
    }
    if {[lindex $west_box 2] != 0 || [lindex $east_box 3] != $die_width} {
        error "$west or $east is off its edge"
    }
    puts $file "$slot [lindex $west_box 0] $west $east"
    incr slot
}
close $file
set committed flow/tile/pin_order.txt
if {![file exists $committed] || [exec cat $committed] ne [exec cat $order_file]} {
    error "pin order differs from $committed: review $order_file and commit it"
}

check_tap_reach

save_stage tile floorplan
