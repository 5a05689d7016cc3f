# Engine scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain ends
# Every scan_out port is driven, through inverters and buffers, by a flop of
# the scan return. Ports 0 to 31 end the tiles' chains, and their flops
# take the returned bit on SI as on D. Ports 32 to 37 end the engine's own
# chains.
set ends {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} break
        if {![regexp {^(BUF|INV|HB)} $master]} { error "scan_out\[$chain\] is driven by a $master" }
        set net [[$driver findITerm A] getNet]
    }
    dict set ends $chain $driver
}
if {[dict size $ends] != 38} { error "found [dict size $ends] scan_out ports, not 38" }

for {set chain 0} {$chain < 32} {incr chain} {
    set flop [dict get $ends $chain]
    [$flop findITerm SI] connect [[$flop findITerm D] getNet]
}

# Flops by clock
set end_names [lmap flop [dict values $ends] { $flop getName }]
foreach clock {clk axi_clk} {
    set domain($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock] || [$inst getName] in $end_names} continue
        lappend domain($clock) $inst
    }
}
set chained [expr {[llength $domain(clk)] + [llength $domain(axi_clk)] + 38}]
set registers 0
foreach cell [all_registers -edge_triggered -cells] {
    if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} { incr registers }
}
if {$chained != $registers} { error "$chained flops in chains, but the engine has $registers" }

# Core chains
# Chains 32 to 36 take the core clock's flops in five bands by height, in
# the order of their scan_in pins on the west edge, each snaking east
# through columns 10 um wide to its flop of the scan return.
set core_chains [lsort -integer -index 1 [lmap chain {32 33 34 35 36} {
    list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
}]]
set flops [lsort -integer -index 1 [lmap inst $domain(clk) { list $inst [lindex [$inst getLocation] 1] }]]
set count [llength $flops]
set index 0
foreach entry $core_chains {
    set chain [lindex $entry 0]
    set band [lmap flop [lrange $flops [expr {$index * $count / 5}] [expr {($index + 1) * $count / 5 - 1}]] { lindex $flop 0 }]
    set ordered [snake_order $band [expr {10 * $dbu}]]
    lappend ordered [dict get $ends $chain]
    link_chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $ordered scan_chain_$chain
    puts "scan chain $chain: [llength $ordered] flops"
    incr index
}

# AXI chain
set ordered [snake_order $domain(axi_clk) [expr {10 * $dbu}]]
lappend ordered [dict get $ends 37]
link_chain [[$block findBTerm "scan_in\[37\]"] getNet] $ordered scan_chain_37
puts "scan chain 37: [llength $ordered] flops"
