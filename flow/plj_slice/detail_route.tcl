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
# The SRAM view's Metal1 obstruction covers the whole macro and takes the
# layer's least spacing, 0.18 um, but the macro's own Metal1 reaches its
# edge in wide shapes, against which the kit's rule M1.e asks 0.22 um over
# a parallel run of more than 1 um. In run R48 a tie cell's wire ran 0.18 um
# from an SRAM's edge for 1.42 um, which only the kit's deck found. A
# Metal1 obstruction 0.3 um wide round each SRAM keeps wires off that band;
# the SRAM pins are on Metal2.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(0.3 * $dbu)}]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set bands 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach {a b c d} [list [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}] \
                          $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}] \
                          $x0 [expr {$y0 - $band}] $x1 $y0 \
                          $x0 $y1 $x1 [expr {$y1 + $band}]] {
    odb::dbObstruction_create [ord::get_db_block] $metal1 $a $b $c $d
    incr bands
  }
}
puts "detail_route: $bands Metal1 bands round the SRAMs"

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
