# =============================================================================
# route.tcl : router violations and the cells behind them
# =============================================================================

# Violations in a report of the router's checker
proc drc_markers {report} {
  if {![file exists $report]} {
    error "route: no violation report $report"
  }
  set markers 0
  set channel [open $report r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
  }
  close $channel
  return $markers
}

# Signal nets named in the markers of a report
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $report r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $net 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

# Moves the standard cells on the given nets one row down and legalizes
# them with every other cell held in place. A cell on a net to a macro pin
# moves 10 um away from the macro instead, because a cell in front of the
# pins blocks the access to its neighbours. Returns the nets whose pins
# moved, whose wires are then removed.
proc move_net_cells {nets} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set away [expr {10 * [$block getDbUnitsPerMicron]}]

  set moving {}
  foreach net $nets {
    set macro NULL
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      if {$macro eq "NULL"} {
        dict set moving $inst [list 0 [expr {-$row_height}]]
      } else {
        set macro_box [$macro getBBox]
        set middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
        lassign [$inst getLocation] x y
        dict set moving $inst [list [expr {$x > $middle ? $away : -$away}] 0]
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  dict for {inst step} $moving {
    lassign [$inst getLocation] x y
    lassign $step dx dy
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  dict for {inst -} $moving {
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
  return [dict keys $touched]
}
