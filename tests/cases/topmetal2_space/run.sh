#!/bin/sh
# =============================================================================
# run.sh : the TopMetal2 wide-line deck flags a close pair and passes the rest
# =============================================================================
# Two small layouts are drawn on TopMetal2. The bad one holds three pairs
# that break TM2.bR, each over 100 um: two 6 um lines 4 um apart, a 6 um line
# 4 um above a 2 um one, and a 2 um line 4 um below a 6 um one that has a
# narrow tab on its far side. The good one holds a pair of 6 um lines 5 um
# apart, a pair of 5 um lines 4 um apart, a pair of 6 um lines 4 um apart
# over 50 um and a pair of 2 um lines 4 um apart, none of which breaks it.

deck=signoff/decks/topmetal2_space.drc
work=$(mktemp -d) || exit 1
trap 'rm -rf "$work"' EXIT

fail() {
  echo "topmetal2_space: FAIL $1"
  exit 1
}

# Each line: x0 y0 x1 y1 in um
draw() {
  "${PYTHON_EXE:-python3}" - "$1" <<'PYTHON' || fail "could not draw $1"
import sys
import klayout.db as db
name, boxes = sys.argv[1], {
    "bad":  [(0, 0, 100, 6), (0, 10, 100, 16),
             (0, 40, 100, 46), (0, 50, 100, 52),
             (0, 80, 100, 82), (0, 86, 100, 92), (0, 92, 20, 100)],
    "good": [(0, 0, 100, 6), (0, 11, 100, 17),
             (0, 40, 100, 45), (0, 49, 100, 54),
             (0, 80, 50, 86), (0, 90, 50, 96),
             (0, 120, 100, 122), (0, 126, 100, 128)],
}[sys.argv[1].rsplit("/", 1)[-1]]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TM2TEST")
metal = layout.layer(134, 0)
for box in boxes:
    top.shapes(metal).insert(db.DBox(*box))
layout.write(sys.argv[1] + ".gds")
PYTHON
}

# Markers of TM2.bR in one layout's report
markers() {
  klayout -b -r "$deck" -rd input="$1.gds" -rd report="$1.lyrdb" -rd top_cell=TM2TEST > "$1.log" 2>&1 \
    || { cat "$1.log"; fail "the deck did not run on $1"; }
  [ -f "$1.lyrdb" ] || fail "no report for $1"
  grep -q "<name>'\{0,1\}TM2.bR'\{0,1\}</name>" "$1.lyrdb" || fail "the report for $1 holds no TM2.bR rule"
  grep -c "<category>'\{0,1\}TM2.bR'\{0,1\}</category>" "$1.lyrdb" || true
}

draw "$work/bad"
draw "$work/good"
bad=$(markers "$work/bad") || { echo "$bad"; exit 1; }
good=$(markers "$work/good") || { echo "$good"; exit 1; }
echo "topmetal2_space: $bad markers in the bad layout, $good in the good one"
[ "$bad" -eq 3 ] || fail "$bad markers where three pairs break the rule"
[ "$good" -eq 0 ] || fail "a layout within the rule was flagged"
echo "topmetal2_space: pass"
