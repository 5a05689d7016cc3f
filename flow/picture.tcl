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

# About 1200 pixels over the die's height
set block [ord::get_db_block]
set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$height / 1200}] $::env(PICTURE_IMAGE)
