#!/usr/bin/env bash
# =============================================================================
# run.sh : the hand-off collector fails on a missing or foreign view
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(mktemp -d) || exit 2
trap 'rm -rf "$work"' EXIT
build=$work/build
failures=0

# A small stand-in for every view of the four designs
plant() {
  local built=$1
  local design=$2
  mkdir -p "$build/$built/views"
  echo "$built layout" > "$build/$built/final.gds"
  for file in $design.v $design.lef ${design}_pins.txt ${design}_func.sdc ${design}_shift.sdc \
              ${design}_sdc_check.txt ${design}_{slow,typ,fast}.lib ${design}_{slow,typ,fast}.spef; do
    echo "$built $file" > "$build/$built/views/$file"
  done
}
record() {
  local slice=$1
  local top=$2
  for corner in slow typ fast; do
    sha256sum "$build/$slice/views/plj_slice_$corner.lib" "$build/$slice/views/plj_slice.lef" \
      > "$build/$top/views/slice_views_$corner.txt"
  done
}
plant plj_slice plj_slice
plant plj_top plj_top
plant plj_slice_eco plj_slice
plant plj_top_eco plj_top
record plj_slice plj_top
record plj_slice_eco plj_top_eco

# One run of the collector: expect the exit code and a line of the output
expect() {
  local name=$1 code=$2 pattern=$3
  HANDOFF_BUILD=$build HANDOFF_OUT=$work/handoff RUN=test "$root/scripts/handoff.sh" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$code" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "handoff_missing: $name gives exit $status as it must"
  else
    echo "handoff_missing: FAIL, $name gave exit $status, expected $code with '$pattern'"
    tail -n 8 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# -----------------------------------------------------------------------------
# Complete set
# -----------------------------------------------------------------------------
expect complete 0 "handoff: 52 files in"
if [ -f "$work/handoff/manifest.txt" ] && (cd "$work/handoff" && grep -v '^#' manifest.txt | sha256sum -c --quiet) \
   && grep -q "^# run     test$" "$work/handoff/manifest.txt" \
   && grep -q "^# commit  [0-9a-f]\{40\}" "$work/handoff/manifest.txt" \
   && [ "$(grep -c "^#   frozen/plj_top" "$work/handoff/manifest.txt")" -eq 6 ]; then
  echo "handoff_missing: the manifest checks every file and names commit, run and slice views"
else
  echo "handoff_missing: FAIL, the manifest of the complete set is wrong"
  failures=$((failures + 1))
fi

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# The ECO top's typical parasitics absent
mv "$build/plj_top_eco/views/plj_top_typ.spef" "$work/saved.spef"
expect missing_spef 1 "missing $build/plj_top_eco/views/plj_top_typ.spef"
[ -f "$work/handoff/manifest.txt" ] && { echo "handoff_missing: FAIL, a manifest was written"; failures=$((failures + 1)); }
mv "$work/saved.spef" "$build/plj_top_eco/views/plj_top_typ.spef"

# The frozen slice's GDS empty
cp "$build/plj_slice/final.gds" "$work/saved.gds"
: > "$build/plj_slice/final.gds"
expect empty_gds 1 "missing $build/plj_slice/final.gds"
mv "$work/saved.gds" "$build/plj_slice/final.gds"

# The frozen slice's slow view written again after the top's views were made
echo "rewritten" >> "$build/plj_slice/views/plj_slice_slow.lib"
expect foreign_slice 1 "frozen/plj_top, slow corner, was made with another plj_slice_slow.lib"

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "handoff_missing: PASS, every bad input fails"
