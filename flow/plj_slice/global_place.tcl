# =============================================================================
# global_place.tcl : first global placement, ahead of scan stitching
# =============================================================================

source flow/plj_slice/setup.tcl

load_stage pdn

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# A target density a little over the 52% utilization goal, so that repair
# and the clock tree find room where they need it
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
global_connect

save_stage global_place
