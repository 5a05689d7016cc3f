include = "signoff/abe_tile.limits.toml"
design = "designs/abe_tile.json"

[files]
synth = "build/synth/abe_tile/abe_tile.v"
def = "build/phys/tile/final.def"
gds = "build/phys/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_tile.shift.sdc"]

# Scan chains are stitched by the layout flow, after placement
[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the RTL passes scan_in straight to scan_out; the chains and their lockup latches are stitched after placement"
