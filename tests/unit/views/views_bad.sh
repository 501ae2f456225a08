#!/bin/sh
# ===========================================================================
# views_bad.sh  View check must fail on broken views
# ===========================================================================
# Usage: make views-bad

set -eu
cd "$(dirname "$0")/../../.."
out=${VIEW_BAD_DIR:-build/unit/views}
view=$VIEW_DIR/${DESIGN_TOP}_ss.lib
rm -rf "$out"
mkdir -p "$out"

check() {
  VIEW_MODE=${3:-func} VIEW_CORNER=ss VIEW_LIB=$1 VIEW_REPORT=$out/$2.rpt \
    openroad -threads 2 -no_init -exit scripts/check_views.tcl > "$out/$2.log" 2>&1
}

# A view that is not there
if check "$out/none.lib" missing; then
  echo "views_bad: FAIL, a missing view passed"
  exit 1
fi
grep -q "is missing" "$out/missing.log"

# A line that the check does not know
sed '0,/timing_type : setup_rising;/s//timing_type : setup_rising;\n        when : "scan_en";/' "$view" > "$out/unparsed.lib"
if check "$out/unparsed.lib" unparsed; then
  echo "views_bad: FAIL, a view with an unknown line passed"
  exit 1
fi
grep -q "unparsed" "$out/unparsed.log"

# The tool's own model, which keeps only the latest clock-to-output, takes
# setup and hold without the block's derates and credits the reset pins'
# bound with the clock latency
if check "$VIEW_DIR/model/${DESIGN_TOP}_ss.lib" model; then
  echo "views_bad: FAIL, the tool's model passed"
  exit 1
fi
for miss in "\S+ +output_min" "obs_in_\S+ +(setup|hold)" "core_rst_n +setup"; do
  if ! grep -q -E "^  $miss " "$out/model.rpt"; then
    cat "$out/model.rpt"
    echo "views_bad: FAIL, the check found no miss like '$miss' in the tool's model"
    exit 1
  fi
done

# One setup arc 25 ps later than the block's. The unchanged view must not
# miss on that arc, so that the miss below comes from the edit.
python3 - "$view" "$out/shifted.lib" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("ref_i[0]") {')
setup = text.index("timing_type : setup_rising;", pin)
value = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, setup)
if value is None or value.start() > text.index("timing()", setup):
    sys.exit("views_bad: the setup arc of ref_i[0] is not where expected")
shifted = float(value.group(1)) + 25.0
open(sys.argv[2], "w").write(text[:value.start(1)] + f"{shifted:.5f}" + text[value.end(1):])
PY
check "$view" unchanged || true
if [ ! -f "$out/unchanged.rpt" ]; then
  echo "views_bad: FAIL, the unchanged view was not checked"
  exit 1
fi
if grep -q "^  ref_i\[0\] *setup *core_clk *rise *rise" "$out/unchanged.rpt"; then
  echo "views_bad: FAIL, the unchanged view already misses on ref_i[0]"
  exit 1
fi
if check "$out/shifted.lib" shifted; then
  echo "views_bad: FAIL, a view with a shifted arc passed"
  exit 1
fi
if ! grep "^  ref_i\[0\] *setup *core_clk *rise *rise" "$out/shifted.rpt"; then
  cat "$out/shifted.rpt"
  echo "views_bad: FAIL, the check missed the shifted arc on ref_i[0]"
  exit 1
fi
# The func view read in the test modes. In capture mode test_mode takes
# core_rst_n past the synchronizers to every core register, and in shift
# mode scan_en is timed, which the func view holds at 0.
if check "$view" capture_by_func capture; then
  echo "views_bad: FAIL, the func view passed in capture mode"
  exit 1
fi
if ! grep -q -E "^  core_rst_n +setup " "$out/capture_by_func.rpt"; then
  cat "$out/capture_by_func.rpt"
  echo "views_bad: FAIL, the func view in capture mode missed no core_rst_n setup arc"
  exit 1
fi
if check "$view" shift_by_func shift; then
  echo "views_bad: FAIL, the func view passed in shift mode"
  exit 1
fi
if ! grep -q -E "^  scan_en +(setup|hold) " "$out/shift_by_func.rpt"; then
  cat "$out/shift_by_func.rpt"
  echo "views_bad: FAIL, the func view in shift mode missed no scan_en arc"
  exit 1
fi
echo "views_bad: PASS, a missing view, an unknown line, the tool's own model, a shifted arc and the func view in capture and shift mode each fail"
