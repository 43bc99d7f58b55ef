# =============================================================================
# report.tcl : placed timing of one mode, as sign-off reads it
# =============================================================================

source flow/plj_slice/setup.tcl

set mode $::env(REPORT_MODE)
read_db $results/place.odb
read_sdc $::env(SDC_[string toupper $mode])
source $::env(RC_SETTINGS)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
report_placed $results/reports place_$mode

# Routing estimate, with the layer adjustments that sped up detailed
# routing on this kit: Metal2 carries most pin access, Metal3 some.
if {$mode eq "func"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -allow_congestion -congestion_report_file $results/reports/place_congestion.rpt
  estimate_parasitics -global_routing
  set worst [worst_slack -max {*}[hook_corner_report slow]]
  puts [format "place_func: setup WNS %.3f ns at the slow corner with global-route parasitics" $worst]
}
