# =============================================================================
# antenna_check.tcl : antenna rules on the final DEF, as sign-off reads it
# =============================================================================

set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $results/final.def

set routed 0
foreach net [[ord::get_db_block] getNets] {
  incr routed [expr {[$net getWire] ne "NULL"}]
}
if {$routed == 0} {
  error "antenna_check: no routed net in $results/final.def"
}

file mkdir $results/reports
set antennas [check_antennas -report_file $results/reports/final_antennas_def.rpt]
puts "antenna_check: $antennas antenna violations on $routed routed nets"
if {$antennas != 0} {
  error "antenna_check: $antennas antenna violations"
}
