#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each, tile first,
# then the project's own checks, and prints one line per step and a count.
# Steps go on after a failure, so that one run shows every miss. The tile's
# sign-off runs beside the engine's layout, and the own checks of the routed
# levels beside the engine's sign-off; the engine's sign-off waits for the
# tile's, whose report its levels check reads. Options as in
# scripts/signoff_steps.sh.
set -u
cd "$(dirname "$0")/.."

results_dir=build/signoff_all
source scripts/signoff_steps.sh

step "tile layout" "make --no-print-directory tile-gds tile-abstract"

step "tile sign-off" "signoff run signoff/abe_tile.toml -j $jobs $options --out build/signoff/abe_tile" &
tile_signoff=$!
step "engine layout" "make --no-print-directory engine-gds"
wait $tile_signoff

step "engine sign-off" "signoff run signoff/abe_engine.toml -j $jobs $options --out build/signoff/abe_engine" &
engine_signoff=$!
step "floorplan and scan targets" "FLOORPLAN_STAGE=final make --no-print-directory floorplan-check"
step "scan shift" "make --no-print-directory scan-shift TILE_PLACED=build/phys/tile/final.v ENGINE_PLACED=build/phys/engine/final.v"
step "four-state reset" "make --no-print-directory xprop"
step "flat timing and skew" "make --no-print-directory flat-checks"
step "SLVT share" "make --no-print-directory vt-share"
wait $engine_signoff

step "IR split" "make --no-print-directory ir-split"

count_steps
