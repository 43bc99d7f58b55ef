#!/usr/bin/env bash
# =============================================================================
# handoff.sh : collect the hand-off views of both levels
# =============================================================================

set -u
cd "$(dirname "$0")/.."
out=build/handoff
rm -rf "$out"
missing=0

# Copy one built file; a missing one is reported and fails the target
take() {
  local from=$1
  local to=$2
  mkdir -p "$(dirname "$to")"
  if [ -f "$from" ]; then
    cp "$from" "$to"
  else
    echo "handoff: missing $from"
    missing=$((missing + 1))
  fi
}

# -----------------------------------------------------------------------------
# Frozen design
# -----------------------------------------------------------------------------
f=$out/frozen
take build/plj_slice/final.gds                 $f/plj_slice/plj_slice.gds
take build/plj_slice/views/plj_slice.lef       $f/plj_slice/plj_slice.lef
take build/plj_slice/views/plj_slice.v         $f/plj_slice/plj_slice.v
take build/plj_slice/views/plj_slice_pins.txt  $f/plj_slice/plj_slice_pins.txt
for corner in slow typ fast; do
  take build/plj_slice/views/plj_slice_$corner.lib  $f/plj_slice/plj_slice_$corner.lib
  take build/plj_slice/views/plj_slice_$corner.spef $f/plj_slice/plj_slice_$corner.spef
done
take constraints/plj_slice_func.sdc            $f/plj_slice/plj_slice_func.sdc
take constraints/plj_slice_shift.sdc           $f/plj_slice/plj_slice_shift.sdc
take build/plj_top/final.gds                   $f/plj_top/plj_top.gds
take build/plj_top/final.v                     $f/plj_top/plj_top.v
take build/plj_top/final_slow.spef             $f/plj_top/plj_top_slow.spef
take build/plj_top/final_fast.spef             $f/plj_top/plj_top_fast.spef
take build/plj_top/pin_order.txt               $f/plj_top/plj_top_pins.txt
take constraints/plj_top_func.sdc              $f/plj_top/plj_top_func.sdc
take constraints/plj_top_shift.sdc             $f/plj_top/plj_top_shift.sdc

# -----------------------------------------------------------------------------
# After the late kit update
# -----------------------------------------------------------------------------
e=$out/eco
take build/plj_slice_eco/final.gds             $e/plj_slice/plj_slice.gds
take build/plj_slice_eco/views/plj_slice.lef   $e/plj_slice/plj_slice.lef
take build/plj_slice_eco/views/plj_slice.v     $e/plj_slice/plj_slice.v
for corner in slow typ fast; do
  take build/plj_slice_eco/views/plj_slice_$corner.lib $e/plj_slice/plj_slice_$corner.lib
done
take build/plj_top_eco/final.gds               $e/plj_top/plj_top.gds
take build/plj_top_eco/final.v                 $e/plj_top/plj_top.v

if [ $missing -ne 0 ]; then
  echo "handoff: $missing files missing"
  exit 1
fi
echo "handoff: views in $out"
