# =============================================================================
# repair.tcl : timing repair of a routed top ECO round
# =============================================================================

source eco/plj_top/setup.tcl

# The port budgets count from clock arrivals, so the parasitics are read
# before the constraints, and again after them for the loads they set.
# Scan shift is repaired in the same session, because the delay cells
# that the swap took out held the shift paths' hold.
set ::clock_tree_built 1
set label $::env(ECO_TO)
set parasitics $results/$::env(ECO_FROM)_parasitics
read_db $results/$::env(ECO_FROM).odb
read_corner_spefs $parasitics
read_constraints
add_shift_mode
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
  read_spef {*}[hook_corner_load $scene] $parasitics/$corner.spef
}
set block [ord::get_db_block]

foreach name [banned_masters] {
  if {[llength [get_lib_cells -quiet */$name]]} {
    set_dont_use [get_lib_cells */$name]
  }
}

# Cells, masters, places and connections before repair
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

set masters {}
set places {}
set pins {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  dict set pins [$inst getName] [connections $inst]
}

route_settings
global_route -start_incremental

# -----------------------------------------------------------------------------
# Legalization of the new cells alone
# -----------------------------------------------------------------------------
# Boxes of the cells that stand in each row, by the row's lower edge
proc row_boxes {} {
  set rows {}
  set large {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::masters [$inst getName]]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    if {[[$inst getMaster] isBlock]} {
      lappend large $entry
    } else {
      dict lappend rows [$box yMin] $entry
    }
  }
  return [list $rows $large]
}

proc row_spans {} {
  set spans {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc overlaps {box entries inst} {
  lassign $box x0 y0 x1 y1
  foreach entry $entries {
    lassign $entry ex0 ey0 ex1 ey1 other
    if {$other ne $inst && $ex0 < $x1 && $x0 < $ex1 && $ey0 < $y1 && $y0 < $ey1} {
      return 1
    }
  }
  return 0
}

# Every cell that the round started with goes back to its own place and
# is locked there before the legalizer runs, so that only new cells move.
# Repair moves cells when it makes room, and a legalizer run with sized
# cells movable shifted them, neither of which the frozen placement
# allows. A sized cell whose new box leaves its row or overlaps another
# kept cell takes its old size back. Returns the names of those.
proc legalize_new_cells {} {
  set kept {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} continue
    lassign [dict get $::places $name] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend kept $inst
  }

  lassign [row_boxes] rows large
  set spans [row_spans]
  set reverted {}
  foreach inst $kept {
    set name [$inst getName]
    if {[dict get $::masters $name] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set inside 0
    if {[dict exists $spans [$box yMin]]} {
      foreach span [dict get $spans [$box yMin]] {
        lassign $span x0 x1
        if {$x0 <= [$box xMin] && [$box xMax] <= $x1} {
          set inside 1
        }
      }
    }
    set neighbours {}
    if {[dict exists $rows [$box yMin]]} {
      set neighbours [dict get $rows [$box yMin]]
    }
    if {!$inside || [overlaps $bounds $neighbours $inst] || [overlaps $bounds $large $inst]} {
      lassign [dict get $::places $name] x y orient
      $inst swapMaster [[ord::get_db] findMaster [dict get $::masters $name]]
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend reverted $name
    }
  }

  set held {}
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $reverted
}

# A cell that took its old size back is kept from sizing for the rest of
# the round, so that the next repair buffers its path instead.
proc hold_back {reverted} {
  if {[llength $reverted]} {
    set_dont_touch [get_cells $reverted]
    lappend ::untouchable {*}$reverted
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup repair may only size, buffer, swap like pins and clone gates: no
# cell moves, no buffer removal and no clock tree change, which the frozen
# placement and clock tree forbid. Setup is repaired to 0.35 ns, the ECO
# top's target of +0.296 ns and 0.05 ns for the new nets' routes: at
# 0.30 ns the last round left the ECO top of run R48 at +0.302 ns in its
# own timing and +0.2953 ns at sign-off. Hold is repaired to 0.05 ns, and
# 0.1 ns at the SRAM inputs by a clock uncertainty on their pins that the
# constraints do not have.
set setup_margin 0.35
set hold_margin  0.05
set untouchable {}
set setup_options [list -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp]

# Slew and load keep 15% in hand, because the routes of the new nets add
# a few percent over the extraction that the round repairs on.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${label}_limits_before.rpt
repair_design -slew_margin 15 -cap_margin 15
set reverted [legalize_new_cells]
if {[llength $reverted]} {
  hold_back $reverted
  repair_design -slew_margin 15 -cap_margin 15
  hold_back [legalize_new_cells]
}
puts "$label: [llength $untouchable] cells sized for slew or load took their old size back"

# A sized cell that went back is held as it is, and the next round sizes
# others. Paths still short after three rounds are buffered.
set round 0
while {[worst_slack -max] < $setup_margin && $round < 3} {
  repair_timing {*}$setup_options -sequence "sizeup,swap,clone"
  set reverted [legalize_new_cells]
  puts [format "$label: round %d, %d sized cells took their old size back, setup WNS %.3f ns" \
    $round [llength $reverted] [worst_slack -max]]
  if {![llength $reverted]} break
  hold_back $reverted
  incr round
}
if {[worst_slack -max] < $setup_margin} {
  repair_timing {*}$setup_options -sequence "buffer"
  hold_back [legalize_new_cells]
}
puts [format "$label: setup WNS %.3f ns after buffering" [worst_slack -max]]

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $index_sram} {
    lappend sram_clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
# Hold repair moves cells to make room for its buffers unless told not to
set_clock_uncertainty -hold 0.10 $sram_clock_pins
set reverted {}
for {set round 0} {$round < 2 && [worst_slack -min] < $hold_margin} {incr round} {
  repair_timing -hold -hold_margin $hold_margin {*}[hook_repair_no_moves_no_replace]
  set reverted [legalize_new_cells]
  hold_back $reverted
}
unset_clock_uncertainty -hold $sram_clock_pins
if {[llength $untouchable]} {
  unset_dont_touch [get_cells $untouchable]
}

check_placement
puts [format "$label: %d sized cells took their old size back; setup WNS %.3f ns, hold WNS %.3f ns" \
  [llength $untouchable] [worst_slack -max] [worst_slack -min]]

set added   0
set resized 0
set moved   0
set touched {}

# Nets of cells whose pins were swapped or whose nets were split
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $pins $name]} continue
  set now [connections $inst]
  if {$now ne [dict get $pins $name]} {
    foreach {pin net} [concat $now [dict get $pins $name]] {
      set net [$block findNet $net]
      if {$net ne "NULL"} {
        dict set touched $net 1
      }
    }
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  if {[dict exists $masters $name]} {
    incr resized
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
# No cell of the frozen top may have moved. Cells that an earlier round
# added may, and are looked up in the frozen DEF only when they did.
set frozen_def [file join [file dirname $start_db] final.def]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [concat [$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
    if {[catch {exec grep -c -F -e "- $name " $frozen_def}]} {
      puts "$label: added cell $name moved"
      continue
    }
    puts "$label: $name moved from [dict get $places $name] to [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
set removed 0
dict for {name -} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "$label: $added cells added, $resized resized, $moved moved, $removed removed"
if {$moved || $removed} {
  error "$label: $moved cells moved and $removed removed"
}

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------
dict for {net -} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$label: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

report_banned $label
save_stage $label
