#!/usr/bin/env bash
# Release 1.1 from a clean checkout: the tile and the base engine from the
# frozen sources, the base held to the release 1.0 checksums, the ECO on the
# routed base, the sign-off command on the tile and on the ECO'd engine, and
# the project's own checks on both. One line per step and a count, with the
# options of scripts/signoff_steps.sh.
set -u
cd "$(dirname "$0")/.."

results_dir=build/signoff_release11
source scripts/signoff_steps.sh

# Equivalence with the whole synthesis of the patched copy
# The check is an open item of the sign-off (signoff/pending), so its line
# reads OPEN while the row stands, PASS once it passes and FAIL otherwise.
resynth_equiv() {
  local log=$results_dir/equiv_whole_resynthesis.log start line verdict result
  start=$(date +%s)
  signoff run signoff/abe_engine_eco.toml -D variant=eco-resynth -D synth=build/eco/reference.v \
    --only equiv -j 2 --out build/signoff/abe_engine-eco-resynth > "$log" 2>&1
  line=$(grep -E '^[A-Z]+ +equiv ' "$log" | tail -n 1)
  verdict=$(grep -h '^SIGNOFF' "$log" | tail -n 1)
  case $line in
    PASS*) result=PASS ;;
    "") result=FAIL ;;
    *) case $verdict in
         "SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) result=OPEN ;;
         *) result=FAIL ;;
       esac ;;
  esac
  printf '%-4s %-28s %6ss  %s\n' "$result" "equiv, whole resynthesis" "$(( $(date +%s) - start ))" \
    "$line" | tee -a "$results_dir/results.txt"
}

step "tile layout" "make --no-print-directory tile-gds tile-abstract"

step "tile sign-off" "signoff run signoff/abe_tile.toml -j $jobs $options --out build/signoff/abe_tile" &
tile_signoff=$!
step "base engine layout" "make --no-print-directory engine-gds"
step "base equal to 1.0" "make --no-print-directory base-check"
step "ECO of the engine" "make --no-print-directory eco-source eco-engine"
wait $tile_signoff

step "ECO'd engine sign-off" "signoff run signoff/abe_engine_eco.toml -j $jobs $options --out build/signoff/abe_engine-eco" &
engine_signoff=$!
resynth_equiv &
resynth=$!
step "floorplan and scan targets" "make --no-print-directory eco-floorplan-check"
step "scan shift" "make --no-print-directory eco-scan-shift"
step "four-state reset" "make --no-print-directory eco-xprop"
step "flat timing and skew" "make --no-print-directory eco-flat-checks"
step "SLVT share" "make --no-print-directory eco-vt-share"
step "whole resynthesis, own proof" "make --no-print-directory eco-equivalence eco-equivalence-selftest"
wait $engine_signoff
wait $resynth

step "IR split" "make --no-print-directory eco-ir-split"

count_steps
