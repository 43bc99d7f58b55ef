#!/usr/bin/env bash
# =============================================================================
# cut_link.sh : scan flush fails on a cut chain link
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SCAN_BUILD:-$root/build/checks/scan_cut}
netlist=${SCAN_NETLIST:-$root/build/plj_slice/views/plj_slice.v}
chains=${SCAN_CHAINS:-$root/build/plj_slice/scan_chains.txt}
cut_chain=2
cut_member=600

fail() {
  echo "cut_link: FAIL, $1"
  exit 1
}

[ -s "$netlist" ] || fail "missing $netlist"
[ -s "$chains" ] || fail "missing $chains"
rm -rf "$build"
mkdir -p "$build"

# -----------------------------------------------------------------------------
# Cut netlist
# -----------------------------------------------------------------------------
# The scan input of one flop in the middle of a chain is left open
flop=$(awk -v chain=$cut_chain -v member=$cut_member '
  /^chain / { current = $2; count = 0; next }
  current == chain && ++count == member { gsub(/\\/, "", $1); print $1; exit }' "$chains")
[ -n "$flop" ] || fail "no member $cut_member in chain $cut_chain of $chains"

FLOP=$flop awk '
  $1 ~ /^sg13g2_/ && ($2 == "\\" ENVIRON["FLOP"] || $2 == ENVIRON["FLOP"]) { inside = 1 }
  inside && /\.SCD\(/ { cut += sub(/\.SCD\([^)]*\)/, ".SCD()"); inside = 0 }
  { print }
  END { if (cut != 1) exit 1 }' "$netlist" > "$build/cut.v" || fail "could not cut the scan input of $flop"
echo "cut_link: scan input of $flop (chain $cut_chain, flop $cut_member) left open"

# -----------------------------------------------------------------------------
# Flush
# -----------------------------------------------------------------------------
SCAN_BUILD=$build/run SCAN_NETLIST=$build/cut.v SCAN_CHAINS=$chains "$root/scripts/scan_flush" slice
status=$?
log=$build/run/scan_flush.log
if [ $status -ne 1 ]; then
  fail "expected exit 1 from the cut netlist, got $status"
fi
if ! grep -q "^scan: chain $cut_chain length [0-9]* .* [1-9][0-9]* errors" "$log"; then
  fail "chain $cut_chain was not reported with errors"
fi
if grep "^scan: chain [0-9]* length" "$log" | grep -v "^scan: chain $cut_chain " | grep -qv " 0 errors$"; then
  fail "a chain other than $cut_chain was reported with errors"
fi

# A missing netlist must stop the check, never pass it
SCAN_BUILD=$build/missing SCAN_NETLIST=$build/absent.v SCAN_CHAINS=$chains "$root/scripts/scan_flush" slice
status=$?
[ $status -eq 2 ] || fail "expected exit 2 for a missing netlist, got $status"

echo "cut_link: PASS, the cut chain fails and the other chains shift"
