#!/usr/bin/env bash
# =============================================================================
# run.sh : the top's equivalence check fails on a changed gate and on a
# budget too short for the proof
# =============================================================================
# Environment: EQUIV_CMD (the check's command), NETLIST (the top's synthesized
# netlist) and what the command reads: TOP, RTL_FILES, STAGES, MACRO_LIBS_SLOW,
# CLOCKS, THREADS. EQUIV_BAD_BUILD is the work folder.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${EQUIV_BAD_BUILD:-$root/build/checks/equivalence_bad}
failures=0

fail() {
  echo "equivalence_bad: FAIL, $1"
  exit 1
}

for name in EQUIV_CMD NETLIST TOP RTL_FILES STAGES MACRO_LIBS_SLOW CLOCKS THREADS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -s "$NETLIST" ] || fail "missing $NETLIST"
rm -rf "$build"
mkdir -p "$build"

# One bad input: expect a failing exit code and the check's failure line
expect() {
  local name=$1 pattern=$2 netlist=$3
  shift 3
  env "$@" $EQUIV_CMD "$netlist" "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$build/$name.log"; then
    echo "equivalence_bad: $name fails as it must (exit $status): $(grep -- "$pattern" "$build/$name.log" | tail -n 1)"
  else
    echo "equivalence_bad: FAIL, $name gave exit $status, expected a failure with '$pattern'"
    tail -n 8 "$build/$name.log"
    failures=$((failures + 1))
  fi
}

# -----------------------------------------------------------------------------
# One gate changed: a two-input NAND becomes a NOR. The NAND is one that
# drives the data pin of a register behind an output port, where the
# difference shows within a few clocks, or else the netlist's first NAND.
# -----------------------------------------------------------------------------
python3 - "$NETLIST" "$build/gate_changed.v" > "$build/gate.txt" <<'PYTHON' || fail "no sg13g2_nand2_1 to change in $NETLIST"
import re
import sys

text = open(sys.argv[1]).read()
cells = [(m.start(1), m.group(1), m.group(2), dict(re.findall(r"\.(\w+)\(([^()]*)\)", m.group(3))))
         for m in re.finditer(r"\n  (sg13g2_\w+) (\S+)\s+\((.*?)\);", text, re.S)]
nands = {pins.get("Y", "").strip(): (start, name) for start, cell, name, pins in cells if cell == "sg13g2_nand2_1"}
if not nands:
    sys.exit(1)
chosen = None
for start, cell, name, pins in cells:
    if cell.startswith("sg13g2_dfrbpq") and re.fullmatch(r"[a-z_]+(\[\d+\])?", pins.get("Q", "").strip()):
        if pins.get("D", "").strip() in nands:
            chosen = nands[pins["D"].strip()] + (pins["Q"].strip(),)
            break
if chosen is None:
    chosen = min(nands.values()) + ("no output register",)
start, name, output = chosen
text = text[:start] + text[start:].replace("sg13g2_nand2_1", "sg13g2_nor2_1", 1)
open(sys.argv[2], "w").write(text)
print(f"{name} (before the register of {output})")
PYTHON
echo "equivalence_bad: gate $(cat "$build/gate.txt") changed from sg13g2_nand2_1 to sg13g2_nor2_1"
expect gate_changed "^equivalence: FAIL, not equivalent" "$build/gate_changed.v"

# -----------------------------------------------------------------------------
# The unchanged netlist with a wall-clock budget of 2 s
# -----------------------------------------------------------------------------
expect budget_short "^equivalence: FAIL, " "$NETLIST" EQUIV_BUDGET_S=2

[ $failures -eq 0 ] || exit 1
echo "equivalence_bad: pass"
