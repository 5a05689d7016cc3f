# Picture of a stage from its DEF, drawn by OpenROAD without a display

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The viewer's layer controls need a display, so a picture of the cells
# alone is drawn from a copy without the supply wiring.
if {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID) eq "off"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}

# About 1200 pixels over the height of the die, or of an area given in
# microns (x0 y0 x1 y1). Cells under a few pixels are not drawn, so a
# picture of a large die's cells needs an area and a finer resolution.
set area [list 0 0 [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]]
if {[info exists ::env(PICTURE_AREA)]} { set area $::env(PICTURE_AREA) }
set resolution [expr {([lindex $area 3] - [lindex $area 1]) / 1200.0}]
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -area $area -resolution $resolution $::env(PICTURE_IMAGE)
