# =============================================================================
# downsize.tcl : in-place downsizing of the swapped slice on its extraction
# =============================================================================
# The kit update adds cells (the swap's inverters, the hold buffers that
# the lost delay cells leave to repair). This stage gives back area where
# setup slack at the raised capacitance allows: a logic cell takes a
# smaller size of its own kind, under its name and at its place. No cell is
# added, removed or moved, and no cell of a clock tree, no register, no
# cell at a port and no driver of an SRAM input changes. The next stage
# repairs hold after it.

source eco/plj_slice/setup.tcl

set ::clock_tree_built 1
set parasitics $results/$::env(ECO_FROM)_parasitics
read_db $results/$::env(ECO_FROM).odb
read_corner_spefs $parasitics
read_constraints
read_corner_spefs $parasitics
add_shift_mode
foreach {scene corner} {shift_slow slow shift_fast fast} {
  read_spef {*}[hook_corner_load $scene] $parasitics/$corner.spef
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

foreach name [banned_masters] {
  if {[llength [get_lib_cells -quiet */$name]]} {
    set_dont_use [get_lib_cells */$name]
  }
}

# Setup slack kept in hand: the frozen flow's 0.05 ns, and as much again
# for the routes of the changed nets and the hold buffers still to come.
set setup_margin 0.10

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] / $::dbu * [$master getHeight] / $::dbu}
}

# -----------------------------------------------------------------------------
# Cells held as they are
# -----------------------------------------------------------------------------
# The clock trees: every cell reached from a clock source through the
# clock pins of buffers, inverters and clock gates, up to the registers
proc clock_tree_cells {} {
  set cells {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend nets [[ord::get_db_block] findNet [get_full_name $source]]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cells $inst]} continue
      dict set cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  dict keys $cells
}

set held {}
foreach inst [clock_tree_cells] {
  dict set held $inst clock
}
# The cells at the slice's ports: the abstract gives the top their gate and
# diffusion areas for its antenna rules, and the top is routed against them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $held $inst]} {
      dict set held $inst port
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match *lgcp* [$master getName]] || [string match *dl* [$master getName]]} {
    dict set held $inst register
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial]} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
          dict set held [$driver getInst] macro_driver
        }
      }
    }
  }
}
set counts {}
dict for {inst why} $held {
  dict incr counts $why
}
puts "downsize: held [dict size $held] cells ([join [lmap {k v} $counts {format "%s %d" $k $v}] {, }])"
set_dont_touch [get_cells [lmap inst [dict keys $held] {$inst getName}]]

# -----------------------------------------------------------------------------
# Downsizing
# -----------------------------------------------------------------------------
set masters {}
set places {}
set area_before 0.0
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  set area_before [expr {$area_before + [cell_area $inst]}]
}
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# Limits that the swap already broke at the raised capacitance are the
# repair stage's (repair_design); this stage answers only for new ones
proc limit_pins {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  lsort -unique $pins
}
set limits_before [limit_pins $results/reports/downsize_limits_before.rpt]
puts "downsize: [llength $limits_before] pins over a limit before downsizing, left to the repair stage"

route_settings
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $setup_margin {*}[hook_repair_no_remap] -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_vt_swap {*}[hook_repair_no_moves]

# A cell of the frozen slice that power recovery made wider would not fit
# its place: it takes its old size back. A cell that the swap added (an
# inverter, named eco_*) may grow, and is placed again with every other
# cell held where it stands.
proc restore {inst} {
  set name [$inst getName]
  lassign [dict get $::places $name] x y orient
  $inst swapMaster [[ord::get_db] findMaster [dict get $::masters $name]]
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc added_by_eco {inst} {
  string match eco_* [$inst getName]
}

set widened 0
set grown {}
foreach inst [changed_cells] {
  set old [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
  if {[[$inst getMaster] getWidth] <= [$old getWidth]} {
    lassign [dict get $places [$inst getName]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
  } elseif {[added_by_eco $inst]} {
    lappend grown $inst
  } else {
    restore $inst
    incr widened
  }
}
puts "downsize: $widened frozen cells that grew took their old size back, [llength $grown] added cells grew"

# Power recovery also moves cells off sagging rails, whatever the options
# say; a frozen cell that moved without a new size goes back (run R38)
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [added_by_eco $inst]} continue
  lassign [dict get $places $name] x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved
  }
}
puts "downsize: $moved frozen cells moved by power recovery put back"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $grown $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Setup below the margin, or a slew, load or fanout limit broken, sends the
# downsized cells on the worst path or at the broken net back to their
# size, until both hold.
set restored 0
for {set round 0} {$round < 200} {incr round} {
  set back {}
  if {[worst_slack -max] < $setup_margin} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_top_level_port]} continue
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL" && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend back $inst
      }
    }
  }
  if {![llength $back]} break
  foreach inst [lsort -unique $back] {
    restore $inst
    set_dont_touch [get_cells [$inst getName]]
    incr restored
  }
}

# A pin over a limit sends a downsized driver of its net back. Where that
# driver is held, its own input slew is to blame, so the downsized drivers
# of its inputs go back instead.
proc changed_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  set found {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc limit_drivers {} {
  set drivers {}
  set file $::results/reports/downsize_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    # Bus and generate names hold brackets, which the pin query would read
    # as a pattern
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      error "downsize: no pin $name"
    }
    foreach inst [changed_driver $pin] {
      if {[dict get $::masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend drivers $inst
        continue
      }
      foreach input [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        foreach before [changed_driver $input] {
          if {[dict get $::masters [$before getName]] ne [[$before getMaster] getName]} {
            lappend drivers $before
          }
        }
      }
    }
  }
  lsort -unique $drivers
}
for {set round 0} {$round < 5} {incr round} {
  set back [limit_drivers]
  if {![llength $back]} break
  foreach inst $back {
    restore $inst
    incr restored
  }
}
puts "downsize: $restored cells took their old size back for setup or limits"

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set area_after 0.0
foreach inst [$block getInsts] {
  set area_after [expr {$area_after + [cell_area $inst]}]
}
set changed [changed_cells]
set kinds {}
set touched {}
foreach inst $changed {
  dict incr kinds "[dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
set limits 0
foreach name [limit_pins $results/reports/downsize_limits.rpt] {
  if {$name ni $limits_before} {
    incr limits
  }
}

set channel [open $results/reports/downsize.rpt w]
set smaller 0
set larger 0
foreach inst $changed {
  set old [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
  if {[[$inst getMaster] getWidth] > [$old getWidth]} {
    incr larger
  } else {
    incr smaller
  }
}
set lines [list \
  [format "downsize: %d cells downsized in place, %d added inverters upsized, %.1f um2 of cell area given back" \
     $smaller $larger [expr {$area_before - $area_after}]] \
  [format "downsize: setup WNS %.3f ns before, %.3f ns after (margin %.2f ns)" \
     $setup_before [worst_slack -max] $setup_margin] \
  [format "downsize: hold WNS %.3f ns before, %.3f ns after" $hold_before [worst_slack -min]] \
  [format "downsize: %d new slew, capacitance or fanout violations" $limits]]
foreach line $lines {
  puts $line
  puts $channel $line
}
puts $channel ""
puts $channel "cells  from -> to"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts $channel [format "%5d  %s" $count $kind]
}
puts $channel ""
puts $channel "instance  from -> to"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  puts $channel "[$inst getName]  [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
}
close $channel
if {$limits} {
  error "downsize: $limits limit violations left"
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
puts "downsize: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect
check_placement

report_banned downsize
save_stage downsize
