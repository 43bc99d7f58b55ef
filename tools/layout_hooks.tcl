# =============================================================================
# layout_hooks.tcl : the layout tool's own commands and options
# =============================================================================
# The layout scripts keep to OpenROAD's commands and options. Where a stage
# needs one that only the layout tool in use has, it calls one of these
# procs, and a change of tool changes this file alone. flow/common/setup.tcl
# sources it through LAYOUT_HOOKS (tools.mk).

# Route NETS only on the layers LAYERS (LOW-HIGH)
proc hook_route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Route NETS with at most LENGTH um of wire each
proc hook_route_within {length nets} {
  set_net_routing -max_length $length $nets
}

# Options of the tree builder that bound the skew and the slew of each tree
proc hook_tree_bounds {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# Options of repair_timing that move no placed cell
proc hook_repair_no_moves {} {
  return {-skip_cell_moves}
}

# The same, and a crowded die is not placed again behind the clock tree
proc hook_repair_no_moves_no_replace {} {
  return {-skip_cell_moves -skip_placing_again}
}

# Option of repair_timing that rebuilds no cone of logic
proc hook_repair_no_remap {} {
  return {-skip_remap}
}

# Option of read_liberty, read_spef, set_layer_rc and set_wire_rc that
# loads one corner or scene
proc hook_corner_load {corner} {
  return [list -corner $corner]
}

# Option that limits a timing report or query to one corner or scene
# (report_checks, report_clock_skew, find_timing_paths, worst_slack,
# total_negative_slack). OpenROAD's current release spells it -scenes, and
# -scene for the two slack queries.
proc hook_corner_report {corner} {
  return [list -corner $corner]
}
