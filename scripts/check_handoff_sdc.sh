#!/bin/sh
# ===========================================================================
# check_handoff_sdc.sh  Hand-off SDC check, every mode
# ===========================================================================
# Usage: check_handoff_sdc.sh SDC_DIR SIGNOFF_REPORT MODE...
# Reads SDC_DIR/boninite_dpd_MODE.sdc, or CHECK_SDC_DIR's where that is set,
# and writes the report to CHECK_SDC_DIR or SDC_DIR as check.rpt.
set -u
sdc_dir=$1
report=$2
shift 2
check_dir=${CHECK_SDC_DIR:-$sdc_dir}
netlist=${CHECK_NETLIST:-$BUILD_DIR/final/${DESIGN_NAME}_final.v}
spef=${CHECK_SPEF:-$VIEW_DIR/${DESIGN_TOP}_ss.spef}
status=0
pids=""
for mode in "$@"; do
  rm -f "$check_dir/check_$mode.ports"
  CHECK_SDC=$check_dir/${DESIGN_TOP}_$mode.sdc CHECK_PORTS=$check_dir/check_$mode.ports \
    CHECK_NETLIST=$netlist CHECK_SPEF=$spef \
    openroad -threads 2 -no_init -exit -log "$check_dir/check_$mode.log" \
    scripts/check_handoff_sdc.tcl > "$check_dir/check_$mode.out" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid" || status=1
done
python3 scripts/check_handoff_sdc.py "$check_dir" "$sdc_dir" "$report" "$@" > "$check_dir/check.rpt" 2>&1 || status=1
cat "$check_dir/check.rpt"
for mode in "$@"; do
  grep -h "^\[ERROR\|^Error" "$check_dir/check_$mode.out" 2> /dev/null | head -3
done
exit $status
