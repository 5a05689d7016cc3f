# Engine of release 2.1: errata V1 and V2 fixed by metal on the spare cells of the
# routed engine of release 2.0, under the engine's own limits
include = "signoff/abe_engine.limits.toml"
name = "abe_engine-2.1$variant"
design = "build/rel21/design.json"
related_clocks = [["clk", "axi_clk"]]

# Variants
# The ECO's netlist is 2.0's synthesis with the mapped spare cells in it.
# -resynth (-D variant=-resynth -D synth=build/rel21/reference.v,
# run for equiv alone) compares with the whole synthesis of the revision 2
# copy.
[vars]
variant = ""
synth = "build/rel21/synth_eco.v"

[files]
synth = "$synth"
def = "build/rel21/phys/engine/final.def"
gds = "build/rel21/phys/engine/final.gds"

# Only metal and vias change: the routed engine of release 2.0 is the start.
[frozen]
start = "build/rel20/phys/engine/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only revision reuses the base-layer masks of release 2.0, its clock tree, pins and outline"

[[mode]]
name = "func"
sdc = ["constraints/abe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_engine.shift.sdc"]

# Replace-on-write models of the SRAMs
[[macro]]
name = "fakeram7_256x256"
model = ["build/rel21/src/tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/rel21/src/tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/rel21/src/tb/macros/fakeram_256x64.sv"]

# Hardened tile, from its own run
[[macro]]
name = "abe_tile"
lef = "build/rel20/phys/tile/abe_tile.lef"
gds = "build/rel20/phys/tile/final.gds"
report = "build/signoff/abe_tile-2.0/report.json"
lib = { slow = "build/rel20/phys/tile/abe_tile_ss.lib", typical = "build/rel20/phys/tile/abe_tile_tt.lib", fast = "build/rel20/phys/tile/abe_tile_ff.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains of the engine are stitched after placement; the RTL registers scan_in straight to scan_out"

# Scan ports in functional mode carry no data and take the shift mode's share
# of 40% of the period, on clk but for chain 37, which is an axi_clk chain.
[[timing.port]]
name = ["scan_in[37]", "scan_out[37]"]
modes = ["func"]
input_ns = [0.0, 0.9412]
output_ns = [0.0, 0.9412]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4706]
output_ns = [0.0, 0.4706]

# AXI4-Lite fields that the register file does not use
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are decoded from address bits 11 to 2, and protection types are not checked"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp"]
reason = "every read answers OKAY, including reads of unmapped addresses"

# Power on the workload, with the tiles, no higher than release 1.1's engine
# (217.3043 mW), spares included
[[goal]]
figure = "power_mw"
max = 217.3043

# The ECO's own targets on the frozen figures
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch changes the pins of 19 nets: the five new gate outputs, the
# eight nets that the spare gates' inputs join, the two groups' tie-low nets,
# the two nets that the job control's pins join, net635, which one of them
# leaves (the other leaves net12575, counted above), and the inverter's net
# that the AW ready's scan link leaves. About a quarter more is left for
# neighbours that the router lays again.
[[goal]]
figure = "nets_rerouted"
max = 23
