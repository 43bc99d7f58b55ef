#!/usr/bin/env bash
# =============================================================================
# ci.sh : the checks that run on every landing
# =============================================================================

set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=()

# One named step: its output goes to build/ci/NAME.log, its exit code decides
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local took=$(( $(date +%s) - start ))
  tail -n 4 "$out/$name.log" | sed 's/^/   /'
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "   pass ($took s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "   FAIL, exit $status ($took s)"
  fi
}

# -----------------------------------------------------------------------------
# Sign-off: lock, design, bench and mutants at both levels
# -----------------------------------------------------------------------------
step lock          signoff lock
step signoff_slice signoff run signoff/plj_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_slice
step signoff_top   signoff run signoff/plj_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

# -----------------------------------------------------------------------------
# Slice flow through global placement, equivalence and early sign-off
# -----------------------------------------------------------------------------
step slice_flow        make ci-slice slice-place
step slice_floorplan   python3 scripts/check_floorplan.py slice build/plj_slice/place.def
step slice_early       signoff run signoff/plj_slice.toml --early build/plj_slice/scan_stitch.def --out build/signoff/ci_slice_early

# -----------------------------------------------------------------------------
# Top synthesis, its equivalence with the RTL and early sign-off on its netlist
# -----------------------------------------------------------------------------
# The top is synthesized around the placed slice's views, not the routed one's
top_views=SLICE_VIEW_DIR=build/plj_slice/abstract
step top_synth       make slice-abstract top-synth $top_views
step top_equivalence make top-equivalence $top_views
step top_early       signoff run signoff/plj_top.toml --early build/plj_top/synth/plj_top.v -D slice_views=build/plj_slice/abstract --out build/signoff/ci_top_early

# -----------------------------------------------------------------------------
# Project checks and their failing cases
# -----------------------------------------------------------------------------
# The failing cases include the top's equivalence, on the same netlist
step xcheck      make xcheck
step test_checks make test-checks $top_views

echo
if [ $failed -ne 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
