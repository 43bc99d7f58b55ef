# =============================================================================
# detail_route.tcl : detailed routing of the nets an ECO round changed
# =============================================================================

source eco/plj_top/setup.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
slice_gates_on_every_layer
route_settings

# Wires that still serve are kept; the router takes the new guides
set report $results/reports/$::env(ECO_TO)_drc.rpt
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer $signal_top -output_drc $report -verbose 1]
file mkdir $results/reports
detailed_route {*}$route_options

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
set round 0
while {[set antennas [check_antennas]] && $round < 4} {
  puts "eco_route: round $round, $antennas antenna violations"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_options
  incr round
}
puts "eco_route: $antennas antenna violations left"

# -----------------------------------------------------------------------------
# Last violations
# -----------------------------------------------------------------------------
# The nets of a knot lose their wires and are routed again. Unlike the
# frozen flow, no cell moves, so that the frozen placement stands.
set round 0
while {[set markers [drc_markers $report]] && $round < 2} {
  global_route -start_incremental
  set nets [marker_nets $report]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco_route: round $round, $markers router violations, [llength $nets] nets routed again"
  detailed_route {*}$route_options
  incr round
}
puts "eco_route: $markers router violations left"

global_connect
save_stage $::env(ECO_TO)
