# =============================================================================
# routed_report.tcl : routed timing of the top at both corners
# =============================================================================

source flow/plj_top/setup.tcl
source flow/plj_slice/clock.tcl
source flow/plj_top/clock.tcl

set ::clock_tree_built 1
read_db $results/final.odb
source $::env(RC_SETTINGS)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# One extraction with the kit's nominal rules, its capacitance scaled by
# 1.12 for the slow corner and 0.88 for the fast one, as for the slice views
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
set channel [open $results/final.spef r]
set text [read $channel]
close $channel
set unit "*C_UNIT 1 PF"
set at [string first $unit $text]
if {$at < 0} {
  error "routed_report: no line '$unit' in $results/final.spef"
}
foreach corner {slow fast} scale {1.12 0.88} {
  set channel [open $results/final_$corner.spef w]
  puts -nonewline $channel [string replace $text $at [expr {$at + [string length $unit] - 1}] \
    "*C_UNIT $scale PF"]
  close $channel
}

read_constraints
foreach corner {slow fast} {
  read_spef {*}[hook_corner_load $corner] $results/final_$corner.spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $index_sram} {
    lappend srams $inst
  }
}
report_top_latencies $srams "of the routed top"
report_clock_networks $results/reports/clock_cells.txt
source flow/plj_top/clock_trunk.tcl
report_trunk_match "of the routed top"
report_placed $results/reports final
report_checks -path_delay min {*}[hook_corner_report fast] -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 3 > $results/reports/final_hold.rpt
report_clock_skew {*}[hook_corner_report slow] > $results/reports/final_skew.rpt
report_clock_skew {*}[hook_corner_report fast] -hold >> $results/reports/final_skew.rpt

# -----------------------------------------------------------------------------
# Slice clock pins in shift mode
# -----------------------------------------------------------------------------
add_shift_mode
foreach {scene corner} {shift_slow slow shift_fast fast} {
  read_spef {*}[hook_corner_load $scene] $results/final_$corner.spef
}
check_slice_skew $::env(SLICE_SHIFT_SKEW)

