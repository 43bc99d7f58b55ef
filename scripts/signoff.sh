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
step eco_top       make eco-top eco-signoff-inputs

# -----------------------------------------------------------------------------
# The sign-off command, two whole runs at a time
# -----------------------------------------------------------------------------
# The top's LVS takes each slice as clean only from a passing deck run on
# the same GDS, so both slices go before both tops. Each run has four
# threads, and two fit the machine's memory side by side.
threads=${SIGNOFF_THREADS:-4}

# Two sign-off runs side by side, counted as two steps. Only a verdict of
# SIGNOFF PASS passes; an open item on the pending list does not.
pair() {
  local name
  for name in "$@"; do
    ( signoff run "signoff/plj_$name.toml" -j "$threads" > "$out/signoff_$name.log" 2>&1
      echo $? > "$out/signoff_$name.status" ) &
  done
  wait
  for name in "$@"; do
    echo "== signoff_$name"
    tail -n 3 "$out/signoff_$name.log" | sed 's/^/   /'
    if [ "$(cat "$out/signoff_$name.status" 2>/dev/null)" = 0 ] \
       && tail -n 1 "$out/signoff_$name.log" | grep -q "^SIGNOFF PASS"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      missed+=("signoff_$name")
      echo "   FAIL, exit $(cat "$out/signoff_$name.status" 2>/dev/null || echo none)"
    fi
  done
}

pair slice slice_eco
pair top top_eco

# -----------------------------------------------------------------------------
# The project's own checks
# -----------------------------------------------------------------------------
step floorplan_slice   python3 scripts/check_floorplan.py slice build/plj_slice/final.def
step floorplan_top     python3 scripts/check_floorplan.py top build/plj_top/final.def --lef build/plj_slice/views/plj_slice.lef
step floorplan_slice_eco make floorplan-check-eco-slice
step floorplan_top_eco   make floorplan-check-eco-top
step scan_slice        make scan-flush
step scan_top          make scan-flush-top
step flat_slice        make flat-timing
step flat_top          make flat-timing-top
step flat_top_eco      make flat-timing-eco-top
step equivalence_slice make slice-equivalence
step equivalence_top   make top-equivalence
step xcheck            make xcheck
step bad_inputs        make test-checks test-scan-flat test-handoff

echo
if [ $failed -ne 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
