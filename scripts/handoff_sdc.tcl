# =============================================================================
# handoff_sdc.tcl : worst slacks and clock arrivals of one constraint set
# =============================================================================

set_thread_count $env(HANDOFF_THREADS)

# =============================================================================
# Design at one corner
# =============================================================================

foreach lib $env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $env(HANDOFF_DB)

# The port budgets follow the clock tree, which needs the parasitics, and
# the constraints' loads are timed right only once they are read again
read_spef $env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
read_spef $env(HANDOFF_SPEF)

# =============================================================================
# Worst slacks
# =============================================================================

proc worst_slack {delay args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.6f $worst
}

foreach delay {max min} {
  puts "handoff_sdc: slack $delay all [worst_slack $delay]"
  puts "handoff_sdc: slack $delay inputs [worst_slack $delay -from [all_inputs]]"
  puts "handoff_sdc: slack $delay outputs [worst_slack $delay -to [all_outputs]]"
}

# Output budgets by the clock that they name, paths under set_max_delay
# left out
foreach delay {max min} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {![$path_end is_output_delay] || [$path_end is_path_delay]} continue
    set clock [get_name [$path_end target_clk]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  dict for {clock slack} $worst {
    puts [format "handoff_sdc: output %s %s %.6f" $delay $clock $slack]
  }
}

# =============================================================================
# Reference pins of the port budgets
# =============================================================================

# The constraints as the timer holds them name the register that each
# budget counts from. Its rising arrival, early and late, is the number
# that the hand-off constraints write in.
if {[info exists env(HANDOFF_WRITTEN)]} {
  write_sdc $env(HANDOFF_WRITTEN)
  set channel [open $env(HANDOFF_WRITTEN) r]
  set references {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> kind clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $channel

  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      puts "Error: [dict size $pins] reference pins for $clock: [dict keys $pins]"
      exit 1
    }
    set name [lindex [dict keys $pins] 0]
    set pin  [get_pins [string map {[ \\[ ] \\]} $name]]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      puts "Error: no rising arrival of $clock at $name"
      exit 1
    }
    puts [format "handoff_sdc: reference %s %.6f %.6f %s" $clock [expr {$early - $rise}] [expr {$late - $rise}] $name]
  }
}
puts "handoff_sdc: end"
