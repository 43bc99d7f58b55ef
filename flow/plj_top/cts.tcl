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
# their own insertion delay, about 1.3 ns at the slow corner.
#
# The designed trunks of the specification, section 5.4, carry clk and
# ring_clk to the slice pins and to one tap a column, and the tree builder
# builds the register trees under the taps and the pass-through's tree from
# its port. No buffer is added at the root of clk or ring_clk.
source flow/plj_top/clock_trunk.tcl
set spine_y [trunk_spine_y]
set taps [concat [build_trunk clk clk $spine_y] [build_trunk ring_clk ring_clk $spine_y]]
lappend taps [[$block findBTerm dma_clk] getNet]
set tree_nets [concat $taps [gated_nets $taps]]
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -sink_clustering_size 8 {*}[hook_tree_bounds 0.15 0.15]

# The tree builder gave column 0's tap ten loads in run R38, over Liberty's
# fanout limit of 8; the loads beyond seven move behind a buffer of their own
split_wide_clock_nets 8

set small 0
foreach net [unbuffered_clock_nets] {
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name clock_small_$small -net_name clock_small_$small
  incr small
}
puts "cts: $small clock nets without a tree got a buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The delay sections are sized on the wire values of the repairs below,
# whose capacitance the strip's routed wires reach at the slow corner
corner_wire_values
estimate_parasitics -placement
size_delay_sections clk
size_delay_sections ring_clk
join_clock_gates clk
join_clock_gates ring_clk
join_clock_gates dma_clk
puts "cts: [raise_pass_through -placement] buffers at the root of dma_clk for the shift-mode port budgets"

# -----------------------------------------------------------------------------
# Test clock latencies
# -----------------------------------------------------------------------------
# In scan shift one test clock drives all three trees. The trunks reach
# the slice pins matched by construction.
report_trunk_match "after the tree"

# -----------------------------------------------------------------------------
# Early SRAM clock
# -----------------------------------------------------------------------------
# Each index SRAM takes its clock 0.5 ns ahead of the registers around it,
# from a buffer over its clock pin. The read path gains that time and the
# inputs, whose hold times reach 1.05 ns at the slow corner, need less hold
# repair.
#
# Under the trunks the columns' trees grow by about 0.1 to 0.2 ns more
# than an SRAM's own buffer from this estimate to the extraction, so the
# SRAMs are aimed ahead here by more than the 0.5 ns that they should stand
# ahead once routed. Aimed 0.3 ns ahead, they stood 0.35 and 0.43 ns ahead
# in the first top with the walker's vector gates (run R45); aimed 0.4 ns
# ahead, with the slices of release 1.7, the high SRAM stood 0.29 ns ahead
# and its read path bound the top's setup. Aimed 0.5 ns ahead it stood
# 0.465 ns ahead of the registers' mean but 0.13 ns ahead of the read
# register that bound setup (+0.295 ns at sign-off), while the SRAMs' inputs
# kept 1.66 ns of setup slack (run R48), so the SRAMs are aimed 0.7 ns
# ahead.
set sram_lead 0.7
set tree_nets [column_tree_nets clk]
foreach inst $srams side {low high} {
  set target [expr {[sram_neighbour_latency $inst] - $sram_lead}]
  attach_early_clock [list [$inst findITerm A_CLK]] sram_clock_$side $target $tree_nets
}

# The trunks are held from here on: the SRAM clocks above may join them
protect_trunks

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
