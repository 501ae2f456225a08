#!/bin/sh
# ===========================================================================
# insertion_bad.sh  Insertion check on a database without clock trees
# ===========================================================================
# Run through make insertion-bad. The placed database has ideal clocks, so
# the check must fail on both clocks.

cd "$(dirname "$0")/../../.."
log=${BUILD_DIR:-build/dpd}/own/insertion_bad.log
mkdir -p "$(dirname "$log")"
if INSERTION_ODB=${BUILD_DIR:-build/dpd}/place/dpd_place.odb openroad -no_init -exit scripts/clock_insertion.tcl > "$log" 2>&1; then
  echo "insertion_bad: the check passed a database without clock trees"
  exit 1
fi
grep -q "^FAIL core_clk: tree built" "$log" || { echo "insertion_bad: no tree failure reported, see $log"; exit 1; }
echo "insertion_bad: the check fails without clock trees, as it must"
