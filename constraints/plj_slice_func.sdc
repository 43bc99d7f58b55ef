# =============================================================================
# plj_slice_func.sdc : functional mode constraints of the slice
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk      -period 8.5  [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.5  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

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
# The layout flow sets flow_test_controls_free so that scan_en and test_mode
# stay timed as inputs, which gives the shift paths hold repair.
if {![info exists ::flow_test_controls_free]} {
  # Functional mode holds scan shift and the reset bypass off
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
#   raid_*  The top passes the RAID engine ports through without a register.
#           Of the 3.8 ns that the engine leaves, the top keeps 0.2 ns for its
#           wires, so the slice sees 4.0 ns on inputs and outputs.
#   south   Ports to the top are registered on both sides, so each side takes
#           half of the 8.5 ns period.
#   ring_*  Each ring hop is registered on both sides, 20 ns each way.
source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set raid_inputs   [get_ports {raid_in_valid raid_in_data* raid_rp_ready}]
set raid_outputs  [get_ports {raid_in_ready raid_gnt_* raid_rp_valid raid_rp_data* raid_rp_last}]
set south_inputs  [get_ports {slice_id* seq_open seq_ack_* seq_rd_* seq_data_ready seq_durable_* \
                              cpl_free_* cpl_marker_* rp_in_valid rp_in_data* rp_in_last rp_in_end_valid \
                              rp_in_keep scan_in*}]
set south_outputs [get_ports {seq_req_* seq_data seq_data_valid seq_data_last cpl_retire_* rp_in_ready scan_out*}]

set_input_delay  {*}$clk_outside -max 4.0  $raid_inputs
set_input_delay  {*}$clk_outside -min 0.0  $raid_inputs
set_output_delay {*}$clk_outside -max 4.0  $raid_outputs
set_output_delay {*}$clk_outside -min 0.0  $raid_outputs

set_input_delay  {*}$clk_outside -max 4.25 $south_inputs
set_input_delay  {*}$clk_outside -min 0.0  $south_inputs
set_output_delay {*}$clk_outside -max 4.25 $south_outputs
set_output_delay {*}$clk_outside -min 0.0  $south_outputs

set_input_delay  {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_out_*]

if {[info exists ::flow_test_controls_free]} {
  set_input_delay {*}$clk_outside -max 4.25 [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_outside -min 0.0  [get_ports {scan_en test_mode}]
}

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
set_input_delay {*}$clk_outside  0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# Both resets are asserted asynchronously and reach only their own two-flop
# synchronizer in this mode. Each is bounded by a pure data delay in place of
# recovery and removal against a clock that it does not follow.
set_max_delay 4.25 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
# The ring node crosses by a four-phase handshake of request and
# acknowledge levels, each through a two-flop synchronizer, with the packet
# and the answer held stable while a level crosses. The held words must
# settle within one clk period, so every path between the two clocks is
# bounded to 8.5 ns of data delay, and hold is not checked between unrelated
# edges. Clock groups are not used because an asynchronous group removes
# these bounds as well (A Concise Tutorial on Static Timing Analysis (6):
# Clock Groups and Other Clock Properties, section 2.2.3).
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
