# =============================================================================
# cts.tcl : top clock trees, early SRAM clock and repair
# =============================================================================

source flow/plj_top/setup.tcl
source flow/plj_slice/clock.tcl
source flow/plj_top/clock.tcl

load_stage place

set block [ord::get_db_block]
route_settings

# The north band's fence has done its work once the cells are placed. The
# repairs below then put their cells for the RAID ports beside those ports,
# where the fence would push them down into the strip.
set band   [$block findGroup north_band]
set region [$band getRegion]
odb::dbGroup_destroy $band
odb::dbRegion_destroy $region

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The index SRAMs take their clock from an earlier point of the tree, so
# they leave the tree builder's sinks until it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $index_sram} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "cts: [llength $srams] index SRAMs, not 2"
}
foreach inst $srams {
  [$inst findITerm A_CLK] disconnect
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree as well. The slice views carry
# their own insertion delay, about 1.3 ns at the slow corner, and the
# builder reaches their clock pins that much earlier than the registers.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.15

set small 0
foreach net [unbuffered_clock_nets] {
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name clock_small_$small -net_name clock_small_$small
  incr small
}
puts "cts: $small clock nets without a tree got a buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Test clock latencies
# -----------------------------------------------------------------------------
# In scan shift one test clock drives all three trees. They are balanced
# here on the placement estimate and again on the global routes.
balance_shift_trees -placement

# -----------------------------------------------------------------------------
# Early SRAM clock
# -----------------------------------------------------------------------------
# Each index SRAM takes its clock 0.5 ns ahead of the registers around it,
# from a buffer over its clock pin. The read path gains that time and the
# inputs, whose hold times reach 1.05 ns at the slow corner, need less hold
# repair.
set sram_lead 0.5
set tree_nets [upright_tree_nets clk]
foreach inst $srams side {low high} {
  set target [expr {[sram_neighbour_latency $inst] - $sram_lead}]
  attach_early_clock [list [$inst findITerm A_CLK]] sram_clock_$side $target $tree_nets
}

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
add_shift_mode
estimate_parasitics -placement
report_top_latencies $srams "after the tree"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup is repaired to 0.6 ns, about what the long strip wires lose between
# the placement estimate and global routes
corner_wire_values
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.6
detailed_placement

# Hold margin of 0.05 ns, and 0.1 ns into the SRAMs, whose hold times are
# long and move most between estimate and extraction. The extra clock
# uncertainty on their pins is the flow's alone and is taken off after.
set sram_clock_pins [lmap inst $srams { get_pins [$inst getName]/A_CLK }]
set_clock_uncertainty -hold 0.10 $sram_clock_pins
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
unset_clock_uncertainty -hold $sram_clock_pins

global_connect
if {[check_supplies VDD VSS 1]} {
  error "cts: supply findings"
}

estimate_parasitics -placement
report_top_latencies $srams "after repair"
report_placed $results/reports cts

save_stage cts
