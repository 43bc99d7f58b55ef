# =============================================================================
# pdn.tcl : power grid of the top
# =============================================================================

source flow/plj_top/setup.tcl
load_stage scan_swap

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Slice columns and the north band, by query
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                          [expr {[$box yMax] / double($dbu)}]]
  }
}
set columns      [lsort -real -index 0 $columns]
lassign [lindex $columns 0] slice_x0 slice_x1 slice_top
set slice_pitch  [expr {[lindex $columns 1 0] - $slice_x0}]
set channel_mid  [expr {$slice_x1 + ($slice_pitch - ($slice_x1 - $slice_x0)) / 2.0}]
set die_top      [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_mid     [expr {($slice_top + $die_top) / 2.0}]

proc on_grid {value} {
  format %.3f [expr {round($value / 0.005) * 0.005}]
}

# TopMetal1 runs north to south. Its pitch divides the slice pitch, so one
# pair of straps stands in every channel and margin and ties the TopMetal2
# straps over the slices down to the strip. The others feed the rails of the
# strip and the north band, and cross the index SRAMs.
set top1_width   4.0
set top1_space   4.0
set top1_pitch   [on_grid [expr {$slice_pitch / round($slice_pitch / 60.0)}]]
set top1_pair    [expr {2 * $top1_width + $top1_space}]
set top1_offset  [on_grid [expr {fmod($channel_mid - $top1_pair / 2.0, $top1_pitch)}]]

# TopMetal2 runs east to west over the whole die and is the top's own supply
# layer. One pair of its straps lies in the north band. Straps wider than
# 5.0 um that run side by side for more than 50 um keep 5.0 um apart (the
# kit's recommended rule TM2.bR).
set top2_width   6.0
set top2_space   5.0
set top2_pitch   60.0
set top2_pair    [expr {2 * $top2_width + $top2_space}]
set top2_offset  [on_grid [expr {fmod($band_mid - $top2_pair / 2.0, $top2_pitch)}]]

puts [format "pdn: TopMetal1 pitch %.3f offset %.3f, TopMetal2 pitch %.3f offset %.3f um" \
  $top1_pitch $top1_offset $top2_pitch $top2_offset]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -spacing $top1_space \
  -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -spacing $top2_space \
  -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# =============================================================================
# Slices
# =============================================================================

# Their supply pins are TopMetal1 straps, joined from TopMetal2 alone
define_pdn_grid -name slices -macro -cells plj_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# =============================================================================
# Index SRAMs
# =============================================================================

# Their supply pins run upright on Metal4: Metal5 straps cross them and meet
# the TopMetal1 straps of the strip. The pitch of 48 um leaves three quarters
# of the Metal5 tracks over the SRAMs to the pass-through's middle segment,
# and still puts a strap of each rail over the periphery and array supplies.
define_pdn_grid -name srams -macro -cells $index_sram -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 48.0 -offset 8.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
