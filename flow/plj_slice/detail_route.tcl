# =============================================================================
# detail_route.tcl : detailed routing on Metal1 to Metal5
# =============================================================================

source flow/plj_slice/setup.tcl
source flow/plj_slice/route.tcl

set ::clock_tree_built 1
load_stage global_route

# No signal above Metal5: TopMetal1 and TopMetal2 belong to the grid and
# to the top level's wires over the slice.
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $results/reports/detail_route_drc.rpt -verbose 1]
file mkdir $results/reports
detailed_route {*}$route_options

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The global routes showed none, but detailed wires can differ. Each round
# adds diodes and routes their nets again.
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
# A knot at the SRAM pin edges can stay through any number of calls. Its
# cells move a row, or away from the SRAM where they drive or take its pins,
# and its nets are routed again; every other cell and wire stays.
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
