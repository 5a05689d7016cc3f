# Engine floorplan: notched outline, tile array, SRAM column, rows, taps and ports

source flow/common.tcl
source flow/engine/settings.tcl

set netlist build/synth/abe_engine/abe_engine.v
if {[info exists ::env(ENGINE_NETLIST)]} { set netlist $::env(ENGINE_NETLIST) }

read_technology
foreach sram $srams {
    read_lef $platform_dir/lef/$sram.lef
}
read_lef $::phys_dir/tile/abe_tile.lef
read_corner SS
read_macro_views SS
read_verilog $netlist
link_design abe_engine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set tile_master [[ord::get_db] findMaster abe_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Grids
# Tiles stand on a grid of 0.432 um in x (sites of 0.054, M5 tracks of
# 0.048) and of 8.64 um in y (rows of 0.27, M4 tracks of 0.048 and M6 tracks
# of 0.064). A tile's chain pins then lie on the engine's M4 and M6 tracks
# wherever it stands, and those of its neighbor in the row at the same
# heights. The tile is 4 sites more than a multiple of 8 wide, so a
# mirrored tile keeps its clock pin on an M5 track too.
set x_grid 432
set y_grid 8640
set row_step 540
proc snap_up {value grid} { expr {(($value + $grid - 1) / $grid) * $grid} }

# Outline
# With the placed tile at 81.0 x 103.68 um:
#   column pitch  81.0 + 8.5 rounded up to the x grid = 89.856, a channel of 8.856
#   row pitch     103.68 + 8.5 rounded up to the y grid = 112.32, a channel of 8.64
#   first column  column 120 + west turn strip 25, rounded up: x = 145.152
#   rows          south strip of one y step: y = 8.64, 120.96 and 233.28
#   east edge     six columns end at 675.432, + east turn strip 25 = 700.704
#   north edge    row 2 ends at 336.96, + north strip 11.5 on the row grid = 348.84
#   notch         east of column 4 (x 504.576) and above row 1 (y 233.28)
# The die is then 700.704 x 348.84 um less the 196.128 x 115.56 um notch.
set column_pitch [snap_up [expr {$tile_width + round($channel_least * $dbu)}] $x_grid]
set row_pitch [snap_up [expr {$tile_height + round($channel_least * $dbu)}] $y_grid]
set channel_x [expr {$column_pitch - $tile_width}]
set channel_y [expr {$row_pitch - $tile_height}]
foreach channel [list $channel_x $channel_y] {
    if {$channel > $channel_most * $dbu} { error "a channel of [microns $channel] um is over $channel_most um" }
}
set first_x [snap_up [expr {round(($column_width + $turn_strip) * $dbu)}] $x_grid]
set first_y $y_grid
set die_width [snap_up [expr {$first_x + 5 * $column_pitch + $tile_width + round($turn_strip * $dbu)}] $x_grid]
set die_height [snap_up [expr {$first_y + 2 * $row_pitch + $tile_height + round($north_strip * $dbu)}] $row_step]
set notch_x [expr {$first_x + 4 * $column_pitch}]
set notch_y [expr {$first_y + 2 * $row_pitch}]

set margin [expr {round($core_margin * $dbu)}]
set die {}
foreach {x y} [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] {
    lappend die [microns $x] [microns $y]
}
set core {}
foreach {x y} [list $margin $margin [expr {$die_width - $margin}] $margin [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
        [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
        $margin [expr {$die_height - $margin}]] {
    lappend core [microns $x] [microns $y]
}
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
puts "engine outline [microns $die_width] x [microns $die_height] um, notch from x [microns $notch_x] and y [microns $notch_y],\
    channels [microns $channel_x] and [microns $channel_y] um"

source $platform_dir/openRoad/make_tracks.tcl

# Tiles
# Row 0 runs west to east, row 1 back east to west mirrored, and row 2
# west to east beside the notch, so every tile's downstream edge faces the
# next tile's upstream edge.
set tiles [get_cells -filter "ref_name == abe_tile" *]
if {[llength $tiles] != 16} { error "expected 16 tiles, found [llength $tiles]" }
foreach cell $tiles {
    set name [get_full_name $cell]
    if {![regexp {^u_tile_(\d+)$} $name -> index]} { error "tile $name does not follow the u_tile_N names" }
    if {$index < 6} {
        set column $index
        set row 0
        set orientation R0
    } elseif {$index < 12} {
        set column [expr {11 - $index}]
        set row 1
        set orientation MY
    } else {
        set column [expr {$index - 12}]
        set row 2
        set orientation R0
    }
    set x [expr {$first_x + $column * $column_pitch}]
    set y [expr {$first_y + $row * $row_pitch}]
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation -exact
}

# Chain pins on the engine's tracks
# Every M4 and M6 pin of every tile lies on one of the engine's tracks, and
# each downstream pin faces its partner on the next tile in the row at the
# same height.
foreach layer {M4 M6} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set track_first($layer) [lindex [$grid getGridY] 0]
    set track_pitch($layer) [expr {[lindex [$grid getGridY] 1] - $track_first($layer)}]
}
foreach cell $tiles {
    foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        if {$layer ni {M4 M6}} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y - $track_first($layer)) % $track_pitch($layer)} {
            error "pin [get_full_name $cell]/[$mterm getName] is off the engine's $layer tracks"
        }
    }
}
set downstream {dn_out_ dn_in_ up_in_ up_out_ scan_ret_in scan_ret_out scan_out scan_in scan_en_out scan_en_in}
for {set index 0} {$index < 15} {incr index} {
    if {$index == 5 || $index == 11} continue
    set upstream [$block findInst u_tile_$index]
    set next [$block findInst u_tile_[expr {$index + 1}]]
    foreach iterm [$upstream getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(dn_out_|up_in_|scan_out|scan_ret_in|scan_en_out)} $name]} continue
        set partner [$next findITerm [string map $downstream $name]]
        if {[[$iterm getBBox] yMin] != [[$partner getBBox] yMin]} {
            error "u_tile_$index/$name and its partner on the next tile are at different heights"
        }
    }
}

