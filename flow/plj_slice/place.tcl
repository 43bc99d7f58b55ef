# =============================================================================
# place.tcl : port buffers, repair and legal placement
# =============================================================================

source flow/plj_slice/setup.tcl

load_stage scan_stitch

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
buffer_ports -inputs -outputs
repair_design -slew_margin 15 -cap_margin 15
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# New buffers join the supply nets; the grid now reaches every cell
global_connect
if {[check_supplies VDD VSS 1]} {
  error "place: supply findings"
}

save_stage place
