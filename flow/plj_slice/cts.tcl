# =============================================================================
# cts.tcl : clock trees, early SRAM clock, timing and hold repair
# =============================================================================

source flow/plj_slice/setup.tcl
source flow/plj_slice/clock.tcl

load_stage place

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The SRAMs are taken off before the tree is built, or the builder would
# balance them with the registers. They join an earlier point below.
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_names [$inst getName]
  }
}
set srams [lmap name [lsort -dictionary $sram_names] { $block findInst $name }]
foreach inst $srams {
  [$inst findITerm A_CLK] disconnect
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree too. The skew bound keeps the
# builder from spending skew on data paths, so port registers stay near
# the mean arrival that the port budgets count from.
clock_tree_synthesis -sink_clustering_size 8 {*}[hook_tree_bounds 0.15 0.15]

# Small clock nets left without a tree
set small 0
foreach net [unbuffered_clock_nets] {
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name clock_small_$small -net_name clock_small_$small
  incr small
}
puts "cts: $small clock nets without a tree got a buffer"

# -----------------------------------------------------------------------------
# Ring clock latency
# -----------------------------------------------------------------------------
# Buffers at the ring clock's root bring its latency up to that of clk.
# In scan mode one test clock drives both ports, and the short ring tree
# missed hold by 0.46 ns against the core registers at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_latency [mean_register_latency clk]
set delays 0
while {[set ring_latency [mean_register_latency ring_clk]] < $core_latency - 0.05 && $delays < 16} {
  insert_buffer -net ring_clk -buffer_cell sg13g2_buf_2 -buffer_name ring_clock_delay_$delays \
    -net_name ring_clock_delay_$delays
  estimate_parasitics -placement
  incr delays
}
puts [format "cts: %d buffers at the ring clock root, latency %.3f ns against %.3f ns of clk" \
  $delays $ring_latency $core_latency]

# -----------------------------------------------------------------------------
# Early SRAM clock
# -----------------------------------------------------------------------------
# Each SRAM pair that faces one band is clocked 0.5 ns ahead of the
# registers around it, which gives the read path time and eases the
# SRAMs' long input hold (up to 1.05 ns at the slow corner).
set sram_lead 0.5
set tree_nets [upright_tree_nets clk]
foreach {first second} $srams band {0 1} {
  set neighbours [mean [list [sram_neighbour_latency $first] [sram_neighbour_latency $second]]]
  set iterms [list [$first findITerm A_CLK] [$second findITerm A_CLK]]
  attach_early_clock $iterms sram_clock_$band [expr {$neighbours - $sram_lead}] $tree_nets
}

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_latencies $srams "after the tree"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Slew and load are held 15% under the Liberty limits, because extraction
# reads a few percent above the estimate (R05: 0.611 ns on an SRAM input
# against 0.595, and 308 fF on a register output against 300).
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1
detailed_placement

# Hold margin 0.05 ns, and 0.1 ns at the SRAM inputs by a clock
# uncertainty on their pins that the constraints do not have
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

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_latencies $srams "after repair"
report_placed $results/reports cts

save_stage cts
