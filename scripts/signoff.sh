#!/usr/bin/env bash
# =============================================================================
# signoff.sh : every level to GDS, the sign-off command and the own checks
# =============================================================================

set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
missed=()

# One named step; a failure is counted and the next step still runs
step() {
  local name=$1
  shift
  echo "== $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 3 "$out/$name.log" | sed 's/^/   /'
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "   FAIL, exit $status"
  fi
}

# -----------------------------------------------------------------------------
# Layouts: frozen design, then the kit update as ECOs
# -----------------------------------------------------------------------------
step build_slice   make slice
step build_top     make top-report top-gds top-routed-report top-check
step kit_update    make kit-update
step eco_slice     make eco-slice eco-slice-views
step eco_top       make eco-top

# -----------------------------------------------------------------------------
# The sign-off command, one whole run at a time, slice before top
# -----------------------------------------------------------------------------
step signoff_slice     signoff run signoff/plj_slice.toml
step signoff_top       signoff run signoff/plj_top.toml
step signoff_slice_eco signoff run signoff/plj_slice_eco.toml
step signoff_top_eco   signoff run signoff/plj_top_eco.toml

# -----------------------------------------------------------------------------
# The project's own checks
# -----------------------------------------------------------------------------
step floorplan_slice   python3 scripts/check_floorplan.py slice build/plj_slice/final.def
step floorplan_top     python3 scripts/check_floorplan.py top build/plj_top/final.def --lef build/plj_slice/views/plj_slice.lef
step scan_slice        make scan-flush
step scan_top          make scan-flush-top
step flat_slice        make flat-timing
step flat_top          make flat-timing-top
step xcheck            make xcheck
step bad_inputs        make test-checks test-scan-flat

echo
if [ $failed -ne 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
