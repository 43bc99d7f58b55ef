# =============================================================================
# global_route.tcl : global routes, antenna diodes and timing repair
# =============================================================================

source flow/plj_slice/setup.tcl

set ::clock_tree_built 1
load_stage cts

# Shift mode brings the crossings between the two clock pins, whose hold
# the slice keeps against the top's skew budget
add_shift_mode

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------
# Metal2 carries most pin access and Metal3 some, so both keep room for the
# detailed router; the same adjustments steered placement.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

file mkdir $results/reports
global_route -congestion_report_file $results/reports/global_route_congestion.rpt

# -----------------------------------------------------------------------------
# Timing repair on global routes
# -----------------------------------------------------------------------------
# Repairs move cells, so the routes of the nets they touch are redone in
# one incremental pass at the end.
global_route -start_incremental
estimate_parasitics -global_routing

repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05

# The clock-tree stage's repair of the reset recovery paths leaves buffers
# and cells sized up that the routed slice no longer needs. Recovery works
# only above its margin. At 0.15 ns it gave back 7,600 um2 (run R42), and
# with the port registers of release 1.7 behind gates the routed slice then
# fell to 51.44% utilization, below its window of 51.5% to 52.5%, with its
# power 1.35 mW under the target; 0.25 ns keeps more of the repair.
repair_timing -recover_power 100 -setup_margin 0.25

set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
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
