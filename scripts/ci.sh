#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci step $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci step $name: FAIL (last lines of build/ci/$name.log follow)"
    tail -n 25 "build/ci/$name.log"
  fi
}


# GENERATED FILES AND MODELS
step model_tests python3 -m pytest -q model/tests
step rs_tables bash -c 'python3 scripts/gen_rs_tables.py build/ci/rs_tables_pkg.sv && cmp build/ci/rs_tables_pkg.sv rtl/rs_tables_pkg.sv'
step bench_vectors python3 tb/gen_vectors.py --check
step lane_unit bash tests/row_lane/run.sh
step xprop_reset python3 scripts/xprop_reset.py

# SIGN-OFF OF THE SOURCES
# Both levels run beside the flow below, each on four cores.
signoff run signoff/row_lane.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/ci/signoff_row_lane > build/ci/run_signoff_row_lane.log 2>&1 &
lane_job=$!
signoff run signoff/pronghorn_ecc.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/ci/signoff_pronghorn_ecc > build/ci/run_signoff_pronghorn_ecc.log 2>&1 &
top_job=$!

# FLOW THROUGH GLOBAL PLACEMENT
step lane_flow make ci-flow-row_lane
step lane_early make early-row_lane
step lane_place make place-row_lane lane-abstract LANE_SOURCE=3_place
step top_flow make ci-flow-pronghorn_ecc LANE_SOURCE=3_place
step top_early make early-pronghorn_ecc LANE_SOURCE=3_place
step floorplan_check python3 scripts/check_floorplan.py \
  --level build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/3_3_place_gp.odb flow/pronghorn_ecc/config.mk \
  --level build/row_lane/results/asap7/row_lane/base/3_place.odb flow/row_lane/config.mk

# SIGN-OFF RESULTS
for level in row_lane pronghorn_ecc; do
  if [ "$level" = row_lane ]; then wait "$lane_job"; status=$?; else wait "$top_job"; status=$?; fi
  step "signoff_$level" bash -c "cat build/ci/run_signoff_$level.log; [ $status -eq 0 ] && tail -n 1 build/ci/run_signoff_$level.log | grep -q '^SIGNOFF PARTIAL'"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
