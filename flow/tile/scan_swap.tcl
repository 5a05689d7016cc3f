# Scan flops in place of the plain ones

source flow/common.tcl

read_corner SS
read_db [stage_file tile pdn]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en_in] getNet]

# Twins
# Synthesis maps every register to DFFHQNx1 to x3, whose scan twins SDFHx1
# to x3 have the same footprint of pins but for SE and SI. Both drive only
# QN, so the functional polarity is kept, and each flop of a chain inverts
# the shifted bit.
set registers [lmap cell [all_registers -edge_triggered -cells] { get_full_name $cell }]
set swapped 0
foreach name $registers {
    set inst [$block findInst $name]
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
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set latches [all_registers -level_sensitive -cells]
foreach cell $latches {
    if {![string match ICG* [get_property $cell ref_name]]} {
        error "latch [get_full_name $cell] would stop a scan chain"
    }
}

global_connect
check_supplies tile scan_swap 0
save_stage tile scan_swap
