#!/bin/sh
# ===========================================================================
# check_handoff_sdc.sh  Hand-off SDC check, every mode and corner
# ===========================================================================
# Usage: check_handoff_sdc.sh SDC_DIR SIGNOFF_REPORT MODE_CORNER...
# Reads SDC_DIR/boninite_dpd_MODE_CORNER.sdc, or CHECK_SDC_DIR's where that
# is set, and writes the report to CHECK_SDC_DIR or SDC_DIR as check.rpt.
# CHECK_JOBS sessions of two threads run at a time (default 2).
set -u
sdc_dir=$1
report=$2
shift 2
check_dir=${CHECK_SDC_DIR:-$sdc_dir}
netlist=${CHECK_NETLIST:-$BUILD_DIR/final/${DESIGN_NAME}_final.v}
jobs=${CHECK_JOBS:-2}
status=0

# One session for each mode and corner
run() {
  mode=${1%_*}
  corner=${1##*_}
  rm -f "$check_dir/check_$1.ports"
  CHECK_SDC=$check_dir/${DESIGN_TOP}_$1.sdc CHECK_PORTS=$check_dir/check_$1.ports \
    CHECK_CORNER=$corner CHECK_NETLIST=$netlist \
    CHECK_SPEF=$VIEW_DIR/${DESIGN_TOP}_$corner.spef \
    openroad -threads 2 -no_init -exit -log "$check_dir/check_$1.log" \
    scripts/check_handoff_sdc.tcl > "$check_dir/check_$1.out" 2>&1
}

pids=""
for item in "$@"; do
  run "$item" &
  pids="$pids $!"
  if [ "$(echo $pids | wc -w)" -ge "$jobs" ]; then
    for pid in $pids; do
      wait "$pid" || status=1
    done
    pids=""
  fi
done
for pid in $pids; do
  wait "$pid" || status=1
done

python3 scripts/check_handoff_sdc.py "$check_dir" "$sdc_dir" "$report" "$@" > "$check_dir/check.rpt" 2>&1 || status=1
cat "$check_dir/check.rpt"
for item in "$@"; do
  grep -h "^\[ERROR\|^Error" "$check_dir/check_$item.out" 2> /dev/null | head -3
done
exit $status
