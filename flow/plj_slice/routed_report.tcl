# =============================================================================
# routed_report.tcl : routed timing at both corners from the extractions
# =============================================================================

source flow/plj_slice/setup.tcl
source flow/plj_slice/clock.tcl

set ::clock_tree_built 1
read_db $results/final.odb
read_spef {*}[hook_corner_load slow] $results/views/plj_slice_slow.spef
read_spef {*}[hook_corner_load fast] $results/views/plj_slice_fast.spef
read_constraints

# The constraints' loads are timed right once the parasitics are read again
read_spef {*}[hook_corner_load slow] $results/views/plj_slice_slow.spef
read_spef {*}[hook_corner_load fast] $results/views/plj_slice_fast.spef

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
report_latencies $srams "of the routed slice"
report_placed $results/reports final
report_checks -path_delay min {*}[hook_corner_report fast] -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 3 > $results/reports/final_hold.rpt
report_clock_skew {*}[hook_corner_report slow] > $results/reports/final_skew.rpt
report_clock_skew {*}[hook_corner_report fast] -hold >> $results/reports/final_skew.rpt
