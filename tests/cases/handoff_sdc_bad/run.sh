#!/usr/bin/env bash
# =============================================================================
# run.sh : the hand-off constraints' comparison fails on each bad input
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SDC_CHECK_BUILD:-$root/build/checks/handoff_sdc_bad}
slice=$root/build/plj_slice
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
failures=0

rm -rf "$build"
mkdir -p "$build"

# The routed slice and its views, as make slice leaves them
compare() {
  "$root/scripts/handoff_sdc" --design plj_slice --db "$slice/final.odb" \
    --slow-libs "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
                "$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
    --fast-libs "$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" \
                "$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" \
    --slow-spef "$slice/views/plj_slice_slow.spef" --fast-spef "$slice/views/plj_slice_fast.spef" \
    --mode func="$root/constraints/plj_slice_func.sdc" "$@"
}

# One bad input: expect the exit code and a line of the output
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  compare --out "$build/$name" "$@" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$code" ] && grep -q -- "$pattern" "$build/$name.log"; then
    echo "handoff_sdc_bad: $name fails as it must (exit $status)"
  else
    echo "handoff_sdc_bad: FAIL, $name gave exit $status, expected $code with '$pattern'"
    tail -n 8 "$build/$name.log"
    failures=$((failures + 1))
  fi
}

# -----------------------------------------------------------------------------
# Good input
# -----------------------------------------------------------------------------
compare --out "$build/derived" > "$build/derived.log" 2>&1
status=$?
derived=$build/derived/plj_slice_func.sdc
if [ $status -ne 0 ] || [ ! -s "$derived" ]; then
  echo "handoff_sdc_bad: the derived constraints do not pass (exit $status, log $build/derived.log)"
  tail -n 8 "$build/derived.log"
  exit 2
fi
echo "handoff_sdc_bad: derived constraints pass"

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Budgets counted from the ideal clock edge, the arrivals left out
sed 's|^source /opt/signoff/sdc.tcl$|proc at_mean_arrival {clock} { list -clock $clock }|' \
  "$root/constraints/plj_slice_func.sdc" > "$build/no_arrival.sdc"
grep -q "^proc at_mean_arrival" "$build/no_arrival.sdc" || { echo "handoff_sdc_bad: could not plant the bad input"; exit 2; }
expect no_arrival 1 "func   setup  slow   all .*DIFFERS" --check func="$build/no_arrival.sdc"

# Every input budget 2 ps late, just beyond the tolerance
awk '/^set_input_delay / { for (i = 1; i < NF; i++) if ($i == "-max" || $i == "-min") { $(i + 1) = sprintf("%.4f", $(i + 1) + 0.002); break } }
     { print }' "$derived" > "$build/late_inputs.sdc"
cmp -s "$derived" "$build/late_inputs.sdc" && { echo "handoff_sdc_bad: could not plant the bad input"; exit 2; }
expect late_inputs 1 "handoff_sdc: FAIL, plj_slice" --check func="$build/late_inputs.sdc"

# Fast parasitics absent
expect no_spef 2 "missing .*absent.spef" --fast-spef "$build/absent.spef"

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "handoff_sdc_bad: PASS, every bad input fails"
