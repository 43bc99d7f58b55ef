# =============================================================================
# clock_trunk.tcl : designed clock trunks of the top (specification 5.4)
# =============================================================================
#
# Two H-trees run along the strip's spine, one from clk and one from
# ring_clk. Each has the same four stages, port buffer, root, branch and
# leaf, and the same cells. A leaf stands under a slice clock pin and
# drives that pin; the ring tree's leaves stand at the foot of the channel
# west of each slice and drive its ring_clk pin up the channel. A leaf that
# has registers of its own clock in its column also drives a delay section
# and a tap, under which the tree builder builds the register tree. Every
# place is read from the database: the slice pins, the SRAMs, the ports and
# the core. The figures below are those of section 5.4.

# Trunk and delay cells, and the delay section's length on each clock
set ::trunk_cell        sg13g2_buf_16
set ::trunk_port_cell   sg13g2_buf_16
set ::delay_cell        sg13g2_buf_2
set ::column_cell       sg13g2_buf_4

# A clk leaf drives 154 um to its pin, a ring_clk leaf 995 um up the
# channel. The clk leaf is the smaller cell whose stage then takes as long
# as the ring_clk leaf's with its wire, at both corners.
set ::leaf_cell         [dict create clk sg13g2_buf_4 ring_clk sg13g2_buf_16]
set ::trunk_ndr         clock_trunk

proc um_of {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# -----------------------------------------------------------------------------
# Geometry by query
# -----------------------------------------------------------------------------
# Slices in order of x, the strip's spine (midway between the index SRAMs'
# top edge and the slices' bottom edge), and each clock's pins on the
# slices, west to east
proc trunk_slices {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_cell} {
      lappend found [list [um_of [[$inst getBBox] xMin]] $inst]
    }
  }
  if {[llength $found] != 4} {
    error "clock_trunk: [llength $found] slices, not 4"
  }
  lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

proc trunk_spine_y {} {
  set sram_top 0.0
  set slice_bottom 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::index_sram} {
      set sram_top [expr {max($sram_top, [um_of [[$inst getBBox] yMax]])}]
    } elseif {$name eq $::slice_cell} {
      set slice_bottom [expr {min($slice_bottom, [um_of [[$inst getBBox] yMin]])}]
    }
  }
  if {$sram_top == 0.0 || $slice_bottom == 1e9} {
    error "clock_trunk: no SRAM or slice to place the spine by"
  }
  expr {($sram_top + $slice_bottom) / 2.0}
}

# Centre of a slice's pin, in microns
proc trunk_pin_xy {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "clock_trunk: no pin $pin on [$inst getName]"
  }
  lassign [iterm_centre $iterm] x y
  list [um_of $x] [um_of $y]
}

# x of the H-tree's nodes over four leaves: root, two branches, four leaves
proc trunk_nodes {leaf_x} {
  lassign $leaf_x a b c d
  set west [expr {($a + $b) / 2.0}]
  set east [expr {($c + $d) / 2.0}]
  list [expr {($west + $east) / 2.0}] [list $west $east] $leaf_x
}

# Where ring_clk could stand on the south edge for its feed to match
# clk's: as far from the ring tree's root as clk's port is from clk's, on
# either side. Used by the floorplan, which places ring_clk at the first of
# the two places that is free.
proc ring_port_x {clk_port_x} {
  set slices [trunk_slices]
  set clk_x  [lmap inst $slices { lindex [trunk_pin_xy $inst clk] 0 }]
  set ring_x [lmap inst $slices { lindex [trunk_pin_xy $inst ring_clk] 0 }]
  set clk_root  [lindex [trunk_nodes $clk_x] 0]
  set ring_root [lindex [trunk_nodes $ring_x] 0]
  set offset [expr {abs($clk_port_x - $clk_root)}]
  list [expr {$ring_root - $offset}] [expr {$ring_root + $offset}]
}

# -----------------------------------------------------------------------------
# Building
# -----------------------------------------------------------------------------
proc trunk_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "clock_trunk: net $name exists"
  }
  $net setSigType CLOCK
  return $net
}

