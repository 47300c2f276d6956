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
# make runs signoff on each level first; the verdict is the last line of its log.
for level in row_lane pronghorn_ecc; do
  step signoff_$level bash -c "cat build/signoff_$level.log && tail -n 1 build/signoff_$level.log | grep -q '^SIGNOFF PASS'"
done

# OWN CHECKS
step xprop_gates python3 scripts/xprop_reset.py $TOP/6_final.v $LANE/6_final.v
step scan_flush python3 scripts/scan_flush.py $TOP/6_final.odb $LANE/6_final.v
step vt_mix python3 scripts/vt_mix.py $TOP/6_final.v $LANE/6_final.v
# The specification's flat utilization is that of the placed netlist, before the tree and
# its hold buffers. The routed databases are checked too, with the figure only reported.
step floorplan python3 scripts/check_floorplan.py \
  --level $TOP/3_place.odb flow/pronghorn_ecc/config.mk --level $LANE/3_place.odb flow/row_lane/config.mk
step floorplan_routed python3 scripts/check_floorplan.py --utilisation-note \
  --level $TOP/6_final.odb flow/pronghorn_ecc/config.mk --level $LANE/6_final.odb flow/row_lane/config.mk
for corner in SS TT FF; do
  step flat_timing_$corner env FLAT_NETLIST=$TOP_OUT/layout/final.v FLAT_SPEF=$TOP_OUT/parasitics/$corner.spef \
    FLAT_BLOCKS="row_lane $LANE_OUT/layout/final.v $LANE_OUT/parasitics/$corner.spef" \
    FLAT_SDC=flow/constraints/pronghorn_ecc.sdc FLAT_MODES="func shift" FLAT_CORNER=$corner \
    FLAT_LIBS="$(ls $NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_${corner}_* | tr '\n' ' ') $NLDM/fakeram_256x64.lib" \
    timeout 3600 sta -no_init -exit -threads 4 scripts/flat_timing.tcl
done
SLOW_LIBS="$(ls $NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS_* | tr '\n' ' ') $NLDM/fakeram_256x64.lib"
step clock_report_pronghorn_ecc env CLOCK_NETLIST=$TOP_OUT/layout/final.v CLOCK_SDC=flow/constraints/pronghorn_ecc.sdc SDC_MODE=func \
  CLOCK_LIBS="$SLOW_LIBS build/row_lane/abstract/row_lane_slow.lib" \
  CLOCK_SPEF=$TOP_OUT/parasitics/SS.spef CLOCK_SRAMS=18 \
  CLOCK_PORTS="host_* ch0_* ch1_*" timeout 1800 sta -no_init -exit -threads 4 scripts/clock_report.tcl

# CORRELATION
# The stock RC is the platform's, since the kit's copies already carry the fitted lines.
STOCK_RC=$FLOW_HOME/platforms/asap7/setRC.tcl
step layer_rc_row_lane python3 scripts/check_layer_rc.py flow/kit/layer_rc_row_lane.tcl --stock $STOCK_RC \
  --odb $LANE/6_final.odb --spef $LANE/6_final.spef --grt-odb $LANE/5_1_grt.odb --grt-sdc $LANE/5_1_grt.sdc \
  --scratch build/signoff_all/layer_rc_row_lane
step layer_rc_pronghorn_ecc python3 scripts/check_layer_rc.py flow/kit/layer_rc_pronghorn_ecc.tcl --stock $STOCK_RC \
  --odb $TOP/6_final.odb --spef $TOP/6_final.spef --grt-odb $TOP/5_1_grt.odb --grt-sdc $TOP/5_1_grt.sdc \
  --scratch build/signoff_all/layer_rc_pronghorn_ecc
step slack_correlation_row_lane python3 scripts/slack_correlation.py --stock $STOCK_RC --layer-rc flow/kit/layer_rc_row_lane.tcl --results $LANE \
  --netlist $LANE_OUT/layout/final.v --spef $LANE_OUT/parasitics/SS.spef --sdc flow/constraints/row_lane.sdc \
  --config flow/row_lane/config.mk --top row_lane \
  --scratch build/signoff_all/slack_row_lane
step slack_correlation_pronghorn_ecc python3 scripts/slack_correlation.py --stock $STOCK_RC --layer-rc flow/kit/layer_rc_pronghorn_ecc.tcl --results $TOP \
  --netlist $TOP_OUT/layout/final.v --spef $TOP_OUT/parasitics/SS.spef --sdc flow/constraints/pronghorn_ecc.sdc \
  --config flow/pronghorn_ecc/config.mk --top pronghorn_ecc --lib $NLDM/fakeram_256x64.lib \
  --lib build/row_lane/abstract/row_lane_slow.lib --lef build/kit/asap7/lef/fakeram_256x64.lef \
  --lef build/row_lane/abstract/row_lane.lef --scratch build/signoff_all/slack_pronghorn_ecc
step ir_share python3 scripts/ir_share.py

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
