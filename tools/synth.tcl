# =============================================================================
# synth.tcl : gatesyn script for one level
# =============================================================================

set top      $::env(TOP)
set out_dir  $::env(SYNTH_DIR)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
read_liberty {*}$::env(STD_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(STD_LEF) {*}$::env(MACRO_LEFS)

set_dont_use {*}[list $::env(DONT_USE)]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# Every register of the RTL stays, under its own name and polarity, so that
# the RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count by module comes from a second build that keeps every module
set by_module [expr {[info exists ::env(BY_MODULE)] && $::env(BY_MODULE)}]
if {$by_module} {
  set_keep_hierarchy -all -across
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(RTL_FILES)

set ::flow_test_controls_free 1
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------
if {$by_module} {
  synthesize
  report_cell_usage > $out_dir/cell_usage_by_module.rpt
} else {
  file delete -force $out_dir/stages
  synthesize -stages $out_dir/stages

  report_results
  report_results               > $out_dir/results.rpt
  report_cell_usage            > $out_dir/cell_usage.rpt
  report_checks -path_count 20 > $out_dir/checks.rpt

  write_netlist $out_dir/$top.v
}
