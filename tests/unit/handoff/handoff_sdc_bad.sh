#!/bin/sh
# ===========================================================================
# handoff_sdc_bad.sh  Hand-off SDC check must fail on broken SDCs
# ===========================================================================
# Usage: make handoff-sdc-bad (after make handoff-sdc and the sign-off run)

set -eu
cd "$(dirname "$0")/../../.."
out=${HANDOFF_BAD_DIR:-build/unit/handoff}
sdc=$HANDOFF_SDC_DIR/${DESIGN_TOP}_func_ss.sdc
report=${SIGNOFF_REPORT:-build/signoff/$DESIGN_NAME/report.json}
rm -rf "$out"

check() {
  mkdir -p "$out/$1"
  CHECK_SDC_DIR=$out/$1 scripts/check_handoff_sdc.sh "$HANDOFF_SDC_DIR" "$report" func_ss > "$out/$1.log" 2>&1
}

# The output delay for hold on obs_out_* dropped: those ports' hold goes
# untimed, while the mode's worst slacks stay where they are
grep -q '^set_output_delay -clock core_clk -min .*{obs_out_\*}' "$sdc"
mkdir -p "$out/dropped"
sed '/^set_output_delay -clock core_clk -min .*{obs_out_\*}/d' "$sdc" > "$out/dropped/${DESIGN_TOP}_func_ss.sdc"
if check dropped; then
  echo "handoff_sdc_bad: FAIL, an SDC without the obs_out_* hold delay passed"
  exit 1
fi
if ! grep -q "obs_out_i\[0\] *hold *hand-off none" "$out/dropped.log"; then
  cat "$out/dropped.log"
  echo "handoff_sdc_bad: FAIL, the check did not name the untimed hold of obs_out_i[0]"
  exit 1
fi

# The late core_clk arrival 2 ps higher: every core_clk port's setup moves
grep -q '^set core_late ' "$sdc"
mkdir -p "$out/shifted"
awk '/^set core_late / { $3 = sprintf("%.3f", $3 + 2.0) } { print }' "$sdc" > "$out/shifted/${DESIGN_TOP}_func_ss.sdc"
if check shifted; then
  echo "handoff_sdc_bad: FAIL, an SDC with the late core_clk arrival 2 ps off passed"
  exit 1
fi
if ! grep -q "ref_i\[0\] *setup" "$out/shifted.log"; then
  cat "$out/shifted.log"
  echo "handoff_sdc_bad: FAIL, the check did not name the setup of ref_i[0]"
  exit 1
fi

# A source line: the SDC must stand alone
mkdir -p "$out/sourced"
{ echo "source /opt/signoff/sdc.tcl"; cat "$sdc"; } > "$out/sourced/${DESIGN_TOP}_func_ss.sdc"
if check sourced; then
  echo "handoff_sdc_bad: FAIL, an SDC with a source line passed"
  exit 1
fi
if ! grep -q "sources another file" "$out/sourced.log"; then
  cat "$out/sourced.log"
  echo "handoff_sdc_bad: FAIL, the check did not say that the SDC sources a file"
  exit 1
fi
# The SS file read at FF, as when one file served every corner: its budgets
# count from the SS register arrival, so they credit the FF hold of the
# inputs and outputs with the difference between the corners' arrivals
mkdir -p "$out/corner"
cp "$sdc" "$out/corner/${DESIGN_TOP}_func_ff.sdc"
if CHECK_SDC_DIR=$out/corner scripts/check_handoff_sdc.sh "$HANDOFF_SDC_DIR" "$report" func_ff > "$out/corner.log" 2>&1; then
  echo "handoff_sdc_bad: FAIL, the SS file read at FF passed"
  exit 1
fi
if ! grep -Eq " hold +hand-off -?[0-9]" "$out/corner.log"; then
  cat "$out/corner.log"
  echo "handoff_sdc_bad: FAIL, the check did not name a hold miss of the SS file at FF"
  exit 1
fi
echo "handoff_sdc_bad: PASS, a dropped output delay, a shifted arrival, a source line and the SS file at FF each fail"
