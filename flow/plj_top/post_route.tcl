# =============================================================================
# post_route.tcl : hold repair of the routed top on extracted parasitics
# =============================================================================

source flow/plj_top/setup.tcl
source flow/plj_slice/route.tcl
source flow/plj_slice/clock.tcl
source flow/plj_top/clock.tcl

set ::clock_tree_built 1
read_db $results/clock_balance.odb
source $::env(RC_SETTINGS)
slice_gates_on_every_layer
set block [ord::get_db_block]

# Hold between the ring and the core registers in shift mode follows the
# balance of the routed trees, which global routes do not predict. It is
# repaired here in both modes on the extraction that the routed reports
# use. Port budgets count from the clock arrivals, so the parasitics are
# read before the constraints.
read_routed_parasitics clock_balance
read_constraints
add_shift_mode
foreach {scene corner} {shift_slow slow shift_fast fast} {
  read_spef {*}[hook_corner_load $scene] $results/clock_balance_$corner.spef
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $index_sram} {
    lappend srams $inst
  }
}
report_top_latencies $srams "of the balanced top"
puts [format "post_route: before repair, setup WNS %.3f ns, hold WNS %.3f ns over both modes and corners" \
  [worst_slack -max] [worst_slack -min]]

set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}

route_settings
global_route -start_incremental

# A few nets come out of the router with long detours: in this release's
# top with the walker's vector gates, a 681 um connection ran over and
# round the slices with 831 fF of wire, and its path missed the top's setup
# target at sign-off (+0.108 ns). A signal net whose extracted wire
# capacitance is over 300 fF and over three times what its pins' half
# perimeter needs at 0.2 fF a um (plus 100 fF) loses its wires here and is
# routed again with the repairs' nets.
proc rip_up_detours {} {
  set corner [sta::find_corner slow]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set half [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set timed [get_nets -quiet [$net getName]]
    if {$timed eq ""} continue
    set cap [expr {[$timed wire_capacitance $corner max] * 1e15}]
    if {$cap > 300 && $cap > 3 * 0.2 * $half + 100} {
      puts [format "post_route: %s, %.0f um of pins, %.0f fF of wire: routed again" [$net getName] $half $cap]
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "post_route: [rip_up_detours] detoured nets to route again"

set sram_clock_pins [lmap inst $srams { get_pins [$inst getName]/A_CLK }]
# The candidate floorplans route with more detours than their global
# routes showed, so slew and load are repaired again on the extraction,
# with room for the kit update's 10% and the ECO's reroutes
repair_design -slew_margin 60 -cap_margin 20 -match_cell_footprint

# The read port's nets from the walker to the slices route longer than
# their global routes (runs R33 h and R34 l, m): setup is repaired on the
# extraction to 0.40 ns, the top's +0.302 ns of release 1.3 with room for
# the routes of the new nets. Only sizing within a footprint and buffers:
# no pin swaps, clones, buffer removal or clock tree changes, and no cell
# moves, so that every other route stands.
repair_timing -setup -setup_margin 0.40 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp {*}[hook_repair_no_moves]
puts [format "post_route: after setup repair, setup WNS %.3f ns" [worst_slack -max]]
set_clock_uncertainty -hold 0.10 $sram_clock_pins
repair_timing -hold -hold_margin 0.05 {*}[hook_repair_no_moves]
unset_clock_uncertainty -hold $sram_clock_pins
puts [format "post_route: after repair, setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

route_added_cells $kept post_route

# A second round on the extraction of the first round's routes. The first
# round's buffers stand where the repair put them, with their nets taken
# from the placement estimate: in run R48 a buffer that it added drove
# 239 fF once routed, and the routed top read +0.168 ns against +0.273 ns
# before the routes. This round sizes cells only, so that no setup net is
# added, and repairs hold again.
read_routed_parasitics post_route_first
foreach {scene corner} {shift_slow slow shift_fast fast} {
  read_spef {*}[hook_corner_load $scene] $results/post_route_first_$corner.spef
}
puts [format "post_route: first round routed, setup WNS %.3f ns, hold WNS %.3f ns over both modes and corners" \
  [worst_slack -max] [worst_slack -min]]

set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 0.45 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -skip_last_gasp {*}[hook_repair_no_moves]
puts [format "post_route: second round, after setup repair, setup WNS %.3f ns" [worst_slack -max]]
set_clock_uncertainty -hold 0.10 $sram_clock_pins
repair_timing -hold -hold_margin 0.05 {*}[hook_repair_no_moves]
unset_clock_uncertainty -hold $sram_clock_pins
puts [format "post_route: second round, after repair, setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

route_added_cells $kept post_route_second

save_stage post_route
