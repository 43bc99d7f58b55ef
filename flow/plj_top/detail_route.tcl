# =============================================================================
# detail_route.tcl : detailed routing on Metal1 to TopMetal1
# =============================================================================

source flow/plj_top/setup.tcl
source flow/plj_slice/route.tcl

set ::clock_tree_built 1
load_stage global_route
slice_gates_on_every_layer

route_settings

# TopMetal2 belongs to the grid alone
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $results/reports/detail_route_drc.rpt -verbose 1]
file mkdir $results/reports
detailed_route {*}$route_options

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
set round 0
while {[set antennas [check_antennas]] && $round < 4} {
  puts "detail_route: round $round, $antennas antenna violations"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_options
  incr round
}
puts "detail_route: $antennas antenna violations left"

# -----------------------------------------------------------------------------
# Last violations
# -----------------------------------------------------------------------------
# Cells of the nets in a knot move a row and those nets are routed again;
# every other cell and wire stays.
set round 0
while {[set markers [drc_markers $results/reports/detail_route_drc.rpt]] && $round < 3} {
  global_route -start_incremental
  set touched [move_net_cells [marker_nets $results/reports/detail_route_drc.rpt]]
  global_route -end_incremental
  puts "detail_route: round $round, $markers router violations, [llength $touched] nets routed again"
  detailed_route {*}$route_options
  incr round
}
puts "detail_route: $markers router violations left"

save_stage detail_route