# One buffer at (x, y) microns, its input on net_in; returns its output net
proc trunk_buffer {name master_name x y net_in} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "clock_trunk: instance $name exists"
  }
  set dbu [$block getDbUnitsPerMicron]
  set w   [$master getWidth]
  $inst setLocation [expr {round($x * $dbu - $w / 2.0)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set net [trunk_net ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net_in
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::trunk_insts $inst
  lappend ::trunk_nets  $net
  return $net
}

# Sinks of a port's net: every load, slices' clock pins kept apart
proc port_sinks {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    lappend sinks $iterm
  }
  return $sinks
}

# Build one clock's trunk. leaf_pins: per slice, in x order, the pin that
# the leaf drives (clk or ring_clk); registers go to the column of the
# nearest leaf. Returns the tap nets, for the tree builder.
proc build_trunk {port leaf_pin spine_y} {
  set block  [ord::get_db_block]
  set slices [trunk_slices]
  set bterm  [$block findBTerm $port]
  set root   [$bterm getNet]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [um_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core   [$block getCoreArea]

  set leaf_x  [lmap inst $slices { lindex [trunk_pin_xy $inst $leaf_pin] 0 }]
  lassign [trunk_nodes $leaf_x] root_x branch_x leaf_x

  # Loads of the port: the slices' pins and the registers and gates
  set slice_pins {}
  set others {}
  foreach iterm [port_sinks $port] {
    if {[[[$iterm getInst] getMaster] getName] eq $::slice_cell} {
      lappend slice_pins $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $slice_pins] != 4} {
    error "clock_trunk: $port reaches [llength $slice_pins] slice pins, not 4"
  }
  foreach iterm [concat $slice_pins $others] {
    $iterm disconnect
  }

  # Port buffer inside the core beside the port, then root, branches, leaves
  set px [expr {min(max($port_x, [um_of [$core xMin]] + 5.0), [um_of [$core xMax]] - 5.0)}]
  set py [expr {min(max($port_y, [um_of [$core yMin]] + 2.0), [um_of [$core yMax]] - 5.0)}]
  set feed   [trunk_buffer ${port}_trunk_port $::trunk_port_cell $px $py $root]
  set top    [trunk_buffer ${port}_trunk_root $::trunk_cell $root_x $spine_y $feed]
  set leaves {}
  foreach bx $branch_x side {west east} {
    set branch [trunk_buffer ${port}_trunk_$side $::trunk_cell $bx $spine_y $top]
    foreach lx [lrange $leaf_x [expr {$side eq "west" ? 0 : 2}] [expr {$side eq "west" ? 1 : 3}]] {
      lappend leaves [list $lx [trunk_buffer ${port}_trunk_leaf[llength $leaves] [dict get $::leaf_cell $port] \
        $lx $spine_y $branch] \
        $branch]
    }
  }

  # Each slice pin alone on its leaf
  foreach inst $slices entry $leaves {
    [$inst findITerm $leaf_pin] connect [lindex $entry 1]
  }

  # Registers and gates to the column of the nearest leaf, behind a delay
  # section and a tap at that leaf
  set columns {}
  foreach iterm $others {
    lassign [iterm_centre $iterm] x y
    set x [um_of $x]
    set best 0
    for {set i 1} {$i < 4} {incr i} {
      if {abs($x - [lindex $leaves $i 0]) < abs($x - [lindex $leaves $best 0])} {
        set best $i
      }
    }
    dict lappend columns $best $iterm
  }
  set taps {}
  dict for {column iterms} $columns {
    lassign [lindex $leaves $column] lx - branch
    set net [trunk_buffer ${port}_trunk_column$column $::column_cell $lx [expr {$spine_y - 4.0}] $branch]
    set net [trunk_buffer ${port}_trunk_tap$column $::trunk_cell $lx [expr {$spine_y - 8.0}] $net]
    foreach iterm $iterms {
      $iterm connect $net
    }
    lappend taps $net
    lappend ::trunk_taps $net
    lappend ::trunk_columns [list $port $leaf_pin $column [lindex $::trunk_insts end] $lx [expr {$spine_y - 4.0}]]
    puts [format "clock_trunk: %s column %d at x %.1f um: %d loads" $port $column $lx [llength $iterms]]
  }
  puts [format "clock_trunk: %s port at (%.1f, %.1f), root at %.1f, branches at %.1f and %.1f, leaves at %s, spine y %.1f um" \
    $port $port_x $port_y $root_x {*}$branch_x [join [lmap x $leaf_x {format %.1f $x}] ", "] $spine_y]
  return $taps
}

# Nets behind clock gates that the taps reach: the tree builder builds a
# tree behind a gate only if the gate's output net is listed too
proc gated_nets {taps} {
  set found {}
  foreach net $taps {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match *lgcp* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
        }
      }
    }
  }
  return $found
}

