#!/usr/bin/env bash
# Release 2.1 from a clean checkout: release 2.0 laid out afresh and held to
# its checksums, the metal-only ECO on its routed engine, the sign-off
# command on the 2.0 tile and on the 2.1 engine, the mask configuration's
# frozen check, the project's own checks, and a rebuild of releases 1.0 and
# 1.1 held to their checksums. One line per step and a count, with the
# options of scripts/signoff_steps.sh.
set -u
cd "$(dirname "$0")/.."

results_dir=build/rel21/signoff_all
source scripts/signoff_steps.sh
make="make --no-print-directory"

step "tile layout" "$make rel20-tile"

step "tile sign-off" "signoff run signoff/abe_tile_rel20.toml -j $jobs $options --out build/signoff/abe_tile-2.0" &
tile_signoff=$!
step "2.0 engine layout" "$make rel20-engine"
step "2.0 views rebuilt" "$make rel20-handoff && $make rel20-views-check"
step "2.1 engine ECO" "$make rel21-engine"

# Releases 1.0 and 1.1, from the same checkout
step "1.0 base rebuilt" "$make tile-gds tile-abstract engine-gds && $make base-check"
step "1.1 ECO rebuilt" "$make eco-source eco-engine && $make handoff && $make release11-check"
wait $tile_signoff

step "engine sign-off" "signoff run signoff/abe_engine_rel21.toml -j $jobs $options --out build/signoff/abe_engine-2.1" &
engine_signoff=$!
# The mask configuration runs its frozen check alone, which neither a record
# nor the release bars take, since both want every check.
step "masks above V4" "signoff run signoff/abe_engine_rel21_masks.toml --only frozen -j 2 --out build/signoff/abe_engine-2.1-masks"
step "floorplan, spares and scan" "$make rel21-floorplan-check"
step "scan shift" "$make rel21-scan-shift"
step "four-state reset" "$make rel21-xprop"
step "equivalence" "$make rel21-equivalence"
step "ECO self-tests" "$make rel21-equivalence-selftest rel21-eco-selftest"
step "errata V1 and V2" "$make erratum-v1 erratum-v1-rev2 erratum-v1-netlist rel21-ready-selftest"
step "flat timing and skew" "$make rel21-flat-checks"
step "SLVT share" "$make rel21-vt-share"
step "port-budget hold buffers" "$make rel20-hold-budget-check"
wait $engine_signoff

step "IR split" "$make rel21-ir-split"

count_steps
