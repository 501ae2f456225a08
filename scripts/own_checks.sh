#!/bin/sh
# ===========================================================================
# own_checks.sh  Project checks beside sign-off, on the final macro
# ===========================================================================
# Usage: scripts/own_checks.sh [BUILD_DIR]   (run through make own-checks)
# Each check's log goes to BUILD_DIR/own/NAME.log. Prints PASS or FAIL for
# each and 'N passed, M failed'; exits 1 when any failed or could not run.

set -u
cd "$(dirname "$0")/.."

build=${1:-build/dpd}
out=$build/own
mkdir -p "$out"
passed=0
failed=0

run() {
  name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $(grep -E 'FAIL|Error|ERROR' "$out/$name.log" | head -n 1)"
  fi
}

final=$build/final
run floorplan   openroad -no_init -exit -python scripts/check_floorplan.py "$final/dpd_final.odb"
run scan_shift  python3 scripts/scan_shift_sim.py --netlist "$final/dpd_final.v" \
                  --chains "$final/dpd_chains.txt" --out "$out/scan_shift"
run scan_trace  python3 scripts/scan_trace.py --netlist "$final/dpd_final.v" --chains "$final/dpd_chains.txt"
run reset       scripts/reset_sim.sh --netlist "$final/dpd_final.v" --out "$out/reset"
run insertion   env INSERTION_ODB="$final/dpd_final.odb" INSERTION_SPEF="$final/dpd_final.spef" \
                  openroad -no_init -exit scripts/clock_insertion.tcl
run slvt_share  python3 scripts/vt_share.py "$final/dpd_final.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
