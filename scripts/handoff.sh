#!/bin/sh
# ===========================================================================
# handoff.sh  Gathers the hand-off files of the final macro into one folder
# ===========================================================================
# Usage: make handoff. Copies, under the names that the integration notes
# (interface, hand-off files) give, the layout, abstract, timing views with
# their register-arrival files, netlists, parasitics, hand-off SDCs and the
# scan chain definition into HANDOFF_DIR, writes BUILD (the commit and tools
# that built them) and SHA256SUMS, and fails on any missing or empty file.
set -eu
top=$DESIGN_TOP
out=$HANDOFF_DIR
rm -rf "$out"
mkdir -p "$out"

commit=$(git rev-parse HEAD)
commit_time=$(git log -1 --format=%ct HEAD)

take() {
  if [ ! -s "$1" ]; then
    echo "handoff: $1 is missing or empty"
    exit 1
  fi
  cp "$1" "$out/$2"
}

take "$BUILD_DIR/final/${DESIGN_NAME}_final.gds" "$top.gds"
take "$VIEW_DIR/$top.lef" "$top.lef"
for corner in ss tt ff; do
  for view in ${top}_$corner ${top}_shift_$corner ${top}_capture_$corner; do
    take "$VIEW_DIR/$view.lib" "$view.lib"
    take "$VIEW_DIR/$view.arrival" "$view.arrival"
  done
  take "$VIEW_DIR/${top}_$corner.spef" "${top}_$corner.spef"
done
take "$BUILD_DIR/final/${DESIGN_NAME}_final.v" "$top.v"
take "$BUILD_DIR/final/${DESIGN_NAME}_final_pg.v" "${top}_pg.v"
for mode in func shift capture; do
  for corner in ss tt ff; do
    take "$HANDOFF_SDC_DIR/${top}_${mode}_$corner.sdc" "${top}_${mode}_$corner.sdc"
  done
done
take "$BUILD_DIR/final/${DESIGN_NAME}_chains.txt" "${top}_chains.txt"

# write_spef stamps each file with the time of writing. The copies take the
# commit's time instead, so that one layout always gives the same checksums.
spef_date=$(LC_ALL=C date -u -d "@$commit_time" '+%H:%M:%S %A %B %d, %Y')
for corner in ss tt ff; do
  spef=$out/${top}_$corner.spef
  sed -i "1,20s/^\*DATE \".*\"\$/*DATE \"$spef_date\"/" "$spef"
  head -n 20 "$spef" | grep -qxF "*DATE \"$spef_date\"" || { echo "handoff: no *DATE line in $spef"; exit 1; }
done

# Each netlist holds the top module, and only the one with supply pins has them
for netlist in "$top.v" "${top}_pg.v"; do
  grep -q "^module $top" "$out/$netlist" || { echo "handoff: $netlist has no module $top"; exit 1; }
done
grep -q "VDD" "$out/${top}_pg.v" || { echo "handoff: ${top}_pg.v has no supply pins"; exit 1; }

# BUILD carries the commit's time, not the time of writing, for the same
# reason
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi
{
  echo "# BUILD  Written by scripts/handoff.sh (make handoff)"
  echo "commit    $commit"
  echo "committed $(date -u -d "@$commit_time" '+%Y-%m-%d %H:%M UTC')"
  echo "openroad  $(openroad -version 2>/dev/null | head -1)"
  echo "yosys     $(yosys -V 2>/dev/null | head -1)"
  echo "klayout   $(klayout -v 2>/dev/null | head -1)"
  echo "signoff   $(signoff --version 2>/dev/null | head -1)"
} > "$out/BUILD"

(cd "$out" && sha256sum $(ls | grep -v '^SHA256SUMS$') > SHA256SUMS)
echo "handoff: $(ls "$out" | wc -l) files in $out"
cat "$out/SHA256SUMS"
