#!/usr/bin/env bash
# Runs every check that CI holds the project to, in order, and prints one line
# per check and a closing count. A check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

checks=(
  model-test
  cases-check
  mutants-abe_engine
  bench-abe_tile
  place-tile-ci
  equivalence-tile
  early-abe_tile
  early-abe_engine
  floorplan-check
)

mkdir -p build/ci
passed=0
failed=0
for check in "${checks[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$check" > "build/ci/$check.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-22s %5ss\n' "$result" "$check" "$(( $(date +%s) - start ))"
  if [ "$result" = FAIL ]; then
    tail -n 15 "build/ci/$check.log" | sed 's/^/     | /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
