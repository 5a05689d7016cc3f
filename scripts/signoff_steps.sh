# Steps of a whole sign-off run, sourced by the release scripts
# Each step prints one line, and the run goes on after a failure, so that one
# run shows every miss. SIGNOFF_JOBS sets the cores of each sign-off run,
# SIGNOFF_RECORD=1 adds --record, which writes the run's figures to
# runs/signoff.csv, and SIGNOFF_RELEASE=1 adds --release, the release bars.
# The sourcing script sets results_dir first.

jobs=${SIGNOFF_JOBS:-8}
options=
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then options=--record; fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then options="$options --release"; fi
mkdir -p "$results_dir"
: > "$results_dir/results.txt"

# $1 name, $2 command; appends one line to results.txt
step() {
  local name=$1 command=$2 log start result
  log="$results_dir/$(echo "$name" | tr ' ' '_').log"
  start=$(date +%s)
  if bash -c "$command" > "$log" 2>&1; then result=PASS; else result=FAIL; fi
  printf '%-4s %-28s %6ss  %s\n' "$result" "$name" "$(( $(date +%s) - start ))" \
    "$(grep -h '^SIGNOFF' "$log" | tail -n 1)" | tee -a "$results_dir/results.txt"
}

# Closing count; open steps are those that the pending list keeps open
count_steps() {
  local passed failed open
  passed=$(grep -c '^PASS' "$results_dir/results.txt")
  failed=$(grep -c '^FAIL' "$results_dir/results.txt")
  open=$(grep -c '^OPEN' "$results_dir/results.txt")
  echo "$passed passed, $failed failed, $open open"
  [ "$failed" -eq 0 ]
}
