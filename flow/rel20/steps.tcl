# Release 2.0 steps, which the stages call through release_step

source flow/rel20/pins.tcl
source flow/rel20/spares.tcl
source flow/rel20/decaps.tcl
source flow/rel20/hold.tcl
