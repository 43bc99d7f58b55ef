# =============================================================================
# detail_route.tcl : detailed routing of the nets an ECO round changed
# =============================================================================

source eco/plj_slice/setup.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_FROM)

# Wires that still serve are kept; the router takes the new guides
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer $signal_top \
  -output_drc $results/reports/$::env(ECO_TO)_drc.rpt -verbose 1]
file mkdir $results/reports
detailed_route {*}$route_options

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Rerouted long nets can break the rule again. Each round adds diodes and
# routes their nets again.
set round 0
while {[set antennas [check_antennas]] && $round < 4} {
  puts "eco_route: round $round, $antennas antenna violations"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_options
  incr round
}
puts "eco_route: $antennas antenna violations left"

set markers [drc_markers $results/reports/$::env(ECO_TO)_drc.rpt]
puts "eco_route: $markers router violations left"

global_connect
save_stage $::env(ECO_TO)
