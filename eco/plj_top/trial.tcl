# =============================================================================
# trial.tcl : banned cells and timing of the frozen top
# =============================================================================

source eco/plj_top/setup.tcl

# The frozen database still holds banned cells, so this session times it
# with the installed kit's cells. Its wires are the installed kit's
# (installed) or the updated kit's (trial).
set wires $::env(ECO_WIRES)
read_db $start_db
report_banned $wires

read_signoff_mode $::env(ECO_MODE) $results/${wires}_parasitics
report_mode $results/reports ${wires}_$::env(ECO_MODE)
