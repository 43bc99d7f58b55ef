# =============================================================================
# place.tcl : repair and detailed placement of the top
# =============================================================================

source flow/plj_top/setup.tcl
load_stage scan_stitch

set_routing_layers -signal Metal2-TopMetal1
estimate_parasitics -placement

# =============================================================================
# Ports and electrical repair
# =============================================================================

# Every port meets a buffer first. Those of the RAID ports stand in the
# north band, right under their pins.
buffer_ports
set block [ord::get_db_block]
set band  [$block findGroup north_band]
foreach bterm [$block getBTerms] {
  if {![string match raid_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      $band addInst $inst
      lassign [$bterm getFirstPinLocation] ok x y
      $inst setLocation $x [expr {$y - 5000}]
    }
  }
}
puts "place: [llength [$band getInsts]] RAID port buffers in the north band"

repair_design

detailed_placement

# =============================================================================
# Timing repair
# =============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement

# Long wires between the slices, the sequencer and the AXI master read up to
# 1 ns slower on global routes than the placement estimate has them, so the
# stage ends with a repair on global-route parasitics
route_settings
global_route -allow_congestion
estimate_parasitics -global_routing
puts [format "place: setup WNS %.3f ns at the slow corner on global routes, before their repair" \
  [worst_slack -max {*}[hook_corner_report slow]]]
repair_timing -setup -setup_margin 0.3
detailed_placement
check_placement -verbose

save_stage place
