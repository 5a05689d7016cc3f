#!/usr/bin/env bash
# Release 2.0 from a clean checkout: both levels laid out afresh, the
# sign-off command on each, tile first, the project's own checks on both,
# and a rebuild of release 1.0's base and release 1.1's ECO held to their
# committed checksums. One line per step and a count, with the options of
# scripts/signoff_steps.sh.
set -u
cd "$(dirname "$0")/.."

results_dir=build/rel20/signoff_all
source scripts/signoff_steps.sh
make="make --no-print-directory"

step "tile layout" "$make rel20-tile"

step "tile sign-off" "signoff run signoff/abe_tile_rel20.toml -j $jobs $options --out build/signoff/abe_tile-2.0" &
tile_signoff=$!
step "engine layout" "$make rel20-engine"

# Releases 1.0 and 1.1, from the same checkout
step "1.0 base rebuilt" "$make tile-gds tile-abstract engine-gds && $make base-check"
step "1.1 ECO rebuilt" "$make eco-source eco-engine && $make handoff && $make release11-check"
wait $tile_signoff

step "engine sign-off" "signoff run signoff/abe_engine_rel20.toml -j $jobs $options --out build/signoff/abe_engine-2.0" &
engine_signoff=$!
step "floorplan, spares and scan" "FLOORPLAN_STAGE=final $make rel20-floorplan-check"
step "scan shift" "$make rel20-scan-shift TILE_PLACED=build/rel20/phys/tile/final.v ENGINE_PLACED=build/rel20/phys/engine/final.v"
step "four-state reset" "$make eco-xprop"
step "flat timing and skew" "$make rel20-flat-checks"
step "SLVT share" "$make rel20-vt-share"
step "port-budget hold buffers" "$make rel20-hold-budget-check"
wait $engine_signoff

step "IR split" "$make rel20-ir-split"

count_steps
