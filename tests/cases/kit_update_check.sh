#!/bin/sh
# =============================================================================
# kit_update_check.sh : the kit update refuses a banned cell or a missed value
# =============================================================================

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
work=$(mktemp -d) || exit 1
trap 'rm -rf "$work"' EXIT
copy=$work/ihp-sg13g2
slow=$copy/lib/sg13g2_stdcell_slow_1p08V_125C.lib

fail() {
  echo "kit_update_check: FAIL $1"
  exit 1
}

# Clean update of the installed kit
python3 scripts/kit_update.py --platform "$platform" --out "$copy" > "$work/apply.log" 2>&1 \
  || { cat "$work/apply.log"; fail "update of the installed kit"; }

# A banned cell left in the slow Liberty, before the library's closing brace
python3 - "$slow" tests/cases/kit_update_banned_cell.lib <<'PYTHON' || fail "could not plant the banned cell"
import sys
text = open(sys.argv[1]).read()
end = text.rstrip().rfind("}")
open(sys.argv[1], "w").write(text[:end] + open(sys.argv[2]).read() + text[end:])
PYTHON
if python3 scripts/kit_update.py --platform "$platform" --out "$copy" --check-only > "$work/banned.log" 2>&1; then
  fail "a banned cell in the slow Liberty passed"
fi
grep -q "banned cell sg13g2_xnor2_1" "$work/banned.log" || fail "the banned cell was not named"

# A capacitance left at the kit's value
python3 scripts/kit_update.py --platform "$platform" --out "$copy" > "$work/apply.log" 2>&1 || fail "second update"
cp "$platform/setRC.tcl" "$copy/setRC.tcl" || fail "could not restore setRC.tcl"
if python3 scripts/kit_update.py --platform "$platform" --out "$copy" --check-only > "$work/value.log" 2>&1; then
  fail "an unraised capacitance passed"
fi
grep -q "setRC.tcl: Metal2 capacitance" "$work/value.log" || fail "the unraised value was not named"

echo "kit_update_check: PASS"
