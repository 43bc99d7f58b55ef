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
}

# -----------------------------------------------------------------------------
# Antenna gates of the slice pins
# -----------------------------------------------------------------------------
# The slice abstract puts each input's gate area on the highest layer of its
# path inside the slice, and the router's antenna check then counts the
# top's wires into that pin only from that layer up. Sign-off counts them on
# every layer, so each gate area is entered once more on Metal1 before
# antennas are repaired or checked. Only the database changes, never the LEF.
proc slice_gates_on_every_layer {} {
  set low    [[ord::get_db_tech] findLayer Metal1]
  set master [[ord::get_db] findMaster $::slice_cell]
  set added  0
  foreach mterm [$master getMTerms] {
    if {![$mterm hasDefaultAntennaModel]} continue
    set model  [$mterm getDefaultAntennaModel]
    set areas  [$model getGateArea]
    set layers [lmap entry $areas { [lindex $entry 1] getName }]
    if {[llength $areas] == 0 || "Metal1" in $layers} continue
    $model addGateAreaEntry [lindex $areas 0 0] $low
    incr added
  }
  puts "slice pins given their gate area on Metal1: $added"
}

# -----------------------------------------------------------------------------
# Wire values of the corners
# -----------------------------------------------------------------------------
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. On the strip's long wires the extraction also
# reads about 15% above the kit's estimate, so the timing repairs take the
# estimate's capacitance times 1.3 at the slow corner.
proc corner_wire_values {} {
  set channel [open $::env(RC_SETTINGS) r]
  set lines [split [read $channel] "\n"]
  close $channel
  set found 0
  foreach corner {slow fast} scale {1.3 0.88} {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] {*}[hook_corner_load $corner]
        incr found
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc $kind -resistance $res -capacitance [expr {$cap * $scale}] {*}[hook_corner_load $corner]
        incr found
      }
    }
  }
  if {$found != 14} {
    error "corner_wire_values: $found wire values read from $::env(RC_SETTINGS), not 14"
  }
}

# -----------------------------------------------------------------------------
# Routed repairs
# -----------------------------------------------------------------------------
# Extraction with the kit's nominal rules, its capacitance scaled by 1.12
# for the slow corner and 0.88 for the fast one, read for both corners
proc read_routed_parasitics {name} {
  set spef $::results/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  set unit "*C_UNIT 1 PF"
  set at [string first $unit $text]
  if {$at < 0} {
    error "read_routed_parasitics: no line '$unit' in $spef"
  }
  foreach corner {slow fast} scale {1.12 0.88} {
    set channel [open $::results/${name}_$corner.spef w]
    puts -nonewline $channel [string replace $text $at [expr {$at + [string length $unit] - 1}] \
      "*C_UNIT $scale PF"]
    close $channel
    read_spef {*}[hook_corner_load $corner] $::results/${name}_$corner.spef
  }
}

# Cells that are not in the given set (instance name to cell name) were
# added by a repair, and those whose cell differs were sized. They are
# legalized with every other cell held, and their nets are routed again.
proc kept_as_it_was {kept inst} {
  set name [$inst getName]
  expr {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]}
}

proc route_added_cells {kept label} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[kept_as_it_was $kept $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set added   0
  set sized   0
  set touched {}
  foreach inst [$block getInsts] {
    if {[kept_as_it_was $kept $inst]} continue
    if {[dict exists $kept [$inst getName]]} {
      incr sized
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  dict for {net -} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$label: $added cells added, $sized sized, [dict size $touched] nets to route again"
  global_route -end_incremental
  global_connect
  if {!$added && !$sized} {
    return
  }

  set report $::results/reports/${label}_drc.rpt
  set options [list -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -output_drc $report -verbose 1]
  detailed_route {*}$options

  set round 0
  while {[set antennas [check_antennas]] && $round < 4} {
    puts "$label: round $round, $antennas antenna violations"
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route {*}$options
    incr round
  }
  puts "$label: $antennas antenna violations left"

  set round 0
  while {[set markers [drc_markers $report]] && $round < 3} {
    global_route -start_incremental
    set nets [move_net_cells [marker_nets $report]]
    global_route -end_incremental
    puts "$label: round $round, $markers router violations, [llength $nets] nets routed again"
    detailed_route {*}$options
    incr round
  }
  puts "$label: $markers router violations left"
}
