#!/usr/bin/env bash
# =============================================================================
# handoff.sh : collect and list the hand-off views of both levels
# =============================================================================

set -u
cd "$(dirname "$0")/.."
build=${HANDOFF_BUILD:-build}
out=${HANDOFF_OUT:-$build/handoff}
run=${RUN:-unrecorded}
corners="slow typ fast"
rm -rf "$out"
mkdir -p "$out"
missing=0
taken=()

# Copy one built file; a missing or empty one is reported and fails the target
take() {
  local from=$1
  local to=$2
  mkdir -p "$(dirname "$out/$to")"
  if [ -s "$from" ]; then
    cp "$from" "$out/$to"
    taken+=("$to")
  else
    echo "handoff: missing $from"
    missing=$((missing + 1))
  fi
}

# Every view of one design: take_level FOLDER DESIGN BUILT
take_level() {
  local folder=$1
  local design=$2
  local built=$3
  local views=$built/views
  local to=$folder/$design
  take "$built/final.gds"            "$to/$design.gds"
  take "$views/$design.v"            "$to/$design.v"
  take "$views/$design.lef"          "$to/$design.lef"
  take "$views/${design}_pins.txt"   "$to/${design}_pins.txt"
  for corner in $corners; do
    take "$views/${design}_$corner.lib"  "$to/${design}_$corner.lib"
    take "$views/${design}_$corner.spef" "$to/${design}_$corner.spef"
  done
  for mode in func shift; do
    take "$views/${design}_$mode.sdc"  "$to/${design}_$mode.sdc"
  done
  take "$views/${design}_sdc_check.txt" "$to/${design}_sdc_check.txt"
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
take_level frozen plj_slice "$build/plj_slice"
take_level frozen plj_top   "$build/plj_top"
take_level eco    plj_slice "$build/plj_slice_eco"
take_level eco    plj_top   "$build/plj_top_eco"

# -----------------------------------------------------------------------------
# Slice views inside the top's
# -----------------------------------------------------------------------------
# Each corner of the top's views records the slice Liberty and LEF that it
# was made with. They must be the slice views handed off beside it.
made_with=()
for folder in frozen eco; do
  case $folder in
    frozen) top_views=$build/plj_top/views ;;
    eco)    top_views=$build/plj_top_eco/views ;;
  esac
  for corner in $corners; do
    record=$top_views/slice_views_$corner.txt
    if [ ! -s "$record" ]; then
      echo "handoff: missing $record"
      missing=$((missing + 1))
      continue
    fi
    for file in plj_slice_$corner.lib plj_slice.lef; do
      used=$(awk -v name="$file" '{ n = split($2, part, "/") } part[n] == name { print $1 }' "$record")
      given=$out/$folder/plj_slice/$file
      if [ -z "$used" ]; then
        echo "handoff: $record names no $file"
        missing=$((missing + 1))
      elif [ ! -f "$given" ]; then
        continue
      elif [ "$used" != "$(sha256sum < "$given" | cut -d' ' -f1)" ]; then
        echo "handoff: $folder/plj_top, $corner corner, was made with another $file than $folder/plj_slice holds"
        missing=$((missing + 1))
      else
        made_with+=("$(printf "%-15s %-4s  %s  %s" "$folder/plj_top" "$corner" "$used" "$folder/plj_slice/$file")")
      fi
    done
  done
done

if [ $missing -ne 0 ]; then
  echo "handoff: FAIL, $missing files missing or mismatched; no manifest written"
  exit 1
fi

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
commit=$(git rev-parse HEAD 2> /dev/null) || { echo "handoff: FAIL, no commit to record"; exit 1; }
if [ -n "$(git status --porcelain 2> /dev/null)" ]; then
  commit=$commit-dirty
fi

{
  echo "# Leeway-PLJ hand-off views"
  echo "# commit  $commit"
  echo "# run     $run"
  echo "# made    $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "#"
  echo "# Slice views that the top's views were made with (top, corner, SHA-256, slice view):"
  for line in "${made_with[@]}"; do
    echo "#   $line"
  done
  echo "#"
  echo "# SHA-256 and file, relative to this folder"
  (cd "$out" && sha256sum "${taken[@]}")
} > "$out/manifest.txt"

# -----------------------------------------------------------------------------
# README
# -----------------------------------------------------------------------------
cat > "$out/README.md" << EOF
# Leeway-PLJ hand-off views

Leeway-PLJ is one top level, \`plj_top\`, around four copies of the hardened slice \`plj_slice\`. This
folder holds the views of both levels as frozen (\`frozen/\`) and after the late kit update, which was taken
as an ECO on each level (\`eco/\`). They were collected at commit \`$commit\` by run \`$run\`.
\`manifest.txt\` lists every file with its SHA-256.

## 1 Views

Each level's folder holds the views below, where NAME is \`plj_slice\` or \`plj_top\`.

| File | Contents |
|---|---|
| NAME.gds | layout |
| NAME.v | netlist of the routed layout |
| NAME.lef | abstract |
| NAME_pins.txt | every signal pin: side, index along the side from west or south, name, layer, x and y in um |
| NAME_slow.lib, NAME_typ.lib, NAME_fast.lib | timing model of each corner, written in a session with that corner alone, from the functional constraints without driving cells |
| NAME_slow.spef, NAME_typ.spef, NAME_fast.spef | parasitics of each corner |
| NAME_func.sdc, NAME_shift.sdc | stand-alone constraints of the functional and scan shift modes |
| NAME_sdc_check.txt | worst slacks of the routed layout under these constraints and under the project's own |

## 2 Corners

The corners are the following. The capacitance of the extraction with the kit's nominal rules is scaled
as given.

| Corner | Cells | SRAMs | Capacitance |
|---|---|---|---|
| slow | 1.08 V, 125 C | 1.08 V, 125 C | x 1.12 |
| typ | 1.20 V, 25 C | 1.20 V, 25 C | x 1.00 |
| fast | 1.32 V, -40 C | 1.32 V, -55 C | x 0.88 |

In \`eco/\` the cells and wires are those of the updated kit, and the parasitics were extracted from the
final DEF in the way that sign-off extracts them.

## 3 The slice at the top

At the top the slices are the hardened block, so the top's netlist, abstract, timing models and
parasitics hold each slice as one instance of \`plj_slice\`. The top's views in \`frozen/\` were made with
the slice views in \`frozen/plj_slice/\`, and those in \`eco/\` with the slice views in \`eco/plj_slice/\`.
The manifest gives the SHA-256 of the slice Liberty and LEF that each corner of the top read. Flat timing
takes the slice's netlist and parasitics under each of the four instances.

## 4 Constraints

The project's port budgets count from the clock arrival at the register nearest the mean arrival of each
clock. Here that arrival is written in as a number. Inputs take the late arrival at the slow corner for
their -max values and the early one at the fast corner for their -min values. Outputs take the arrival
that the worst output path of each clock sees, with the clock reconvergence credit that the project's
constraints give it. Setup is therefore to be checked at the slow corner and hold at the fast one.
NAME_sdc_check.txt shows that each mode's worst slack is the same under both sets of constraints, to
within 1 ps. A path bounded by set_max_delay -ignore_clock_latency (resets, scan ports, crossings between
clocks) can be timed more loosely here, by up to the clock arrival, and the comparison shows this only
where such a path has the worst slack.

## 5 Checking the files

From this folder, \`grep -v '^#' manifest.txt | sha256sum -c\` checks every file.
EOF

echo "handoff: ${#taken[@]} files in $out, commit $commit, run $run"
