# =============================================================================
# plj_top_func.sdc : functional mode constraints of the top
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 8.500  [get_ports clk]
create_clock -name dma_clk  -period 7.518  [get_ports dma_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]

# Setup uncertainty is 3% of the period on the two slow clocks
set_clock_uncertainty -setup 0.250 [get_clocks clk]
set_clock_uncertainty -setup 0.226 [get_clocks dma_clk]
set_clock_uncertainty -setup 1.500 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk dma_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Mode
# =============================================================================

# The layout flow sets flow_test_controls_free so that the scan enable and
# the reset bypass keep a timed tree of their own
if {![info exists ::flow_test_controls_free]} {
  # Scan and the reset bypass are idle in functional operation
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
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

# -----------------------------------------------------------------------------
# clk: RAID engine
# -----------------------------------------------------------------------------
set core_edge [at_mean_arrival clk]

set raid_inputs  [get_ports {raid_in_valid* raid_in_data* raid_rp_ready*}]
set raid_outputs [get_ports {raid_in_ready* raid_gnt_* raid_rp_valid* raid_rp_data* raid_rp_last*}]
set_input_delay  {*}$core_edge -max 3.800 $raid_inputs
set_input_delay  {*}$core_edge -min 0.000 $raid_inputs
set_output_delay {*}$core_edge -max 3.800 $raid_outputs
set_output_delay {*}$core_edge -min 0.000 $raid_outputs

# -----------------------------------------------------------------------------
# clk: completion tokens
# -----------------------------------------------------------------------------
set cpl_inputs [get_ports {cpl_valid cpl_token*}]
set_input_delay {*}$core_edge -max 3.400 $cpl_inputs
set_input_delay {*}$core_edge -min 0.000 $cpl_inputs

# -----------------------------------------------------------------------------
# clk: AXI4 master to the NV buffer
# -----------------------------------------------------------------------------
set nv_inputs  [get_ports {nv_awready nv_wready nv_bvalid nv_bid* nv_bresp* nv_arready nv_rvalid nv_rid* nv_rdata* nv_rresp* nv_rlast}]
set nv_outputs [get_ports {nv_awvalid nv_awid* nv_awaddr* nv_awlen* nv_awsize* nv_awburst* nv_awcache* nv_awprot*
                           nv_wvalid nv_wdata* nv_wstrb* nv_wlast nv_bready
                           nv_arvalid nv_arid* nv_araddr* nv_arlen* nv_arsize* nv_arburst* nv_arcache* nv_arprot*
                           nv_rready}]
set_input_delay  {*}$core_edge -max 4.300 $nv_inputs
set_input_delay  {*}$core_edge -min 0.000 $nv_inputs
set_output_delay {*}$core_edge -max 4.300 $nv_outputs
set_output_delay {*}$core_edge -min 0.000 $nv_outputs

# -----------------------------------------------------------------------------
# dma_clk: pass-through bus
# -----------------------------------------------------------------------------
set dma_edge [at_mean_arrival dma_clk]

set dma_inputs  [get_ports {dma_in_data* dma_in_side*}]
set dma_outputs [get_ports {dma_out_data* dma_out_side*}]
set_input_delay  {*}$dma_edge -max 3.000 $dma_inputs
set_input_delay  {*}$dma_edge -min 0.000 $dma_inputs
set_output_delay {*}$dma_edge -max 3.000 $dma_outputs
set_output_delay {*}$dma_edge -min 0.000 $dma_outputs

# -----------------------------------------------------------------------------
# ring_clk: register ring
# -----------------------------------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_edge -max 20.000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.000  $ring_inputs
set_output_delay {*}$ring_edge -max 20.000 $ring_outputs
set_output_delay {*}$ring_edge -min 0.000  $ring_outputs

# =============================================================================
# Asynchronous inputs
# =============================================================================

# Resets are asserted asynchronously and released through the synchronizers
# of each level. Each is bounded by a pure data delay of one period of its
# domain in place of recovery and removal, so that every synchronizer of a
# level sees the release on the same edge or the next one.
set_input_delay {*}$core_edge 0.000 [get_ports rst_n]
set_input_delay {*}$dma_edge  0.000 [get_ports dma_rst_n]
set_input_delay {*}$ring_edge 0.000 [get_ports ring_rst_n]
set_max_delay 8.500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 7.518 -ignore_clock_latency -from [get_ports dma_rst_n]
set_false_path -hold -from [get_ports dma_rst_n]
set_max_delay 50.000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The tester holds the scan ports still outside shift mode, where they are
# timed at 20 ns. Here they reach chains of all three clocks and the slices,
# so they are bounded by the same 20 ns as data alone.
set_input_delay  {*}$core_edge 0.000 [get_ports scan_in*]
set_output_delay {*}$core_edge 0.000 [get_ports scan_out*]
set_max_delay 20.000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 20.000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# In the layout flow the test controls reach registers of all three clocks,
# so they are bounded as data alone rather than timed against one clock
if {[info exists ::flow_test_controls_free]} {
  set_max_delay 8.500 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  set_false_path -hold -from [get_ports {test_mode scan_en}] ;# static in each mode, bounded above
}

# =============================================================================
# Clock crossings
# =============================================================================

# The last scan chain passes from the core clock's flops to the
# pass-through's and then to the ring's, each time through a lockup latch
# that the layout adds. The latch's output reaches only a scan input, which
# carries data in shift mode alone, where one test clock drives every tree.
# Here it is bounded as data, like the ring crossings below.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_max_delay 8.500 -ignore_clock_latency -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs ;# scan data between asynchronous clocks, bounded above
}

# clk and ring_clk meet only in the ring nodes, whose packets cross by a
# four-phase handshake of levels through two-flop synchronizers while the data
# stands still. The bound keeps each crossing inside one core period. Clock
# groups would drop the paths altogether (A Concise Tutorial on Static Timing
# Analysis (6): Clock Groups and Other Clock Properties, section 2.2.3).
set_max_delay 8.500 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 8.500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk] ;# synchronized handshake, bounded above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]      ;# synchronized handshake, bounded above
