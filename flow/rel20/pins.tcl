# Release 2.0: the engine's pins where release 1.0 has them

# The pin placer of 1.0 chose each pin's place from that netlist and
# placement, and it need not choose the same for another netlist. We place
# every pin from the table that scripts/engine_pin_table.py wrote from the
# routed engine of 1.0 instead, with its layer, box and place. The
# self-test points ENGINE_PIN_TABLE at a doctored copy.
set engine_pin_table [from_setting ENGINE_PIN_TABLE flow/rel20/engine_pins.txt]

proc ::release::place_pins {} {
    set block [ord::get_db_block]

    # Table rows by port
    set file [open $::engine_pin_table]
    set rows {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 10} { error "$::engine_pin_table: unread line: $line" }
        lassign $line port direction layer x0 y0 x1 y1 x y orientation
        if {[dict exists $rows $port]} { error "$::engine_pin_table: port $port is listed twice" }
        if {$orientation ne "N"} { error "$::engine_pin_table: port $port is not placed N" }
        dict set rows $port [list $direction $layer $x0 $y0 $x1 $y1 $orientation]
    }
    close $file

    # Every signal port in the table, and no other
    set missing {}
    set wrong {}
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
        set port [$bterm getName]
        lappend ports $port
        if {![dict exists $rows $port]} {
            lappend missing $port
        } elseif {[string tolower [$bterm getIoType]] ne [lindex [dict get $rows $port] 0]} {
            lappend wrong "$port ([string tolower [$bterm getIoType]])"
        }
    }
    set unknown [lmap port [dict keys $rows] { expr {$port in $ports ? [continue] : $port} }]
    if {[llength $missing] || [llength $unknown] || [llength $wrong]} {
        error "engine pins against $::engine_pin_table: ports missing from the table [llength $missing]\
            ([join [lrange $missing 0 9] {, }]), listed ports not in the netlist [llength $unknown]\
            ([join [lrange $unknown 0 9] {, }]), ports of another direction [llength $wrong]\
            ([join [lrange $wrong 0 9] {, }])"
    }

    # Pins
    # place_pin takes the centre and size and gives every shape an even
    # width in database units, so the 69 nm M6 pins of 1.0 come out 70 nm
    # wide. We place each pin with it and then give any shape that is off by
    # that rounding alone the table's box, so that the DEF and the LEF keep
    # 1.0's shapes. Any other difference stops the stage. The DEF writer
    # takes each pin's place from its box, so the table's place column
    # follows.
    set dbu [$block getDbUnitsPerMicron]
    dict for {port row} $rows {
        lassign $row direction layer x0 y0 x1 y1
        place_pin -pin_name $port -layer $layer -placed_status \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    set trimmed 0
    set moved {}
    dict for {port row} $rows {
        lassign $row direction layer x0 y0 x1 y1
        set want [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        set bpins [[$block findBTerm $port] getBPins]
        set boxes [concat {*}[lmap bpin $bpins { $bpin getBoxes }]]
        if {[llength $bpins] != 1 || [llength $boxes] != 1} {
            lappend moved "$port ([llength $boxes] shapes)"
            continue
        }
        set bpin [lindex $bpins 0]
        set box [lindex $boxes 0]
        set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set off [tcl::mathfunc::max {*}[lmap a $have b $want { expr {abs($a - $b)} }]]
        if {[[$box getTechLayer] getName] ne $layer || $off > 1 || [$bpin getPlacementStatus] ne "PLACED"} {
            lappend moved "$port ([[$box getTechLayer] getName] $have [$bpin getPlacementStatus], table $layer $want)"
        } elseif {$off} {
            set tech_layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $tech_layer {*}$want
            incr trimmed
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] pins differ from $::engine_pin_table: [join [lrange $moved 0 9] {, }]"
    }
    puts "engine pins: [dict size $rows] placed from $::engine_pin_table, $trimmed of them trimmed to the table's width"
}
