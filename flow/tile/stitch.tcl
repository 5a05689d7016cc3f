# Scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clock_net [[$block findBTerm clk] getNet]

# Flops by band
# The flops are cut by height into one band per chain, in the order of the
# chains' pins on the edges, so that chain i runs from scan_in[i] on the west
# edge across its band to scan_out[i] on the east edge.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "register [$inst getName] is no scan flop"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

set previous_y -1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set y [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set y [$y yMin]
    if {$y <= $previous_y} { error "scan_in pins are not in chain order from south to north" }
    set previous_y $y
}

set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]

    # Within its band a chain snakes through columns as wide as the band is
    # tall.
    set insts [lmap flop $band { lindex $flop 0 }]
    set height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
    set ordered [snake_order $insts [expr {max($height, 2 * $dbu)}]]

    # The feed-through buffer that synthesis left from scan_in to scan_out
    # goes, and the chain takes its place.
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    foreach iterm [$scan_in getITerms] {
        if {[$iterm isInputSignal]} { error "scan_in\[$chain\] still drives [[$iterm getInst] getName]" }
    }

    set net [link_chain $scan_in $ordered scan_chain_$chain]

    # Lockup latch
    # It is open while the clock is low, so the next tile's first flop takes
    # the bit half a period after our last flop launched it, whatever the
    # clock skew between the two tiles.
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $scan_out
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set width [[$latch getMaster] getWidth]
    $latch setLocation [expr {[$die xMax] - 2 * $dbu - $width}] [$pin_box yMin]
    $latch setPlacementStatus PLACED
    lappend chain_lengths [llength $ordered]
}

global_connect
puts "scan chains: $scan_chains, [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops"
