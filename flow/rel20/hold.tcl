# Release 2.0: cells for hold repair

# The platform bars every xp cell, the hold buffers HB1xp67 to HB4xp67
# among them, so 1.x padded hold with plain buffers of a few ps each, and
# the chain ports took up to six of them a bit. The hold buffers give the
# same delay in one cell.
#
# Their drive is weak, so the nets from the output ports' own buffers to
# the ports are kept from repair. Otherwise a hold buffer can end up driving
# a port, as one did at the tile's scan_en_out, whose load in the engine was
# then above the buffer's capacitance limit.
proc ::release::cells_for_repair {} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
        [$port getNet] setDoNotTouch 1
    }
}

# The tile's hold margins
# 1.x kept 15 ps on extracted wires because sign-off was thought to read
# hold at the ports about 14 ps worse than the router's timer. Timed per
# port, sign-off reads the inputs within 1 ps of it and the outputs 14 ps
# better (runs/chain_budgets_rel20.rst), so each repair keeps 6 ps.
proc ::release::settings {level} {
    if {$level eq "tile"} {
        set ::hold_margins {tree 6 global_route 6 extracted 6 eco 6}
    }
}
