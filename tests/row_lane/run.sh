#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/lane/row_lane_test"
log="$work/sim.log"
export PYTHONDONTWRITEBYTECODE=1

fail() {
  echo "run.sh: $1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# TABLES UP TO DATE
python3 "$root/scripts/gen_lane_tables.py" "$work/lane_tables_pkg.sv" || fail "table generator failed"
cmp -s "$work/lane_tables_pkg.sv" "$root/rtl/lane_tables_pkg.sv" || fail "rtl/lane_tables_pkg.sv differs from its generator"

# VECTORS
python3 "$root/tests/row_lane/gen_vectors.py" "$work/vectors.hex" --seed "${SEED:-1}" || fail "vector generator failed"

# BUILD
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_row_lane -Mdir "$work/obj" -o tb_row_lane \
  "$root/rtl/lane_tables_pkg.sv" \
  "$root/rtl/lane_remainder.sv" \
  "$root/rtl/lane_syndrome.sv" \
  "$root/rtl/lane_parity.sv" \
  "$root/rtl/lane_tau_store.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/row_lane.sv" \
  "$root/tests/row_lane/icg_model.sv" \
  "$root/tests/row_lane/tb_row_lane.sv" > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"

# RUN
timeout 600 "$work/obj/tb_row_lane" +vectors="$work/vectors.hex" > "$log" 2>&1
status=$?
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
[ -n "$summary" ] || fail "simulation ended without a result (exit $status)"

passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
if [ "$status" -ne 0 ]; then
  echo "run.sh: simulation exit status $status" >&2
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