# SRAM column
# The query FIFO stands against the west edge, where the load port enters.
# The key store, the LSE/D store and the drain buffer stand further east,
# high in the column, which leaves its south end, beside tile 0, to the
# chain head, the row return and the P/dS unit. Every SRAM is mirrored so
# that its pin edge faces east, toward the logic and the tiles.
set stacks [list \
    west [list {*u_query_fifo.u_sram_a_low*} {*u_query_fifo.u_sram_a_high*} {*u_query_fifo.u_sram_b_low*} {*u_query_fifo.u_sram_b_high*}] \
    east [list {*u_key_store.u_sram_high*} {*u_key_store.u_sram_low*} {*u_lsed_store.u_sram*} {*u_drain_buffer.u_sram*}]]
# SRAMs stand on the sites in x and on a 2.16 um grid in y (rows of 0.27 and
# M4 tracks of 0.048), so their pins lie on the M4 tracks. The east stack's
# pin edge is at x = 91.8 um, which leaves 28 um of logic beside it.
set placed {}
set column_east [expr {round(91.8 * $dbu)}]
set sram_x_grid [$site getWidth]
set sram_y_grid 2160
foreach {stack patterns} $stacks {
    set y_top [expr {$die_height - $margin}]
    set heights 0
    foreach pattern $patterns {
        set cell [get_cells -filter "ref_name =~ fakeram*" $pattern]
        if {[llength $cell] != 1} { error "no single SRAM matches $pattern" }
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        incr heights [$master getHeight]
    }
    set gap [expr {$stack eq "west" ? ($die_height - 2 * $margin - $heights) / 5 : round($macro_gap * $dbu)}]
    foreach pattern $patterns {
        set cell [get_cells -filter "ref_name =~ fakeram*" $pattern]
        set name [get_full_name $cell]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        set x [expr {$stack eq "west" ? $margin : $column_east - [$master getWidth]}]
        set x [expr {($x / $sram_x_grid) * $sram_x_grid}]
        set y [expr {(($y_top - $gap - [$master getHeight]) / $sram_y_grid) * $sram_y_grid}]
        if {$y < $margin} { error "the $stack stack of SRAMs does not fit the column's height" }
        place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation MY -exact
        set y_top $y
        lappend placed $name
    }
}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    if {[get_full_name $cell] ni $placed} { error "SRAM [get_full_name $cell] has no place in the column" }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Channels
# Rows are cut around every macro by half a channel, so the channels between
# tiles keep no rows and no cells, and a hard blockage over the array keeps
# the placer out of them as well.
set halo_x [expr {$channel_x / 2}]
set halo_y [expr {$channel_y / 2}]
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [microns $halo_x] -halo_width_y [microns $halo_y]

set array_east [expr {$first_x + 5 * $column_pitch + $tile_width}]
set row_2_east [expr {$first_x + 3 * $column_pitch + $tile_width}]
set row_1_north [expr {$first_y + $row_pitch + $tile_height}]
set array [list \
    [list $first_x $first_y $array_east $row_1_north] \
    [list $first_x $row_1_north $row_2_east [expr {$notch_y + $tile_height}]]]
foreach box $array {
    lassign $box x1 y1 x2 y2
    create_blockage -region [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $array {
        lassign $area x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            error "row [$row getName] reaches into the tile array"
        }
    }
}

# Ports
# Every port is on the west edge, on the M4 and M6 tracks.
if {![release_step place_pins]} {
    place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -exclude bottom:* -exclude right:*
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    if {[$box xMin] != 0} { error "port [$bterm getName] is off the west edge" }
}

check_tap_reach

save_stage engine floorplan