set ::trunk_insts {}
set ::trunk_nets  {}
set ::trunk_taps  {}
set ::trunk_columns {}

# Trunk nets other than the taps: Metal4 and Metal5 at double width and spacing; trunk cells
# are neither sized nor moved by repair
proc protect_trunks {} {
  set nets {}
  foreach net $::trunk_nets {
    if {$net ni $::trunk_taps} {
      lappend nets $net
    }
  }
  set insts {}
  foreach inst $::trunk_insts {
    if {[[$inst findITerm X] getNet] ni $::trunk_taps} {
      lappend insts $inst
    }
  }
  set ndr [[ord::get_db_block] findNonDefaultRule $::trunk_ndr]
  if {$ndr eq "NULL"} {
    create_ndr -name $::trunk_ndr -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
  }
  foreach net $nets {
    assign_ndr -ndr $::trunk_ndr -net [$net getName]
  }
  hook_route_on_layers Metal4-Metal5 [get_nets [lmap net $nets { $net getName }]]

  # Each trunk net is routed first and kept within 10% (and 20 um) of the
  # half perimeter of its pins, so that both trunks take straight routes
  # through the crowded parts of the strip alike
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [um_of [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    hook_route_within [format %.0f [expr {1.1 * $span + 20.0}]] [get_nets [$net getName]]
  }

  set_dont_touch [get_cells [lmap inst $insts { $inst getName }]]
  set_dont_touch [get_nets [lmap net $nets { $net getName }]]
  puts "clock_trunk: [llength $insts] trunk cells and [llength $nets] trunk nets held, [llength $::trunk_taps] taps left to the tree builder"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# The slice's own insertion to its registers, as its timing view gives it:
# the max_clock_tree_path arc of a clock pin at the view's smallest input
# slew, read from the view of the corner
proc slice_view_insertion {pin corner} {
  set key [string toupper $corner]
  set view ""
  foreach lib $::env(MACRO_LIBS_$key) {
    if {[string match *$::slice_cell* [file tail $lib]]} {
      set view $lib
    }
  }
  if {$view eq ""} {
    error "clock_trunk: no slice view among MACRO_LIBS_$key"
  }
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    set at [string first "pin ($pin)" $text]
  }
  if {$at < 0} {
    error "clock_trunk: no pin $pin in $view"
  }
  set arc [string first "max_clock_tree_path" $text $at]
  if {$arc < 0 || ![regexp -start $arc {values\s*\(\s*"([^"]+)"} $text -> values]} {
    error "clock_trunk: no max_clock_tree_path of $pin in $view"
  }
  lindex [split $values ,] 0
}

# Late arrival at the slow corner and early at the fast one on each
# slice's two clock pins, the difference between them, and the top's
# registers of clk against the slices' (pin plus the view's insertion)
proc report_trunk_match {title} {
  puts "clock_trunk: slice pins $title"
  foreach inst [trunk_slices] {
    set name [$inst getName]
    set row [format "clock_trunk:   %-9s" $name]
    foreach corner {slow fast} index {1 0} {
      set core [lindex [corner_arrival [get_pins $name/clk] $corner] $index]
      set ring [lindex [corner_arrival [get_pins $name/ring_clk] $corner] $index]
      append row [format "  %s clk %.3f ring_clk %.3f (ring - clk %+.3f)" $corner $core $ring [expr {$ring - $core}]]
    }
    puts $row
  }
  foreach corner {slow fast} index {1 0} {
    set pins [lmap inst [trunk_slices] { lindex [corner_arrival [get_pins [$inst getName]/clk] $corner] $index }]
    set times {}
    foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
      lappend times [lindex [corner_arrival $pin $corner] $index]
    }
    set insertion [slice_view_insertion clk $corner]
    puts [format "clock_trunk:   %s: top registers of clk mean %.3f (%.3f to %.3f) ns; slice pins mean %.3f ns plus the view's insertion %.3f ns = %.3f ns; top less slice registers %+.3f ns" \
      $corner [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $pins] \
      $insertion [expr {[mean $pins] + $insertion}] [expr {[mean $times] - [mean $pins] - $insertion}]]
  }
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Register clock pins behind a net, through buffers and inverters
proc registers_behind {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The eight tree nets with room under the fanout limit, within 800 um of a
# location (1,600 um if fewer than eight lie there), whose drivers' arrival
# plus 0.3 ns for the gate's buffer and wires comes nearest the target.
# 800 um takes in the delay section and tree of a gate's own column
# wherever the gate stands in the strip. attach_early_clock chooses among
# them: offered every net, it takes the nearest eight, which in a full
# column are late leaf nets.
proc nets_near_gate {tree location target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach reach {800 1600} {
    set scored {}
    foreach net $tree {
      if {[net_loads $net] < 8 && [distance_to_net $net $location] <= $reach * $dbu} {
        set arrival [lindex [tree_net_driver $net] 1]
        lappend scored [list [expr {abs($arrival + 0.3 - $target)}] $net]
      }
    }
    if {[llength $scored] >= 8} {
      return [lmap entry [lrange [lsort -real -index 0 $scored] 0 7] { lindex $entry 1 }]
    }
  }
  error "clock_trunk: [llength $scored] tree nets with room within 1600 um of a clock gate, fewer than 8"
}

# Puts a buffer on the site of the driver of its input net; the next
# legalization finds it a free site nearby
proc move_beside_driver {buffer} {
  set driver ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock_trunk: no driver on the input net of [$buffer getName]"
  }
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

# Routed gated trees came out 0 to 0.4 ns after the ungated registers in run
# R43, and trim_clock_gates can only delay a gate, so each gate aims its
# registers this much before the ungated ones.
set ::gate_early_aim 0.1
proc join_clock_gates {port} {
  set tree  [column_tree_nets $port]
  set gates {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }
  if {![llength $gates]} {
    return
  }
  set gated {}
  foreach inst $gates {
    set out [[$inst findITerm GCLK] getNet]
    foreach iterm [registers_behind $out] {
      dict set gated [pin_name $iterm] $inst
    }
  }
  set free {}
  foreach pin [all_registers -clock $port -rise_clock $port -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend free [late_arrival [get_full_name $pin]]
    }
  }
  set level [mean $free]
  set index 0
  foreach inst $gates {
    set clock  [$inst findITerm CLK]
    set behind [registers_behind [[$inst findITerm GCLK] getNet]]
    set late   [mean [lmap iterm $behind { late_arrival [pin_name $iterm] }]]
    set pin    [late_arrival [pin_name $clock]]
    set target [expr {$pin - ($late - $level) - $::gate_early_aim}]
    # Only tree nets near the gate are offered: a net from across the
    # die gives the gate a long clock wire, whose delay the extraction
    # here read at a third of sign-off's (2.3 mm from column 0 to a gate
    # of the walker, run R44's packed-field top, 0.49 ns against 0.16 ns
    # at the fast corner).
    set near [nets_near_gate $tree [iterm_centre $clock] $target]
    $clock disconnect
    set buffer [attach_early_clock [list $clock] ${port}_gate_clock_$index $target $near]
    # The buffer stands beside the driver of the net that it joins, so that
    # its wire to the gate loads the buffer and not the column's delay
    # section: with the buffers at their gates, the sections drove those
    # wires, and the routed columns came out 0.05 to 1.2 ns late (this
    # release's first trials of the walker's vector gates). The gate's
    # registers then come earlier than aimed, and the routed top's
    # trim_clock_gates brings them level.
    move_beside_driver $buffer
    set now [mean [lmap iterm $behind { late_arrival [pin_name $iterm] }]]
    puts [format "clock_trunk: gate %s with %d registers: at %.3f ns against %.3f ns for the ungated registers; clock pin moved from %.3f to %.3f ns" \
      [$inst getName] [llength $behind] $late $level $pin [late_arrival [pin_name $clock]]]
    puts [format "clock_trunk:   its registers now at %.3f ns" $now]
    incr index
  }
}

# -----------------------------------------------------------------------------
# Delay sections
# -----------------------------------------------------------------------------
# A column's registers are to be as late as the slices' registers of their
# clock: the slices' pin arrival plus the view's insertion, late at the slow
# corner. Each column's delay section is built ahead of its tap from cells
# of $::delay_cell, one at a time on the placement estimate, until the
# column's mean comes within half a cell's delay of that aim less the
# builder's trees' growth from the estimate to the extraction. The length
# thus follows the column's own tree, which the builder makes deeper for a
# fuller column, and the routed top completes it (trim_delay_sections).
set ::trunk_route_growth 0.3
proc size_delay_sections {port} {
  set aim_pins {}
  set leaf_pin ""
  foreach entry $::trunk_columns {
    if {[lindex $entry 0] eq $port} {
      set leaf_pin [lindex $entry 1]
    }
  }
  if {$leaf_pin eq ""} {
    return
  }
  foreach inst [trunk_slices] {
    lappend aim_pins [lindex [corner_arrival [get_pins [$inst getName]/$leaf_pin] slow] 1]
  }
  set aim [expr {[mean $aim_pins] + [slice_view_insertion $leaf_pin slow] - $::trunk_route_growth}]
  foreach entry $::trunk_columns {
    lassign $entry entry_port - column tap x y
    if {$entry_port ne $port} continue
    set registers [registers_behind [[$tap findITerm X] getNet]]
    set times [lmap iterm $registers { lindex [corner_arrival [get_pins [pin_name $iterm]] slow] 1 }]
    set now   [mean $times]
    set first $now
    set step  0.1
    set count 0
    while {$aim - $now > $step / 2.0 && $count < 24} {
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [$tap getName]/A] -location [list $x $y] \
        -buffer_name ${port}_trunk_delay${column}_$count -net_name ${port}_trunk_delay${column}_${count}_out
      set net [[$tap findITerm A] getNet]
      $net setSigType CLOCK
      lappend ::trunk_nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ::trunk_insts [$iterm getInst]
        }
      }
      estimate_parasitics -placement
      set times [lmap iterm $registers { lindex [corner_arrival [get_pins [pin_name $iterm]] slow] 1 }]
      set step [expr {max(0.02, [mean $times] - $now)}]
      set now  [mean $times]
      incr count
    }
    puts [format "clock_trunk: %s column %d: %d registers from %.3f to %.3f ns (aim %.3f ns, slices' registers less the growth) behind %d delay cells" \
      $port $column [llength $registers] $first $now $aim $count]
  }
}

