# =============================================================================
# pdn.tcl : slice power grid with TopMetal1 supply pins
# =============================================================================

source flow/plj_slice/setup.tcl

load_stage scan_swap

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Metal1 rails, TopMetal1 straps over the whole core (the supply pins), and
# Metal5 straps in the north and south bands alone, clear of the SRAM zone
# where Metal5 carries the signals that cross the SRAMs.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 10.0

# Metal5 straps lie midway between two Metal1 rails, so that they leave the
# stacked vias from the rails to TopMetal1 clear. Pitch and pair spacing
# are whole rows (3.78 um); the offset names the strap's centre line. A strap
# wider than 1.4 um crowds those vias and leaves rails unconnected.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
set sram_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set row       3.78
set m5_width  1.4
set m5_pitch  [expr {14 * $row}]
set m5_space  [expr {7 * $row - $m5_width}]
set m5_centre [expr {$row / 2.0}]

set north_offset [expr {ceil(($sram_top - $core_y0 + 6.0) / $row) * $row + $m5_centre}]
set north_count  [expr {int(($core_y1 - $core_y0 - $north_offset - $m5_space - 2 * $m5_width) / $m5_pitch) + 1}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing $m5_space -pitch $m5_pitch \
  -offset $north_offset -number_of_straps $north_count

set south_offset [expr {2 * $row + $m5_centre}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr {4 * $row - $m5_width}] \
  -pitch $m5_pitch -offset $south_offset -number_of_straps 1

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# Turned a quarter, the SRAMs' Metal4 supply straps run east to west; the
# TopMetal1 straps reach them through stacked vias.
define_pdn_grid -macro -name sram -cells $sram_master -orient {R90 R270} -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

save_stage pdn
