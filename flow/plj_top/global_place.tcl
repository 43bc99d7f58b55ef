# =============================================================================
# global_place.tcl : first global placement of the top
# =============================================================================

source flow/plj_top/setup.tcl
load_stage pdn

set_routing_layers -signal Metal2-TopMetal1
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

save_stage global_place
