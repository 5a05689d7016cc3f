# Tile ECO: last repairs on the routed database, routed incrementally

source flow/common.tcl
source flow/tile/settings.tcl

read_corners
set level tile
set scan_enable scan_en_in
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DFF*}
set top_layer M6

# Hold keeps the 15 ps of the routing stage, since sign-off reads hold at
# the ports about 14 ps worse than our timer.
set hold_margin [dict get $hold_margins eco]

source flow/eco.tcl
