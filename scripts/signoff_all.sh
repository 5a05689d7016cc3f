#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each, tile first,
# then the project's own checks, and prints one line per step and a count.
# Steps go on after a failure, so that one run shows every miss. The tile's
# sign-off runs beside the engine's layout, and the own checks of the routed
# levels beside the engine's sign-off; the engine's sign-off waits for the
# tile's, whose report its levels check reads.
#
# SIGNOFF_JOBS sets the cores of each sign-off run, SIGNOFF_RECORD=1 adds
# --record, which writes the run's figures to runs/signoff.csv, and
# SIGNOFF_RELEASE=1 adds --release, which applies the release bars.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
options=
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then options=--record; fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then options="$options --release"; fi
mkdir -p build/signoff_all
: > build/signoff_all/results.txt

# $1 name, $2 command; appends one line to results.txt
step() {
  local name=$1 command=$2 log start result
  log="build/signoff_all/$(echo "$name" | tr ' ' '_').log"
  start=$(date +%s)
  if bash -c "$command" > "$log" 2>&1; then result=PASS; else result=FAIL; fi
  printf '%-4s %-28s %6ss  %s\n' "$result" "$name" "$(( $(date +%s) - start ))" \
    "$(grep -h '^SIGNOFF' "$log" | tail -n 1)" | tee -a build/signoff_all/results.txt
}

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

passed=$(grep -c '^PASS' build/signoff_all/results.txt)
failed=$(grep -c '^FAIL' build/signoff_all/results.txt)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
