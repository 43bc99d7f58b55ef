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

# -----------------------------------------------------------------------------
# Global-route settings
# -----------------------------------------------------------------------------
# Metal3 and Metal5 carry the strip's east-west wires, and the floorplan
# sizes the strip by their capacity after these adjustments.
proc route_settings {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

  # The pass-through's middle segment keeps to Metal4 and Metal5, so that it
  # crosses the SRAMs on Metal5 and leaves Metal3 above them to the rest
  set nets [get_nets pass_middle_*]
  if {[llength $nets] != 288} {
    error "route_settings: [llength $nets] middle-segment nets of the pass-through, not 288"
  }
  set_net_routing -layers Metal4-Metal5 $nets
}

# -----------------------------------------------------------------------------
# Scan shift as a second mode
# -----------------------------------------------------------------------------
# One test clock drives all three trees in shift, and the ports are timed
# against it, so hold is repaired in both modes at once. The functional
# constraints are read again under a mode name of their own first.
proc add_shift_mode {} {
  set ::flow_test_controls_free 1
  read_sdc -mode func $::env(SDC_FUNC)
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $::env(STD_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
  define_scene shift_fast -mode shift -liberty [concat $::env(STD_LIB_FAST) $::env(MACRO_LIBS_FAST)]
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode func
}
