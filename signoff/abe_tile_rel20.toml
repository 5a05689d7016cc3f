# Tile of release 2.0, laid out afresh with spares, decaps and its own chain
# budgets, under the tile's own limits
include = "signoff/abe_tile.limits.toml"
name = "abe_tile-2.0"
design = "designs/abe_tile_rel20.json"

[files]
synth = "build/rel20/phys/tile/synth.v"
def = "build/rel20/phys/tile/final.def"
gds = "build/rel20/phys/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel20/abe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel20/abe_tile.shift.sdc"]

# Scan chains are stitched by the layout flow, after placement
[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the RTL passes scan_in straight to scan_out; the chains and their lockup latches are stitched after placement"

# Port budgets of the tile, from the floorplan: the down register sits at the
# west edge and drives straight across the tile, the up register sits at the
# west edge after the adder, so dn_in arrives late and up_out leaves early.
# The hold ends are release 2.0's chain budgets. Each input takes its
# sender's guarantee less the 30 ps of neighbor skew.
[[timing.port]]
name = ["dn_in_*"]
modes = ["func"]
input_ns = [0.044, 0.70]

[[timing.port]]
name = ["dn_out_*"]
modes = ["func"]
output_ns = [-0.066, 0.5265]

[[timing.port]]
name = ["up_in_*"]
modes = ["func"]
input_ns = [-0.007, 0.30]

[[timing.port]]
name = ["up_out_*"]
modes = ["func"]
output_ns = [-0.015, 0.9265]

# Scan outputs leave through lockup latches that open at the falling edge.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4706]
output_ns = [0.0, 0.3265]

# In shift the chain ports keep their functional hold budgets, since the
# wires across the channel are the same and the scan flops' D pins keep
# their hold arc.
[[timing.port]]
name = ["dn_in_*"]
modes = ["shift"]
input_ns = [0.044, 4.0]

[[timing.port]]
name = ["dn_out_*"]
modes = ["shift"]
output_ns = [-0.066, 4.0]

[[timing.port]]
name = ["up_in_*"]
modes = ["shift"]
input_ns = [-0.007, 4.0]

[[timing.port]]
name = ["up_out_*"]
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch at each scan output, so that the next tile's chain, clocked later, keeps hold across the channel"

# Power on the workload no higher than release 1.1's tile (9.5441 mW), spares
# included
[[goal]]
figure = "power_mw"
max = 9.5441
