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
