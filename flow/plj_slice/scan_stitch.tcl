# =============================================================================
# scan_stitch.tcl : four scan chains stitched by placement
# =============================================================================

source flow/plj_slice/setup.tcl

load_stage global_place

scan_stitch 4 scan_in scan_out $results/scan_chains.txt
global_connect

save_stage scan_stitch
write_verilog $results/scan_stitch.v
