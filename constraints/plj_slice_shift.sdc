# =============================================================================
# plj_slice_shift.sdc : scan shift mode constraints of the slice
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester drives one 20 MHz clock onto both clock ports.
create_clock -name scan_clk -period 50.0 [get_ports {clk ring_clk}]

set_clock_uncertainty -setup 1.5  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# The top's two trees reach the two clock pins apart. The source latency
# spreads 0.3 ns between early and late. Within one pin's tree the spread
# is common and reconvergence pessimism removal takes it back, so it stands
# only between the two pins' registers: the slice is closed against 0.3 ns
# between clk and ring_clk, late against early, top-level variation
# included.
set_clock_latency -source -early 0.00 [get_clocks scan_clk]
set_clock_latency -source -late  0.30 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Shift holds every scan enable on and takes resets straight from the pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The tester changes every input 20 ns after the clock edge and strobes
# every output 20 ns before the next one.
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

set shift_inputs [all_inputs -no_clocks]
foreach control {test_mode scan_en} {
  set shift_inputs [delete_from_list $shift_inputs [get_ports $control]]
}

set_input_delay  {*}$scan_outside 20.0 $shift_inputs
set_output_delay {*}$scan_outside 20.0 [all_outputs]
