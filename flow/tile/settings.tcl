# Tile settings that more than one stage reads

# Floorplan
set utilization 0.54
set tile_outline {81.0 103.68}
set core_margin 0.54
set height_step 8.64
set tap_distance 25

# Power grid
# The floorplan keeps the M6 chain pins clear of the M6 straps, so both
# stages take the strap sets from here. Offsets count from the core's
# lower left corner.
set m5_straps {width 0.12 spacing 0.072 pitch 2.7 offset 1.08}
set m6_straps {width 0.288 spacing 0.096 pitch 5.4 offset 1.35}

# Scan
set scan_chains 32

# Hold margins of the repairs after the tree, on the global route, on
# extracted wires and in the ECO stage
set hold_margins {tree 10 global_route 10 extracted 15 eco 15}
release_step settings tile
