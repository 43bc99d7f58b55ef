# =============================================================================
# plj_top_shift.sdc : scan shift mode constraints of the top
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# The tester drives one 20 MHz clock onto every clock port
create_clock -name scan_clk -period 50.000 [get_ports {clk dma_clk ring_clk}]

set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Mode
# =============================================================================

# Shift: resets come straight from the pins and every scan flop takes its
# scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Inside each slice the ring node's crossings between its two clock pins
# end on D inputs, which no scan flop captures in shift. The slice's shift
# constraints cut their hold from the other pin's registers, and the
# slice's shift check proves each of them held on SCD. These cells exist
# here only in flat timing, where the slices' netlists are read too.
proc slice_cell_pins {patterns lib_pin} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $patterns]] {
    if {[get_property $pin lib_pin_name] eq $lib_pin} {
      lappend pins $pin
    }
  }
  return $pins
}
set ring_to_core_d [slice_cell_pins {u_slice*/u_ring_node.core_data* u_slice*/u_ring_node.u_core_sync.stage_one*} D]
set core_to_ring_d [slice_cell_pins {u_slice*/u_ring_node.ring_out_data* u_slice*/u_ring_node.u_ring_sync.stage_one*} D]
if {[llength $ring_to_core_d] && [llength $core_to_ring_d]} {
  set_false_path -hold -from [slice_cell_pins {u_slice*/u_ring_node.held_write* u_slice*/u_ring_node.held_data*
      u_slice*/u_ring_node.request*} CLK] -to $ring_to_core_d ;# D is not captured while scan_en holds every flop on SCD
  set_false_path -hold -from [slice_cell_pins {u_slice*/u_ring_node.core_data* u_slice*/u_ring_node.core_ack*} CLK] \
    -to $core_to_ring_d ;# D is not captured while scan_en holds every flop on SCD
}

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set_input_delay  {*}$scan_edge -max 20.000 [get_ports scan_in*]
set_input_delay  {*}$scan_edge -min 0.000  [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 20.000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0.000  [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets and functional ports
# -----------------------------------------------------------------------------
# The tester sets every other pin on the same 20 MHz cycle, with the budget of
# the scan ports.
set other_inputs  [get_ports {rst_n dma_rst_n ring_rst_n raid_* cpl_* nv_* dma_in_* ring_in_*} -filter "direction == input"]
set other_outputs [get_ports {raid_* nv_* dma_out_* ring_out_*} -filter "direction == output"]
set_input_delay  {*}$scan_edge -max 20.000 $other_inputs
set_input_delay  {*}$scan_edge -min 0.000  $other_inputs
set_output_delay {*}$scan_edge -max 20.000 $other_outputs
set_output_delay {*}$scan_edge -min 0.000  $other_outputs
