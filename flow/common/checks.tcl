# =============================================================================
# checks.tcl : layout and constraint checks that stop CI
# =============================================================================
# Each check prints one line per finding, starting with "check:", and
# returns the number of findings. A check that cannot run is an error.

proc finding {name text} {
  puts "check: $name: $text"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Before detailed placement the cells sit off their rows, so the grid is
# then checked without them (legal) and their pins by net alone.
proc check_supplies {power ground legal} {
  set block [ord::get_db_block]
  set found 0
  foreach net [list $power $ground] {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || ![$supply isSpecial]} {
      finding supply "no special net $net"
      incr found
      continue
    }
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} result] || $result != 1} {
      finding supply "net $net has shapes cut off from its pins ($result)"
      incr found
    }
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$open < 20} {
          finding supply "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
        incr open
      }
    }
  }
  if {$open >= 20} {
    finding supply "$open supply pins off their nets in all"
  }
  return [expr {$found + $open}]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Every macro is placed and fixed, on the manufacturing grid, inside the
# core, in one of the allowed orientations, at least min_gap from any other
# macro, with a hard placement blockage over any gap narrower than a
# channel, and with room in front of its pin edge.
proc check_macros {master count orientations min_gap channel} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [expr {round([$tech getManufacturingGrid])}]
  set core  [$block getCoreArea]
  set found 0

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != $count} {
    finding macro "[llength $macros] instances of $master, $count expected"
    incr found
  }

  set boxes {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      finding macro "$name is [$inst getPlacementStatus], not fixed"
      incr found
    }
    if {[$inst getOrient] ni $orientations} {
      finding macro "$name is turned [$inst getOrient]"
      incr found
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      finding macro "$name at ($x, $y) is off the manufacturing grid"
      incr found
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      finding macro "$name leaves the core"
      incr found
    }
  }

  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gap_limit [expr {round($min_gap * $dbu)}]
  set channel_limit [expr {round($channel * $dbu)}]
  foreach first $macros {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set gap [expr {max($gap_x, $gap_y)}]
      if {$gap < 0} {
        finding macro "[$first getName] overlaps [$second getName]"
        incr found
      } elseif {$gap < $gap_limit} {
        finding macro "[$first getName] and [$second getName] stand [expr {$gap / double($dbu)}] um apart"
        incr found
      } elseif {$gap < $channel_limit && $gap_y < 0} {
        set x0 [expr {min($ax1, $bx1)}]
        set x1 [expr {max($ax0, $bx0)}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        set covered 0
        foreach box $hard {
          lassign $box cx0 cy0 cx1 cy1
          if {$cx0 <= $x0 && $cx1 >= $x1 && $cy0 <= $y0 && $cy1 >= $y1} {
            set covered 1
          }
        }
        if {!$covered} {
          finding macro "the gap between [$first getName] and [$second getName] has no hard placement blockage"
          incr found
        }
      }
    }
  }

  # Room in front of each pin edge
  foreach inst $macros {
    lassign [dict get $boxes $inst] x0 y0 x1 y1
    set pin [[$inst findITerm A_CLK] getBBox]
    set east [expr {[$pin xMin] > ($x0 + $x1) / 2}]
    set room [expr {$east ? [$core xMax] - $x1 : $x0 - [$core xMin]}]
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 || $oy0 >= $y1} continue
      if {$east && $ox0 >= $x1} {
        set room [expr {min($room, $ox0 - $x1)}]
      } elseif {!$east && $ox1 <= $x0} {
        set room [expr {min($room, $x0 - $ox1)}]
      }
    }
    if {$room < $channel_limit} {
      finding macro "[$inst getName] has [expr {$room / double($dbu)}] um in front of its pins"
      incr found
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Reads one mode's constraints as sign-off reads them and counts names that
# match nothing, then endpoints and ports that nothing constrains.
proc check_constraints {sdc} {
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::checked_QUERY {*}$args]
      if {![llength $result] && "-of_objects" ni $args && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $result
    }]
  }
  read_sdc $sdc
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::checked_$query ::$query
  }

  set found 0
  foreach query $::unmatched {
    finding constraint "[file tail $sdc]: $query matches nothing"
    incr found
  }

  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock \
      -no_input_delay -no_output_delay
  }
  set lines [split [string trim $text] "\n"]
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      finding constraint "[file tail $sdc]: [string range $line 9 end]"
      incr found
    }
  }
  if {$found && [llength $lines] > 1} {
    foreach line [lrange $lines 0 30] {
      if {![string match "Warning:*" $line]} {
        puts "check:   $line"
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Shift-mode hold cut
# -----------------------------------------------------------------------------
# The shift constraints cut hold into the D inputs named in
# shift_uncaptured_d, because no scan flop captures D in shift. Each such
# pin must be the D input of a scan flop whose SCE pin the constraints hold
# at 1. Run after the shift constraints are read. An empty or missing list
# is a finding: the check then proves nothing.
proc check_shift_uncaptured {} {
  if {![info exists ::shift_uncaptured_d] || ![llength $::shift_uncaptured_d]} {
    finding shift_cut "the shift constraints name no uncaptured D inputs (shift_uncaptured_d)"
    return 1
  }
  set found 0
  set proved 0
  foreach pin $::shift_uncaptured_d {
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] ne "D"} {
      finding shift_cut "$name is not a D input"
      incr found
      continue
    }
    set inst [get_cells -of_objects $pin]
    set enable [get_pins -quiet [get_full_name $inst]/SCE]
    if {![llength $enable]} {
      finding shift_cut "$name belongs to [get_property $inst ref_name], which has no scan enable"
      incr found
      continue
    }
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "1"} {
      finding shift_cut "$name: scan enable [get_full_name $enable] is '$value' in shift, not 1"
      incr found
      continue
    }
    incr proved
  }
  puts "check: shift_cut: $proved D inputs proved uncaptured in shift, $found findings"
  return $found
}
