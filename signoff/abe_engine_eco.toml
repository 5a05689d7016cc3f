# Engine of release 1.1: the saturation flags as a functional ECO on the
# routed engine of release 1.0, under the engine's own limits
include = "signoff/abe_engine.limits.toml"
name = "abe_engine-$variant"
design = "build/eco/design.json"
related_clocks = [["clk", "axi_clk"]]

# Variants
# eco: the synthesized netlist is the base's synthesis with the cells that
# the ECO derives from the synthesis of the patched copy.
# eco-resynth (-D variant=eco-resynth -D synth=build/eco/reference.v, run
# for equiv alone): the whole synthesis of the patched copy, with its
# automatic names set apart from the base's. The rtl check compares the
# ECO'd engine with the patched RTL itself in both.
[vars]
variant = "eco"
synth = "build/eco/synth_eco.v"

[files]
synth = "$synth"
def = "build/phys/engine_eco/final.def"
gds = "build/phys/engine_eco/final.gds"

# The routed base of release 1.0 is the start. Only fill may move.
[frozen]
start = "build/phys/engine/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "a functional ECO adds cells and wires to the released layout and keeps every base cell, pin and the outline"

[[mode]]
name = "func"
sdc = ["constraints/abe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_engine.shift.sdc"]

# Replace-on-write models of the SRAMs
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/src/tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/macros/fakeram_256x64.sv"]

# Hardened tile, from its own run
[[macro]]
name = "abe_tile"
lef = "build/phys/tile/abe_tile.lef"
gds = "build/phys/tile/final.gds"
lib = { slow = "build/phys/tile/abe_tile_ss.lib", typical = "build/phys/tile/abe_tile_tt.lib", fast = "build/phys/tile/abe_tile_ff.lib" }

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

# The ECO's own targets on the frozen figures
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch derives 172 cells (169 of the reference's cones and 3 at the
# joins); up to a tenth more is left for repair buffers.
[[goal]]
figure = "cells_added"
max = 190

# The patch changes the pins of 259 nets: 177 new ones, and 82 of the base
# (the 73 register outputs that the new cells read, the read's load enable,
# the two joined data inputs, and for each new flop the chain link, clock
# leaf and scan enable that it joins). About a quarter more is left for
# neighbours that the router lays again.
[[goal]]
figure = "nets_rerouted"
max = 330
