# =============================================================================
# clock_balance.tcl : core and ring trees balanced at the slice pins
# =============================================================================

source flow/plj_top/setup.tcl
source flow/plj_slice/route.tcl
source flow/plj_slice/clock.tcl
source flow/plj_top/clock.tcl

set ::clock_tree_built 1
read_db $results/detail_route.odb
source $::env(RC_SETTINGS)
slice_gates_on_every_layer
set block [ord::get_db_block]

# The trunks' columns and gates are brought level with the slices'
# registers once more on the extraction
read_routed_parasitics detail_route
read_constraints

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $index_sram} {
    lappend srams $inst
  }
}
report_top_latencies $srams "of the routed top before balancing"

set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}

route_settings
global_route -start_incremental

# The designed trunks reach the slice pins matched by construction and take
# no buffer at a root
set added {}
source flow/plj_top/clock_trunk.tcl
report_trunk_match "of the routed top before trimming"
dict set added clk_columns [trim_delay_sections clk]
dict set added ring_clk_columns [trim_delay_sections ring_clk]
dict set added clk_gates [trim_clock_gates clk]
puts [format "clock_balance: slice pins at %.3f ns on clk and %.3f ns on ring_clk; root buffers added: %s" \
  [slice_pin_latency clk] [slice_pin_latency ring_clk] [expr {[dict size $added] ? $added : "none"}]]

route_added_cells $kept clock_balance

save_stage clock_balance
