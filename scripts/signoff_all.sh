#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each, tile first,
# then the project's own checks, and prints one line per step and a count.
# Steps go on after a failure, so that one run shows every miss.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
steps=(
  "tile layout|make --no-print-directory tile-gds tile-abstract"
  "tile sign-off|signoff run signoff/abe_tile.toml -j $jobs --out build/signoff/abe_tile"
  "engine layout|make --no-print-directory engine-gds"
  "engine sign-off|signoff run signoff/abe_engine.toml -j $jobs --out build/signoff/abe_engine"
  "floorplan and scan targets|make --no-print-directory floorplan-check"
  "scan shift|make --no-print-directory scan-shift"
  "four-state reset|make --no-print-directory xprop"
  "flat timing and skew|make --no-print-directory flat-checks"
  "SLVT share|make --no-print-directory vt-share"
  "IR split|make --no-print-directory ir-split"
)

mkdir -p build/signoff_all
passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  log="build/signoff_all/$(echo "$name" | tr ' ' '_').log"
  start=$(date +%s)
  if bash -c "$command" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-28s %6ss  %s\n' "$result" "$name" "$(( $(date +%s) - start ))" "$(grep -h '^SIGNOFF' "$log" | tail -n 1)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