# On the routed top's extraction each column is completed: cells of
# $::delay_cell go in at the head of its delay section, ahead of everything
# that the column clocks (tap, gates and SRAMs hung on the section), until
# its registers come within half a cell of the slices' registers of that
# clock. On the routed top the new cells' short nets are left without
# parasitics. Returns the number of cells added.
proc trim_delay_sections {port} {
  set block [ord::get_db_block]
  set leaf_pin [expr {$port eq "clk" ? "clk" : "ring_clk"}]
  set pins {}
  foreach inst [trunk_slices] {
    lappend pins [lindex [corner_arrival [get_pins [$inst getName]/$leaf_pin] slow] 1]
  }
  set aim [expr {[mean $pins] + [slice_view_insertion $leaf_pin slow]}]
  set added 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp "^${port}_trunk_tap(\\d+)\$" [$inst getName] -> column]} continue
    set registers [registers_behind [[$inst findITerm X] getNet]]
    set driver [$block findInst ${port}_trunk_column$column]
    if {$driver eq "NULL"} {
      error "clock_trunk: no column driver ${port}_trunk_column$column"
    }
    set leaf_net [[$driver findITerm X] getNet]

    # The head of the section: the first load of the column driver's net
    set head ""
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $::delay_cell} {
        set head $iterm
      } elseif {$head eq "" && [[$iterm getInst] getName] eq "${port}_trunk_tap$column"} {
        set head $iterm
      }
    }
    if {$head eq ""} {
      error "clock_trunk: no load on ${port}_trunk_column$column"
    }
    set times [lmap iterm $registers { lindex [corner_arrival [get_pins [pin_name $iterm]] slow] 1 }]
    set now   [mean $times]
    set first $now
    set step  0.1
    set count 0
    set box [[$head getInst] getBBox]
    set location [list [um_of [$box xMin]] [um_of [$box yMin]]]
    while {$aim - $now > $step / 2.0 && $count < 6} {
      $leaf_net setDoNotTouch 0
      [$head getInst] setDoNotTouch 0
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [pin_name $head]] -location $location \
        -buffer_name ${port}_trunk_trim${column}_$count -net_name ${port}_trunk_trim${column}_${count}_out
      [$head getInst] setDoNotTouch 1
      set net [$head getNet]
      $net setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set head [[$iterm getInst] findITerm A]
          [$iterm getInst] setDoNotTouch 1
        }
      }
      $net setDoNotTouch 1
      $leaf_net setDoNotTouch 1
      set times [lmap iterm $registers { lindex [corner_arrival [get_pins [pin_name $iterm]] slow] 1 }]
      set step  [expr {max(0.02, [mean $times] - $now)}]
      set now   [mean $times]
      incr count
      incr added
    }
    puts [format "clock_trunk: %s column %s at %.3f ns against the slices' registers at %.3f ns: %d delay cells added, now %.3f ns" \
      $port $column $first $aim $count $now]
  }
  return $added
}

