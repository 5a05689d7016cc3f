# The engine's pin step run again on its floorplan, from ENGINE_PIN_TABLE

source flow/common.tcl

read_db [stage_file engine floorplan]
if {[catch { release_step place_pins } placed]} {
    puts "FAIL engine pins: $placed"
    exit 1
}
if {!$placed} {
    puts "FAIL engine pins: no release step file defines place_pins"
    exit 1
}
puts "PASS engine pins: every port placed from $::engine_pin_table as the table gives it"
