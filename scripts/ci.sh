#!/bin/bash
# Runs the CI steps in order and counts them; a step that cannot run fails.
set -uo pipefail
cd "$(dirname "$0")/.."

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

# MODEL AND CASES
step model-tests python3 -m unittest discover -s model
step cases-current python3 model/gen_cases.py --check

# FUNCTION
step sampler-function signoff run signoff/sampler.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" \
  --out build/ci/sampler_function
step reset-x make xsim
step fifo-round-trip make fifo-round-trip
step filter_part-function signoff run signoff/filter_part.toml --only "${CI_PART_CHECKS:-lock,design,bench,mutants,coverage}" \
  --out build/ci/filter_part_function

# PARTITION THROUGH GLOBAL PLACEMENT
# Sign-off reads the macros' power views at every corner, early runs too.
step macro-power-views make macro-power-views
step filter_part-gp make gp-filter_part
step filter_part-early signoff run signoff/filter_part.toml \
  --early build/filter_part/results/asap7/filter_part/base/3_3_place_gp.odb --out build/ci/filter_part_early
step filter_part-floorplan make check-floorplan-filter_part \
  FILTER_PART_CHECK_DB=build/filter_part/results/asap7/filter_part/base/3_3_place_gp.odb
step filter_part-scan make scan-sim-filter_part \
  FILTER_PART_SCAN_DB=build/filter_part/results/asap7/filter_part/base/3_3_place_gp.odb

# TOP FROM ITS SYNTHESIS
# The top's synthesis needs only the partition's pins and an estimate of its
# timing, so CI takes the views from the placed partition.
step sampler-synth make synth-sampler FILTER_PART_ABSTRACT_SOURCE=3_place
step sampler-early signoff run signoff/sampler.toml \
  --early build/sampler/results/asap7/sampler/base/1_2_yosys.v --out build/ci/sampler_early
step withdrawn-shape make check-withdrawn

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
