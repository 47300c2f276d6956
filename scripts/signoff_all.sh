#!/usr/bin/env bash
# Runs sign-off on each level, row_lane first, then the project's own checks on the
# final databases, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" 2>&1 | tee "build/signoff_all/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "signoff step $name: FAIL"
  fi
}

LANE=build/row_lane/results/asap7/row_lane/base
TOP=build/pronghorn_ecc/results/asap7/pronghorn_ecc/base
LANE_OUT=build/signoff/row_lane
TOP_OUT=build/signoff/pronghorn_ecc
NLDM=build/kit/asap7/lib/NLDM

# SIGN-OFF
step signoff_row_lane signoff run signoff/row_lane.toml
step signoff_pronghorn_ecc signoff run signoff/pronghorn_ecc.toml

# OWN CHECKS
step xprop_gates python3 scripts/xprop_reset.py $TOP/6_final.v $LANE/6_final.v
step scan_flush python3 scripts/scan_flush.py $TOP/6_final.odb $LANE/6_final.v
step vt_mix python3 scripts/vt_mix.py $TOP/6_final.v $LANE/6_final.v
step floorplan python3 scripts/check_floorplan.py \
  --level $TOP/6_final.odb flow/pronghorn_ecc/config.mk --level $LANE/6_final.odb flow/row_lane/config.mk
for corner in slow fast; do
  case $corner in slow) flavour=SS ;; fast) flavour=FF ;; esac
  step flat_timing_$corner env FLAT_NETLIST=$TOP_OUT/layout/final.v FLAT_SPEF=$TOP_OUT/parasitics/$corner.spef \
    FLAT_BLOCKS="row_lane $LANE_OUT/layout/final.v $LANE_OUT/parasitics/$corner.spef" \
    FLAT_SDC=flow/constraints/pronghorn_ecc.sdc FLAT_MODES="func shift" FLAT_CORNER=$corner \
    FLAT_LIBS="$(ls $NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_${flavour}_* | tr '\n' ' ') $NLDM/fakeram_256x64.lib" \
    timeout 3600 sta -no_init -exit -threads 4 scripts/flat_timing.tcl
done
step clock_report env CLOCK_DB=$TOP/6_final.odb CLOCK_SDC=flow/constraints/pronghorn_ecc.sdc SDC_MODE=func \
  CLOCK_LIBS="$(ls $NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS_* | tr '\n' ' ') $NLDM/fakeram_256x64.lib build/row_lane/abstract/row_lane_slow.lib" \
  CLOCK_SPEF=$TOP_OUT/parasitics/slow.spef CLOCK_RC=build/kit/asap7/setRC.tcl CLOCK_SRAMS=18 \
  CLOCK_PORTS="host_* ch0_* ch1_*" timeout 1800 openroad -no_init -exit -threads 4 scripts/clock_report.tcl
step ir_share python3 scripts/ir_share.py

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
