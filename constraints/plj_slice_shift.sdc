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

# With scan_en at 1 every scan flop takes SCD, so no D input is captured in
# shift. The ring node's crossings between the two clock pins end on D
# inputs, and the timer would still check their hold against the skew
# budget above. Their hold is cut from the other pin's registers alone, so
# the ports keep theirs; func mode bounds these paths. The slice's shift
# check proves that every pin in shift_uncaptured_d is the D input of a
# scan flop whose SCE is 1 under these constraints.
proc shift_cell_pins {patterns lib_pin} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $patterns]] {
    if {[get_property $pin lib_pin_name] eq $lib_pin} {
      lappend pins $pin
    }
  }
  return $pins
}
set ring_to_core_d [shift_cell_pins {u_ring_node.core_data* u_ring_node.u_core_sync.stage_one*} D]
set core_to_ring_d [shift_cell_pins {u_ring_node.ring_out_data* u_ring_node.u_ring_sync.stage_one*} D]
set ::shift_uncaptured_d [concat $ring_to_core_d $core_to_ring_d]
set_false_path -hold -from [shift_cell_pins {u_ring_node.held_write* u_ring_node.held_data* u_ring_node.request*} CLK] \
  -to $ring_to_core_d ;# D is not captured while scan_en holds every flop on SCD
set_false_path -hold -from [shift_cell_pins {u_ring_node.core_data* u_ring_node.core_ack*} CLK] \
  -to $core_to_ring_d ;# D is not captured while scan_en holds every flop on SCD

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
