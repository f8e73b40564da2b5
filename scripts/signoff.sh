#!/bin/bash
# Runs the sign-off command on each level and the project's own checks, all
# of them even after a failure, and counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
release=()
if [ "${SIGNOFF_RELEASE:-1}" = 1 ]; then
  release=(--release)
fi
results=build/filter_part/results/asap7/filter_part/base
top_results=build/sampler/results/asap7/sampler/base
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# A run that ends OPEN exits 0 with its misses on the pending list, so the
# verdict line decides here.
verdict() {
  local out=$1
  shift
  signoff run "$@" "${release[@]}" -j "$jobs" --out "$out" | tee "$out.log"
  tail -n 1 "$out.log" | grep -q '^SIGNOFF PASS'
}

# SIGN-OFF COMMAND
mkdir -p build/signoff
step filter_part-signoff verdict build/signoff/filter_part signoff/filter_part.toml
step sampler-signoff verdict build/signoff/sampler signoff/sampler.toml

# PROJECT CHECKS
step flat-timing make flat-timing
step targets make check-targets
step reset-x make xsim
step fifo-round-trip make fifo-round-trip
step withdrawn-shape make check-withdrawn
step filter_part-floorplan make check-floorplan-filter_part FILTER_PART_CHECK_DB=$results/6_final.odb
step sampler-floorplan make check-floorplan-sampler SAMPLER_CHECK_DB=$top_results/6_final.odb
step filter_part-scan make scan-sim-filter_part FILTER_PART_SCAN_DB=$results/6_final.odb
step sampler-scan make scan-sim-sampler SAMPLER_SCAN_DB=$top_results/6_final.odb
step sampler-scan-wire make scan-wire-sampler SAMPLER_SCAN_DB=$top_results/6_final.odb

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
