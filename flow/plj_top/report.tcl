# =============================================================================
# report.tcl : placed timing of one mode, as sign-off reads it
# =============================================================================

source flow/plj_top/setup.tcl

set mode $::env(REPORT_MODE)
read_db $results/place.odb
read_sdc $::env(SDC_[string toupper $mode])
source $::env(RC_SETTINGS)

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement
report_placed $results/reports place_$mode
if {$mode ne "func"} {
  exit 0
}

# -----------------------------------------------------------------------------
# Pass-through segments
# -----------------------------------------------------------------------------
proc group_cells {name} {
  set group [[ord::get_db_block] findGroup $name]
  lmap inst [$group getInsts] { sta::find_instance [$inst getName] }
}
set stage_one [group_cells pass_stage_one]
set stage_two [group_cells pass_stage_two]
foreach {segment from to} [list \
    ports_to_stage_one    [get_ports dma_in_*] $stage_one \
    stage_one_to_stage_two $stage_one          $stage_two \
    stage_two_to_ports    $stage_two           [get_ports dma_out_*]] {
  set path [lindex [find_timing_paths -path_delay max {*}[hook_corner_report slow] -from $from -to $to] 0]
  puts [format "place_func: pass-through %-24s slack %.3f ns" $segment [sta::time_sta_ui [$path slack]]]
  report_checks -path_delay max {*}[hook_corner_report slow] -from $from -to $to -fields {slew capacitance fanout} \
    -digits 3 > $results/reports/place_pass_$segment.rpt
}

# -----------------------------------------------------------------------------
# Routing estimate
# -----------------------------------------------------------------------------
route_settings
global_route -allow_congestion -congestion_report_file $results/reports/place_congestion.rpt
estimate_parasitics -global_routing
puts [format "place_func: setup WNS %.3f ns at the slow corner with global-route parasitics" \
  [worst_slack -max {*}[hook_corner_report slow]]]
