# =============================================================================
# setup.tcl : updated kit, parasitics and reports of the slice ECO
# =============================================================================

source flow/plj_slice/setup.tcl
source flow/plj_slice/route.tcl

set start_db    $::env(ECO_START)
set signal_top  Metal5

# Layers and adjustments of the frozen global route, for the incremental
# routes of each round
proc route_settings {} {
  set_routing_layers -signal Metal2-$::signal_top -clock Metal2-$::signal_top
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::signal_top 0.15
}

# -----------------------------------------------------------------------------
# Banned cells
# -----------------------------------------------------------------------------
# A cell is banned when the updated kit's cell LEF no longer holds it
proc updated_kit_cells {} {
  set channel [open $::env(ECO_CELL_LEF) r]
  set names [regexp -all -inline -line {^MACRO\s+\S+} [read $channel]]
  close $channel
  set cells {}
  foreach line $names {
    dict set cells [lindex $line 1] 1
  }
  if {![dict size $cells]} {
    error "eco: no MACRO in $::env(ECO_CELL_LEF)"
  }
  return $cells
}

proc banned_masters {} {
  set allowed [updated_kit_cells]
  set banned {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string match sg13g2_* $name] && ![dict exists $allowed $name]} {
        lappend banned $name
      }
    }
  }
  return [lsort $banned]
}

# Instances of banned cells, counted by cell
proc banned_counts {} {
  set banned [banned_masters]
  set counts {}
  foreach name $banned {
    dict set counts $name 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $counts $name]} {
      dict incr counts $name
    }
  }
  return $counts
}

proc report_banned {label} {
  set total 0
  dict for {name count} [banned_counts] {
    puts [format "%s: banned %-24s %6d" $label $name $count]
    incr total $count
  }
  puts [format "%s: banned %-24s %6d" $label total $total]
  return $total
}

# -----------------------------------------------------------------------------
# Parasitics at the raised capacitance
# -----------------------------------------------------------------------------
# extract.tcl writes each corner's SPEF from the routed DEF
proc read_corner_spefs {folder} {
  foreach corner {slow fast} {
    read_spef {*}[hook_corner_load $corner] $folder/$corner.spef
  }
}

# Constraints of one mode as sign-off reads them: test controls held by
# case analysis, clocks propagated. The loads that the constraints set are
# timed right only once the parasitics are read again.
proc read_signoff_mode {mode folder} {
  set ::clock_tree_built 1
  read_corner_spefs $folder
  if {[info exists ::flow_test_controls_free]} {
    unset ::flow_test_controls_free
  }
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  read_corner_spefs $folder
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc violating_ends {side corner} {
  set paths [find_timing_paths -path_delay $side {*}[hook_corner_report $corner] -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  llength $paths
}

# Setup and hold at both corners, and the electrical limits, of one mode
proc report_mode {folder label} {
  file mkdir $folder
  lassign [utilization] cells free percent
  set lines [list [format "%s: standard cells %.0f um2, %.1f%% of core less macros" $label $cells $percent]]
  foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
      set worst [worst_slack -$side {*}[hook_corner_report $corner]]
      set total [total_negative_slack -$side {*}[hook_corner_report $corner]]
      set ends [violating_ends $side $corner]
      lappend lines [format "%s: %-5s %-4s WNS %7.3f ns  TNS %8.3f ns  %5d ends" \
        $label $name $corner $worst $total $ends]
      report_checks -path_delay $side {*}[hook_corner_report $corner] -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 3 > $folder/${label}_${name}_$corner.rpt
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${label}_limits.rpt
  set channel [open $folder/${label}_limits.rpt r]
  set limits [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  lappend lines [format "%s: limits %d slew, capacitance or fanout violations" $label $limits]

  set channel [open $folder/${label}_summary.txt w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
