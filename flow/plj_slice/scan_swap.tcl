# =============================================================================
# scan_swap.tcl : flops to scan flops before the power grid
# =============================================================================
# The swap must come before the grid is built: on this kit the replacement
# of cells fails once the grid exists.

source flow/plj_slice/setup.tcl

load_stage floorplan
scan_swap scan_en
save_stage scan_swap
