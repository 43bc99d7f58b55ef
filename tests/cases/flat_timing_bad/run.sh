#!/usr/bin/env bash
# =============================================================================
# run.sh : flat timing fails on each bad input
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FLAT_BUILD:-$root/build/checks/flat_bad}
views=$root/build/plj_slice/views
failures=0

rm -rf "$build"
mkdir -p "$build"

# One bad input: expect the exit code and a line of the output
level=slice
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  env FLAT_BUILD="$build/$name" "$@" "$root/scripts/flat_timing" "$level" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$code" ] && grep -q "$pattern" "$build/$name.log"; then
    echo "flat_timing_bad: $name fails as it must (exit $status)"
  else
    echo "flat_timing_bad: FAIL, $name gave exit $status, expected $code with '$pattern'"
    tail -n 8 "$build/$name.log"
    failures=$((failures + 1))
  fi
}

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Core clock period cut from 8.5 ns to 5 ns
sed 's/-period 8\.5 /-period 5.0 /' "$root/constraints/plj_slice_func.sdc" > "$build/period_cut.sdc"
grep -q -- "-period 5.0 " "$build/period_cut.sdc" || { echo "flat_timing_bad: could not cut the period"; exit 2; }
expect period_cut 1 "negative setup slack in func at slow" FLAT_SDC_FUNC="$build/period_cut.sdc"

# Output budgets dropped, leaving the output ports unconstrained
grep -v "^set_output_delay" "$root/constraints/plj_slice_func.sdc" > "$build/no_outputs.sdc"
expect no_outputs 1 "missing set_output_delay" FLAT_SDC_FUNC="$build/no_outputs.sdc"

# Every tenth net left out of the slow parasitics
awk '/^\*D_NET / { net++ } net % 10 == 1 && /^\*D_NET /, /^\*END/ { next } { print }' \
  "$views/plj_slice_slow.spef" > "$build/missing_nets.spef"
expect missing_nets 1 "unannotated and .* partly annotated drivers in func at slow" FLAT_SPEF_SLOW="$build/missing_nets.spef"

# Fast parasitics absent
expect no_spef 2 "missing .*absent.spef" FLAT_SPEF_FAST="$build/absent.spef"

# Timer absent
expect no_timer 2 "timer .* not found" TIMER_CMD="no_such_timer -exit"

# -----------------------------------------------------------------------------
# Bad input at the top
# -----------------------------------------------------------------------------
# Core clock period cut from 8.5 ns to 5 ns, which the register paths at the top
# must show
level=top
sed 's/-period 8\.500 /-period 5.000 /' "$root/constraints/plj_top_func.sdc" > "$build/top_period_cut.sdc"
grep -q -- "-period 5.000 " "$build/top_period_cut.sdc" || { echo "flat_timing_bad: could not cut the top's period"; exit 2; }
expect top_period_cut 1 "negative register setup slack in func at slow" FLAT_SDC_FUNC="$build/top_period_cut.sdc"

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "flat_timing_bad: PASS, every bad input fails"
