#!/usr/bin/env bash
# Runs every check that CI holds the project to and prints one line per check
# and a closing count. The groups run side by side, each in order, the
# mutant run of the 2.1 copy and the mutant proofs in groups of their own.
# The mutant runs of the frozen sources and of the 1.1 copy concern earlier
# revisions alone and are left to their releases' runs. A check that cannot
# run counts as failed.
set -u
cd "$(dirname "$0")/.."

# The patched copies of releases 1.1 and 2.1 are made first, since checks
# of several groups read them.
prepare=(
  eco-copy
  rel21-copy
)
simulation=(
  model-test
  cases-check
  bench-abe_tile
  xprop
  xprop-selftest
  erratum-v1
  erratum-v1-rev2
  erratum-v1-selftest
  erratum-v1-done-selftest
  erratum-v1-rule-selftest
  rel21-ready-selftest
  promote-checks-selftest
  ir-split-selftest
  entry-checks-selftest
  rel21-model-test
)
rel21_mutants=(
  rel21-mutants
)
proofs=(
  mutant-proofs-selftest
  tile-mutant-proofs-selftest
)
# The layout of release 2.0 through global placement, with the tile routed
# for its views
layout=(
  rel20-place-tile-ci
  rel20-equivalence-tile-placed
  rel20-equivalence-tile-placed-selftest
  rel20-flop-names-selftest
  rel20-early-abe_tile
  rel20-engine-place
  rel20-early-abe_engine
  rel20-floorplan-check
  rel20-floorplan-check-selftest
  rel20-scan-shift
  rel20-scan-shift-selftest
  rel20-spares-selftest
)

mkdir -p build/ci
rm -f build/ci/*.result

run_group() {
  local check start result
  for check in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$check" > "build/ci/$check.log" 2>&1; then
      result=PASS
    else
      result=FAIL
    fi
    echo "$result $check $(( $(date +%s) - start ))" > "build/ci/$check.result"
  done
}

run_group "${prepare[@]}"
run_group "${simulation[@]}" &
run_group "${rel21_mutants[@]}" &
run_group "${proofs[@]}" &
run_group "${layout[@]}" &
wait

passed=0
failed=0
for check in "${prepare[@]}" "${simulation[@]}" "${rel21_mutants[@]}" "${proofs[@]}" "${layout[@]}"; do
  if [ -f "build/ci/$check.result" ]; then
    read -r result name seconds < "build/ci/$check.result"
  else
    result=FAIL; seconds=0
  fi
  printf '%-4s %-26s %5ss\n' "$result" "$check" "$seconds"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 15 "build/ci/$check.log" 2>/dev/null | sed 's/^/     | /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