# The gated trees grow less from the estimate to the extraction than the
# columns, so on the routed top each gate whose registers come out more
# than half a cell early takes cells ahead of its clock buffer until they
# are level with the ungated registers of its clock. Returns the number of
# cells added.
proc trim_clock_gates {port} {
  set block [ord::get_db_block]
  set gated {}
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp "^${port}_gate_clock_\\d+\$" [$inst getName]]} continue
    set gate ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "clock_trunk: [$inst getName] drives no clock gate"
    }
    set registers [registers_behind [[$gate findITerm GCLK] getNet]]
    lappend buffers [list $inst $gate $registers]
    foreach iterm $registers {
      dict set gated [pin_name $iterm] 1
    }
  }
  set free {}
  foreach pin [all_registers -clock $port -rise_clock $port -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend free [lindex [corner_arrival $pin slow] 1]
    }
  }
  set level [mean $free]
  set added 0
  foreach entry $buffers {
    lassign $entry buffer gate registers
    set times [lmap iterm $registers { lindex [corner_arrival [get_pins [pin_name $iterm]] slow] 1 }]
    set now   [mean $times]
    set first $now
    set step  0.1
    set count 0
    set box [$buffer getBBox]
    set location [list [um_of [$box xMin]] [um_of [$box yMin]]]
    set head [$buffer findITerm A]
    while {$level - $now > $step / 2.0 && $count < 6} {
      set before [$head getNet]
      $before setDoNotTouch 0
      [$head getInst] setDoNotTouch 0
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [pin_name $head]] -location $location \
        -buffer_name [$buffer getName]_trim$count -net_name [$buffer getName]_trim${count}_out
      [$head getInst] setDoNotTouch 1
      $before setDoNotTouch 1
      [$head getNet] setSigType CLOCK
      set times [lmap iterm $registers { lindex [corner_arrival [get_pins [pin_name $iterm]] slow] 1 }]
      set step  [expr {max(0.02, [mean $times] - $now)}]
      set now   [mean $times]
      incr count
      incr added
    }
    puts [format "clock_trunk: gate %s with %d registers at %.3f ns against %.3f ns for the ungated: %d delay cells added, now %.3f ns" \
      [$gate getName] [llength $registers] $first $level $count $now]
  }
  return $added
}

# Nets of a clock's tree where other loads may join: below the trunk's
# column drivers. The port, root, branch and leaf nets keep their loads, so
# that the two trunks stay matched.
proc column_tree_nets {port} {
  set found {}
  foreach net [upright_tree_nets $port] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq "" || [regexp "^${port}_trunk_(port|root|west|east|leaf\\d+)\$" $driver]} continue
    lappend found $net
  }
  return $found
}
