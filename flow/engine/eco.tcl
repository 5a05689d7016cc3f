# Engine ECO: last repairs on the routed database, routed incrementally

source flow/common.tcl
source flow/engine/settings.tcl

read_engine_corners
set level engine
set scan_enable scan_en
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DFF* DLL*}
set top_layer M7

# Hold keeps the 10 ps that the routing stage leaves on extracted wires.
set hold_margin 10

source flow/eco.tcl
