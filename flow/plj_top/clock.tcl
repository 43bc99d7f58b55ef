# =============================================================================
# clock.tcl : clock latency report of the top
# =============================================================================

# Register latency of each clock (mean, least, most), and arrival at the
# SRAM and slice clock pins, late at the slow corner and early at the fast
# one. Slice pins are reported without the slice's own insertion delay.
proc report_top_latencies {srams title} {
  puts "clock: latencies $title"
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_cell} {
      lappend slices [$inst getName]
    }
  }
  foreach corner {slow fast} index {1 0} side {late early} {
    foreach clock {clk dma_clk ring_clk} {
      set times {}
      foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
        lappend times [lindex [corner_arrival $pin $corner] $index]
      }
      puts [format "clock:   %-4s %-5s registers of %-8s mean %.3f, from %.3f to %.3f ns (%d pins)" \
        $corner $side $clock [mean $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    foreach inst $srams {
      set pin [get_pins [$inst getName]/A_CLK]
      puts [format "clock:   %-4s %-5s %s: %.3f ns" $corner $side [$inst getName] \
        [lindex [corner_arrival $pin $corner] $index]]
    }
    foreach name [lsort $slices] {
      foreach port {clk ring_clk} {
        puts [format "clock:   %-4s %-5s %s/%s: %.3f ns" $corner $side $name $port \
          [lindex [corner_arrival [get_pins $name/$port] $corner] $index]]
      }
    }
  }
}

# Mean late arrival at the slow corner on one clock pin of every slice
proc slice_pin_latency {port} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_cell} {
      lappend times [lindex [corner_arrival [get_pins [$inst getName]/$port] slow] 1]
    }
  }
  mean $times
}

# One more buffer at a clock's root, ahead of the tree. On a routed design
# the parasitics are left as read: the new net at the port is short.
proc delay_clock_root {clock parasitics} {
  insert_buffer -net $clock -buffer_cell sg13g2_buf_2 -buffer_name ${clock}_delay_ -net_name ${clock}_delay_
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
}

# In scan shift the ports' budgets count from the test clock's mean arrival
# at the registers, which those of clk make. The pass-through's tree is
# brought up to them by buffers at its root, or its outputs lose their hold
# in shift. Returns the number of buffers added.
proc raise_pass_through {parasitics} {
  set step 0.05
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    if {[mean_register_latency dma_clk] >= [mean_register_latency clk] - $step} break
    delay_clock_root dma_clk $parasitics
    incr added
  }
  return $added
}

# Skew between the two clock pins of every slice in shift mode, late
# arrival at one against early arrival at the other, at both corners. The
# slices are closed against the budget, so a pin pair beyond it fails.
proc check_slice_skew {budget {scenes {shift_slow shift_fast}}} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_cell} {
      lappend slices [$inst getName]
    }
  }
  set worst -1.0
  foreach inst [lsort $slices] {
    foreach scene $scenes {
      lassign [corner_arrival [get_pins $inst/clk] $scene] core_early core_late
      lassign [corner_arrival [get_pins $inst/ring_clk] $scene] ring_early ring_late
      set ring_after [expr {$ring_late - $core_early}]
      set core_after [expr {$core_late - $ring_early}]
      puts [format "clock: %s %-10s ring_clk late after clk early %6.3f ns, clk late after ring_clk early %6.3f ns" \
        $inst $scene $ring_after $core_after]
      set worst [expr {max($worst, $ring_after, $core_after)}]
    }
  }
  puts [format "clock: slice pin skew in shift mode at most %.3f ns, budget %.3f ns" $worst $budget]
  if {$worst > $budget} {
    error "clock: slice pin skew of [format %.3f $worst] ns exceeds the budget of $budget ns"
  }
}

# Cells and wire of each clock network, from its port through buffers,
# inverters and clock gates to the register, SRAM and slice clock pins.
# Counted: every buffer, inverter and gate on the way (by cell), the routed
# length of every net on the way (0 where a net has no wire yet), and the
# sinks. The cells' names go to a file, one per line with their clock.
proc report_clock_networks {cells_file} {
  set block [ord::get_db_block]
  set channel [open $cells_file w]
  foreach port {clk dma_clk ring_clk} {
    set queue [list [[$block findBTerm $port] getNet]]
    set seen {}
    set cells {}
    set sinks 0
    set wire 0
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set w [$net getWire]
      if {$w ne "NULL"} {
        set wire [expr {$wire + [$w getLength]}]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through [string match {sg13g2_[bi][un][fv]_*} $master]
        if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set through 1
        }
        if {!$through} {
          incr sinks
          continue
        }
        dict incr cells $master
        puts $channel "$port [$inst getName]"
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    set count [tcl::mathop::+ 0 {*}[dict values $cells]]
    puts [format "clock: network %-8s %4d cells (%s), %.0f um of routed wire over %d nets, %d sinks" \
      $port $count [join [lmap {m n} [lsort -stride 2 $cells] {string cat "$n $m"}] ", "] \
      [expr {$wire / double([$block getDbUnitsPerMicron])}] [dict size $seen] $sinks]
  }
  close $channel
}

# Clock nets over LIMIT loads: the last loads move behind buffers of their
# own, at most LIMIT a buffer, until the net has LIMIT loads or fewer
proc split_wide_clock_nets {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set total [llength $loads]
    while {[llength $loads] > $limit} {
      set size  [expr {min($limit, [llength $loads] - $limit + 1)}]
      set moved [lrange $loads end-[expr {$size - 1}] end]
      set loads [lrange $loads 0 end-$size]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $moved { get_pins [pin_name $iterm] }] \
        -buffer_name clock_split_$count -net_name clock_split_${count}_out
      # The buffer and net take a number after the names given
      [[lindex $moved 0] getNet] setSigType CLOCK
      set loads [linsert $loads 0 buffer]
      puts "cts: [$net getName] had $total loads, [llength $moved] moved behind a buffer"
      incr count
    }
  }
  puts "cts: $count buffers split clock nets over $limit loads"
}
