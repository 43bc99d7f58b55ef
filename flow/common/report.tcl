# =============================================================================
# report.tcl : timing, area and congestion reports of a placed level
# =============================================================================

# Standard-cell area (no fill, decap or tap) over the core less the macros
proc utilization {} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set core  [$block getCoreArea]
  set free  [expr {([$core dx] / $dbu) * ([$core dy] / $dbu)}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]] && ![$master isEndCap]} {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $free [expr {100.0 * $cells / $free}]
}

# One line per path: slack, cell stages, start and end
proc path_table {paths} {
  set lines {}
  foreach path_end $paths {
    set stages 0
    foreach point [$path_end points] {
      set pin [$point pin]
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        incr stages
      }
    }
    lappend lines [format "%8.3f %4d  %-48s %s" [sta::time_sta_ui [$path_end slack]] $stages \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
  return $lines
}

proc report_placed {folder stage} {
  file mkdir $folder

  # Setup at the slow corner
  set worst [worst_slack -max {*}[hook_corner_report slow]]
  set total [total_negative_slack -max {*}[hook_corner_report slow]]
  report_checks -path_delay max {*}[hook_corner_report slow] -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 3 > $folder/${stage}_setup.rpt
  set paths [find_timing_paths -path_delay max {*}[hook_corner_report slow] -group_path_count 30 \
    -endpoint_path_count 1 -sort_by_slack]
  set table [lrange [lsort -real -index 0 [path_table $paths]] 0 29]

  # Hold at the fast corner, before the clock tree: a first look only
  set hold [worst_slack -min {*}[hook_corner_report fast]]

  lassign [utilization] cells free percent

  set channel [open $folder/${stage}_summary.txt w]
  foreach output [list stdout $channel] {
    puts $output [format "%s: setup WNS %.3f ns, TNS %.3f ns at the slow corner; hold WNS %.3f ns at the fast corner" \
      $stage $worst $total $hold]
    puts $output [format "%s: standard cells %.0f um2 over %.0f um2 of core less macros, %.1f%%" \
      $stage $cells $free $percent]
    puts $output "$stage: worst paths (slack ns, stages, start, end)"
    foreach line $table {
      puts $output "  $line"
    }
  }
  close $channel
}
