# =============================================================================
# repair.tcl : timing repair of the swapped slice on its extraction
# =============================================================================

source eco/plj_slice/setup.tcl

# The port budgets count from clock arrivals, so the parasitics are read
# before the constraints, and again after them for the loads they set
set ::clock_tree_built 1
# The downsized database has no extraction of its own: its few rerouted
# nets are timed on the extraction of the round before it.
set parasitics $results/$::env(ECO_PARASITICS)_parasitics
read_db $results/$::env(ECO_FROM).odb
read_corner_spefs $parasitics
read_constraints
read_corner_spefs $parasitics

# Shift mode is repaired in the same session, for the crossings between
# the two clock pins that the slice keeps against the top's skew budget
add_shift_mode
foreach {scene corner} {shift_slow slow shift_fast fast} {
  read_spef {*}[hook_corner_load $scene] $parasitics/$corner.spef
}
set block [ord::get_db_block]

set banned [banned_masters]
foreach name $banned {
  if {[llength [get_lib_cells -quiet */$name]]} {
    set_dont_use [get_lib_cells */$name]
  }
}

# -----------------------------------------------------------------------------
# Frozen cells
# -----------------------------------------------------------------------------
# Every cell of the frozen slice stays LOCKED through repair and
# legalization. Only the cells that repair adds or sizes are then placed.
set masters {}
set places {}
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

route_settings
global_route -start_incremental

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Margins as in the frozen flow: setup 0.05 ns, hold 0.05 ns, and 0.1 ns at
# the SRAM inputs by a clock uncertainty on their pins that the constraints
# do not have. Setup and hold repair run only where a margin is missed.
set setup_margin 0.05
set hold_margin  0.05

report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/repair_limits_before.rpt
repair_design

if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
set_clock_uncertainty -hold 0.10 $sram_clock_pins
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
unset_clock_uncertainty -hold $sram_clock_pins

# -----------------------------------------------------------------------------
# Legalization of the new and sized cells alone
# -----------------------------------------------------------------------------
# A sized cell of the frozen slice keeps its place: one that got smaller
# fits it, and one that got wider takes its old size back. Cells that the
# ECO added (eco_*) and repair's new cells are placed again.
set moving {}
set widened 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[dict exists $masters $name] && ![string match eco_* $name]} {
      set old [[ord::get_db] findMaster [dict get $masters $name]]
      if {[[$inst getMaster] getWidth] > [$old getWidth]} {
        $inst swapMaster $old
        incr widened
      }
      lassign [dict get $places $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend moving $inst
  }
}
puts "repair: $widened frozen cells that grew took their old size back"
if {$widened && [worst_slack -max] < 0} {
  error "repair: setup fails once the grown cells have their old size"
}
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set added   0
set resized 0
set touched {}
foreach inst $moving {
  if {[dict exists $masters [$inst getName]]} {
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
set removed 0
dict for {name -} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "repair: $added cells added, $resized resized, $removed removed"

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------
dict for {net -} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

report_banned repair
save_stage repair
