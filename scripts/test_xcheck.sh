#!/usr/bin/env bash
# =============================================================================
# test_xcheck.sh : X check against RTL with an unreset register
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}/fault
patch_file=$root/tests/cases/xcheck_unreset/ingress_unreset.patch

rm -rf "$build"
mkdir -p "$build"
cp -r "$root/rtl" "$build/rtl"
if ! patch -p1 -d "$build" --quiet < "$patch_file"; then
  echo "test_xcheck: FAIL, $patch_file does not apply to rtl/"
  exit 2
fi

XCHECK_BUILD=$build "$root/scripts/xcheck.sh" "$build/rtl"
status=$?
if [ $status -eq 1 ] && grep -q "^xcheck: unknown raid_in_ready" "$build/xcheck.log"; then
  echo "test_xcheck: PASS, the unreset ingress ready register shows as an unknown raid_in_ready"
  exit 0
fi
echo "test_xcheck: FAIL, expected exit 1 with an unknown raid_in_ready, got $status"
exit 1
