# =============================================================================
# clock.tcl : clock tree helpers of the slice
# =============================================================================

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Late rising arrival at a pin, over both corners, in ns
proc late_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

# Early and late rising arrival of a clock pin at one corner, in ns
proc corner_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Early or late arrivals at one corner at the register clock pins of a
# clock, macros left out
proc register_latencies {clock corner side} {
  set index [expr {$side eq "late"}]
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
    lappend times [lindex [corner_arrival $pin $corner] $index]
  }
  if {![llength $times]} {
    error "clock: no registers of $clock"
  }
  return $times
}

proc mean_register_latency {clock} {
  mean [register_latencies $clock slow late]
}

# -----------------------------------------------------------------------------
# Tree nets
# -----------------------------------------------------------------------------
# Nets that carry the port's clock unchanged: behind buffers and an even
# number of inverters, ahead of any clock gate
proc upright_tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [list [[$block findBTerm $port] getNet] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net upright
    if {$upright} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_buf_* { set output X; set flip 0 }
        sg13g2_inv_* { set output Y; set flip 1 }
        default      { continue }
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$upright ^ $flip}]]
      }
    }
  }
  return $found
}

# Nets of register clock pins fed straight from a port or a clock gate
proc unbuffered_clock_nets {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set buffered 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] &&
          [string match {sg13g2_[bi][un][fv]_*} [[[$other getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc distance_to_net {net location} {
  lassign $location x y
  set best inf
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Driver pin and its late arrival; a port counts as 0
proc tree_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [pin_name $iterm]
      return [list $name [late_arrival $name]]
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] 0.0]
}

# -----------------------------------------------------------------------------
# Early SRAM clock
# -----------------------------------------------------------------------------
# Mean late arrival at the registers that drive an SRAM's inputs or take
# its read data
proc sram_neighbour_latency {inst} {
  set name [$inst getName]
  set inputs [get_pins [lmap pin {A_ADDR* A_DIN* A_MEN A_WEN A_REN} { string cat $name/ $pin }]]
  set registers [concat \
    [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells]]
  set times {}
  foreach cell $registers {
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock]} {
      lappend times [late_arrival [get_full_name $clock]]
    }
  }
  if {![llength $times]} {
    error "clock: no registers found around $name"
  }
  mean $times
}

# Hangs the SRAM clock pins on a buffer of their own, whose input joins the
# upright tree net that brings them nearest to target (late, ns). Only nets
# near the buffer with room under the fanout limit of 8 are taken; each
# choice is timed and the next one corrected until it settles.
proc attach_early_clock {iterms name target tree_nets} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]

  set buffer_cell sg13g2_buf_8
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]

  # Candidates
  set candidates {}
  foreach reach {60 120 240 480 10000} {
    foreach net $tree_nets {
      if {[net_loads $net] < 8 && [distance_to_net $net $location] <= $reach * $dbu} {
        lappend candidates [list $net {*}[tree_net_driver $net]]
      }
    }
    if {[llength $candidates] >= 8} break
    set candidates {}
  }
  if {![llength $candidates]} {
    error "clock: no tree net near $name"
  }

  # Choice, with 0.3 ns for the buffer and its wires at first
  set added 0.3
  set chosen ""
  set tried {}
  for {set round 0} {$round < 6} {incr round} {
    set best ""
    set best_error inf
    foreach candidate $candidates {
      set error [expr {abs([lindex $candidate 2] + $added - $target)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best eq $chosen || [dict exists $tried [lindex $best 0]]} break
    set chosen $best
    lassign $chosen net driver arrival
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set reached [mean [lmap iterm $iterms { late_arrival [pin_name $iterm] }]]
    set added [expr {$reached - $arrival}]
    dict set tried $net $reached
    puts [format "clock: %s on %s (driver %s at %.3f ns): SRAM pins at %.3f ns, target %.3f ns" \
      $name [$net getName] $driver $arrival $reached $target]
  }

  # Best of the nets tried
  set best ""
  set best_error inf
  dict for {net reached} $tried {
    set error [expr {abs($reached - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
  }
  return $buffer
}

# -----------------------------------------------------------------------------
# Latency report
# -----------------------------------------------------------------------------
# Registers of each clock (mean, least, most) and the SRAM clock pins, late
# at the slow corner and early at the fast one
proc report_latencies {srams title} {
  puts "clock: latencies $title"
  foreach corner {slow fast} side {late early} {
    foreach clock {clk ring_clk} {
      set times [register_latencies $clock $corner $side]
      puts [format "clock:   %-4s %-5s registers of %-8s mean %.3f, from %.3f to %.3f ns (%d pins)" \
        $corner $side $clock [mean $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    set index [expr {$side eq "late"}]
    foreach inst $srams {
      set pin [get_pins [$inst getName]/A_CLK]
      puts [format "clock:   %-4s %-5s %s: %.3f ns" $corner $side [$inst getName] \
        [lindex [corner_arrival $pin $corner] $index]]
    }
  }
}
