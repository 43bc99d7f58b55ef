# =============================================================================
# scan.tcl : scan flop swap and stitching by placement
# =============================================================================

set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set tie_high     {sg13g2_tiehi L_HI}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Each flop becomes its scan twin under the same name and nets, with the
# scan enable on SCE. SCD stays open until the chains are stitched.
proc scan_swap {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_flops [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [dict get $::scan_flops [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
  }
  puts "scan: [llength $flops] flops swapped for scan flops"
  return [llength $flops]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port at the root of a clock pin's net, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A first synchronizer stage loads from another clock's register or from a
# tie cell (the reset synchronizer); no chain may end on one.
proc first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  set clock [$source findITerm CLK]
  if {$clock ne "NULL" && [clock_root $clock] ne $root} {
    return 1
  }
  return 0
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in a U: north along the western half of their strip in
# serpentine bands, then south along the eastern half.
proc u_order {flops band} {
  set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [location_of $inst] 0] }]]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] direction {up down} {
    set rows {}
    foreach entry $part {
      lassign [location_of [lindex $entry 0]] x y
      lappend rows [list [lindex $entry 0] [expr {$y / $band}] $x]
    }
    set rows [lsort -integer -index 2 $rows]
    set rows [lsort -integer -index 1 -[expr {$direction eq "up" ? "increasing" : "decreasing"}] $rows]
    set current ""
    set reverse 0
    set run {}
    foreach entry [concat $rows [list {{} {} {}}]] {
      if {[lindex $entry 1] ne $current} {
        if {$reverse} { set run [lreverse $run] }
        lappend order {*}$run
        set run {}
        set current [lindex $entry 1]
        set reverse [expr {!$reverse}]
      }
      lappend run [lindex $entry 0]
    }
  }
  return [lsearch -all -inline -not -exact $order {}]
}

# Moves a first synchronizer stage away from either end of a chain, by a
# swap with the nearest flop of the same clock that is none
proc keep_ends_clear {chain stages roots} {
  set last [expr {[llength $chain] - 1}]
  foreach end [list 0 $last] step {1 -1} {
    set inst [lindex $chain $end]
    if {![dict exists $stages $inst]} continue
    for {set index [expr {$end + $step}]} {$index > 0 && $index < $last} {incr index $step} {
      set other [lindex $chain $index]
      if {![dict exists $stages $other] && [dict get $roots $other] eq [dict get $roots $inst]} {
        lset chain $index $inst
        lset chain $end $other
        break
      }
    }
  }
  return $chain
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Stitches every scan flop into count chains of equal length by placement,
# west to east, from scan_in[i] to scan_out[i]. Flops of the smaller clock
# domain close the chain nearest to them behind a lockup latch that the
# larger domain's clock holds.
proc scan_stitch {count in_port out_port report} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }

  # Clock domains and first stages
  set domains {}
  set roots {}
  set stages {}
  foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root $inst
    dict set roots $inst $root
    if {[first_stage $inst $root]} {
      dict set stages $inst 1
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {root members} $domains { list $root [llength $members] }]]
  set main_root [lindex $ranked 0 0]
  set main [dict get $domains $main_root]
  set others {}
  foreach entry [lrange $ranked 1 end] {
    lappend others [lindex $entry 0]
  }
  if {[llength $others] > 1} {
    error "scan_stitch: more than two clock domains: [dict keys $domains]"
  }

  # Chain lengths, and the strip whose chain takes the other domain
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend lengths [expr {$total / $count + ($chain < $total % $count)}]
  }
  set tail {}
  set tail_chain -1
  if {[llength $others]} {
    set tail [dict get $domains [lindex $others 0]]
    set sum 0
    foreach inst $tail {
      incr sum [lindex [location_of $inst] 0]
    }
    set centre [expr {$sum / [llength $tail]}]
    set by_x [lsort -integer [lmap inst $flops { lindex [location_of $inst] 0 }]]
    set tail_chain 0
    set start 0
    foreach length $lengths {
      if {$centre <= [lindex $by_x [expr {$start + $length - 1}]]} break
      incr start $length
      incr tail_chain
    }
    set tail_chain [expr {min($tail_chain, $count - 1)}]
    lset lengths $tail_chain [expr {[lindex $lengths $tail_chain] - [llength $tail]}]
  }

  set sorted [lmap entry [lsort -integer -index 1 [lmap inst $main { list $inst [lindex [location_of $inst] 0] }]] {
    lindex $entry 0
  }]
  set band [expr {round(40.0 * $dbu)}]
  set channel [open $report w]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [lindex $lengths $chain]
    set members [u_order [lrange $sorted $start [expr {$start + $length - 1}]] $band]
    incr start $length
    if {$chain == $tail_chain} {
      lappend members {*}[u_order $tail $band]
    }
    set members [keep_ends_clear $members $stages $roots]

    # Wiring from scan_in[i], with a lockup latch where the clock changes
    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      $in_term connect $previous
    }
    set latches 0
    set last ""
    foreach inst $members {
      if {$last ne "" && [dict get $roots $inst] ne [dict get $roots $last]} {
        set name "scan_lockup_${chain}_$latches"
        set latch [odb::dbInst_create $block [$db findMaster $::lockup_latch] $name]
        set tie   [odb::dbInst_create $block [$db findMaster [lindex $::tie_high 0]] "${name}_tie"]
        set high  [odb::dbNet_create $block "${name}_high"]
        set held  [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm [lindex $::tie_high 1]] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $held
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[location_of $last]
          $cell setPlacementStatus PLACED
        }
        set previous $held
        incr latches
      }
      set scan_in [$inst findITerm SCD]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $previous
      set previous [output_net $inst Q]
      set last $inst
    }
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    $out_term connect $previous

    set length_um 0.0
    set from [location_of [lindex $members 0]]
    foreach inst [lrange $members 1 end] {
      set to [location_of $inst]
      set length_um [expr {$length_um + (abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
      set from $to
    }
    puts [format "scan: chain %d  %5d flops  %8.0f um  %s%s" $chain [llength $members] $length_um \
      [expr {$latches ? "$latches lockup latch, " : ""}] "ends [[lindex $members end] getName]"]
    puts $channel "chain $chain [llength $members]"
    foreach inst $members {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel
}
