#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : four-state simulation of plj_top after reset
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "xcheck: no RTL folder ${1:-}"; exit 2; }
build=${XCHECK_BUILD:-$root/build/xcheck}
sim_cmd=${SIM_CMD:?SIM_CMD must name the four-state simulator command (see tools/tools.mk)}
limit=${XCHECK_TIMEOUT:-900}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "xcheck: PDK_ROOT is not set"
  exit 2
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
command -v "${sim_cmd%% *}" > /dev/null || { echo "xcheck: simulator '${sim_cmd%% *}' not found"; exit 2; }

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
mkdir -p "$build"
files=$build/files.f
log=$build/xcheck.log
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$rtl_dir/plj_pkg.sv"
  ls "$rtl_dir"/*.sv | grep -v '/plj_pkg\.sv$'
  echo "$root/tests/xcheck/plj_xcheck_nv.sv"
  echo "$root/tests/xcheck/plj_xcheck_tb.sv"
} > "$files"
while read -r entry; do
  path=${entry#-v }
  case $path in +*) continue ;; esac
  [ -f "$path" ] || { echo "xcheck: missing $path"; exit 2; }
done < "$files"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
cd "$build"
timeout "$limit" $sim_cmd -f "$files" > "$log" 2>&1
status=$?
grep "^xcheck:" "$log"

# Exit 1 for an unknown output, 2 for a run that did not reach its end
if grep -q "^xcheck: unknown" "$log"; then
  echo "xcheck: FAIL, unknown control outputs (log $log)"
  exit 1
fi
if [ $status -eq 0 ] && grep -q "^xcheck: PASS" "$log"; then
  exit 0
fi
[ $status -eq 124 ] && echo "xcheck: timed out after $limit s"
tail -n 20 "$log"
echo "xcheck: did not complete (status $status, log $log)"
exit 2
