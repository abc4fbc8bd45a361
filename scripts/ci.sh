#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with a count
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}


step lock signoff lock
step bench signoff run signoff/rcw_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_bench
step part-design signoff run signoff/rcw_part.toml --only lock,design --out build/ci/signoff_part_design
step xcheck make sim-xcheck
step xcheck-bad make sim-xcheck-bad
step mbist make sim-mbist
step mbist-fault make sim-mbist-fault
step flow make ci-flow
step equiv make ci-equiv
step early make early-part early-top-synth
step floorplan make check-floorplan-part check-floorplan-taps
step floorplan-bad make check-floorplan-bad
step power-bad make power-check-bad
step eco-bench make eco-ci
step eco-layers-bad make eco-layers-bad
step eco-splice-bad make eco-splice-bad

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
