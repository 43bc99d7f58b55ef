# =============================================================================
# setup.tcl : top names shared by every stage
# =============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

set design     plj_top
set slice_cell plj_slice
set index_sram RM_IHPSG13_1P_512x64_c2_bm_bist
