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
  read_spef -corner $scene $parasitics/$corner.spef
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
# Legalization of the new and sized cells alone
# -----------------------------------------------------------------------------
# Every unchanged cell is held. A sized cell of the frozen top that does
# not fit in its place takes its old size back, because the frozen
# placement allows no start cell to move. Returns the names of those.
proc legalize_new_cells {} {
  set held {}
  set sized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} continue
    if {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
      lappend sized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement

  set reverted {}
  foreach inst $sized {
    set name [$inst getName]
    lassign [dict get $::places $name] x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $::masters $name]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend held $inst
      lappend reverted [$inst getName]
    }
  }
  if {[llength $reverted]} {
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $reverted
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup repair may only size, buffer, swap like pins and clone gates: no
# cell moves, no buffer removal and no clock tree change, which the frozen
# placement and clock tree forbid. Margins as in the frozen flow: setup
# 0.05 ns, hold 0.05 ns, and 0.1 ns at the SRAM inputs by a clock
# uncertainty on their pins that the constraints do not have.
set setup_margin 0.05
set hold_margin  0.05
set untouchable {}
set setup_options [list -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${label}_limits_before.rpt
repair_design

# A sized cell that went back is held as it is, and the next round sizes
# others. Paths still short after three rounds are buffered.
set round 0
while {[worst_slack -max] < $setup_margin && $round < 3} {
  repair_timing {*}$setup_options -sequence "sizeup,swap,clone"
  set reverted [legalize_new_cells]
  puts [format "$label: round %d, %d sized cells took their old size back, setup WNS %.3f ns" \
    $round [llength $reverted] [worst_slack -max]]
  if {![llength $reverted]} break
  set_dont_touch [get_cells $reverted]
  lappend untouchable {*}$reverted
  incr round
}
if {[worst_slack -max] < $setup_margin} {
  repair_timing {*}$setup_options -sequence "buffer"
}
puts [format "$label: setup WNS %.3f ns after buffering" [worst_slack -max]]
if {[llength $untouchable]} {
  unset_dont_touch [get_cells $untouchable]
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $index_sram} {
    lappend sram_clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
set_clock_uncertainty -hold 0.10 $sram_clock_pins
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
unset_clock_uncertainty -hold $sram_clock_pins

set reverted [legalize_new_cells]
check_placement
puts [format "$label: %d sized cells took their old size back; setup WNS %.3f ns, hold WNS %.3f ns" \
  [llength $reverted] [worst_slack -max] [worst_slack -min]]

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
