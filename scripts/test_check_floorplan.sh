#!/usr/bin/env bash
# =============================================================================
# test_check_floorplan.sh : floorplan check against a faulty slice
# =============================================================================

set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
case_dir=tests/cases/floorplan_bad
output=$(mktemp)
trap 'rm -f "$output"' EXIT
failures=0

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
"$python" scripts/check_floorplan.py slice $case_dir/slice_bad.def --flow $case_dir/flow > "$output" 2>&1
status=$?
cat "$output"

if [ $status -ne 1 ]; then
  echo "test: expected exit 1 on the faulty slice, got $status"
  failures=$((failures + 1))
fi
expected="orientation S1, keep-out S1 to S2, pins to the top, chain 3, signal layers"
if ! grep -q "missed: $expected\$" "$output"; then
  echo "test: expected exactly these misses: $expected"
  failures=$((failures + 1))
fi
for line in "^MISS  orientation S1 .* pins east, band B0 on its west" \
            "^MISS  keep-out S1 to S2 .* gap 3.00 um" \
            "^MISS  pins to the top .* slice_id\[0\] (north)" \
            "^MISS  chain 3 .* (a synchronizer first stage)"; do
  if ! grep -q "$line" "$output"; then
    echo "test: no line matching '$line'"
    failures=$((failures + 1))
  fi
done

# -----------------------------------------------------------------------------
# Unreadable input
# -----------------------------------------------------------------------------
"$python" scripts/check_floorplan.py slice $case_dir/missing.def --flow $case_dir/flow > "$output" 2>&1
status=$?
if [ $status -ne 2 ] || ! grep -q "^ERROR" "$output"; then
  echo "test: expected exit 2 and an error on a missing DEF, got $status"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "test_check_floorplan: FAIL ($failures)"
  exit 1
fi
echo "test_check_floorplan: PASS"
