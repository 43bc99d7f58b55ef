# =============================================================================
# setup.tcl : slice names shared by every stage
# =============================================================================

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

set design      plj_slice
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
