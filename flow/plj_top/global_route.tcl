# =============================================================================
# global_route.tcl : global routes, antenna diodes and timing repair
# =============================================================================

source flow/plj_top/setup.tcl

set ::clock_tree_built 1
load_stage cts
add_shift_mode
slice_gates_on_every_layer

route_settings

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------
file mkdir $results/reports
global_route -congestion_report_file $results/reports/global_route_congestion.rpt

# -----------------------------------------------------------------------------
# Timing repair on global routes
# -----------------------------------------------------------------------------
# Repairs move cells, so the routes of the nets they touch are redone in
# one incremental pass at the end.
global_route -start_incremental

# The trunks' columns and gates are brought level with the slices'
# registers on the global routes, which read the builder's trees far closer
# to the extraction than the placement estimate, so that repair sees the
# final clock. The routed top tops them up again.
source flow/plj_slice/clock.tcl
source flow/plj_top/clock_trunk.tcl
estimate_parasitics -global_routing
puts "global_route: [trim_delay_sections clk] cells into the clk columns, [trim_delay_sections ring_clk] into the ring_clk columns, [trim_clock_gates clk] ahead of the clock gates"

corner_wire_values
estimate_parasitics -global_routing

# A setup margin of 0.35 ns is kept for the late kit update's ECO. Under
# the trunks the strip's long nets came out with slews of 1 to 2 ns at the
# slow corner, up to 1.8 ns a stage (run R33), so their repair keeps slews
# under 1 ns there (60% of the 2.5 ns limit in hand). Loads keep the same
# 20% as after routing, where only a cell's own footprint is free: a
# repair buffer read 301.7 fF against 300 fF at sign-off (run R38).
repair_design -slew_margin 60 -cap_margin 20
repair_timing -setup -setup_margin 0.35

set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $index_sram} {
    lappend sram_clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
set_clock_uncertainty -hold 0.10 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clock_pins

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/global_route_congestion_final.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin 30
set antennas [check_antennas -report_file $results/reports/global_route_antennas.rpt]
puts "global_route: $antennas antenna violations after repair"

global_connect
estimate_parasitics -global_routing
report_placed $results/reports global_route

save_stage global_route
