# =============================================================================
# strip_figures.tcl : unit, net and cut figures of the south strip
# =============================================================================

read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(STRIP_DEF)

set slice_cell plj_slice
set index_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set pin_halo   15.0

# =============================================================================
# Helpers
# =============================================================================

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Aligned plain-text table
proc table {title header rows} {
  puts ""
  puts $title
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat - $width]
  }
  foreach row [list $header $rule {*}$rows] {
    set line {}
    set index 0
    foreach cell $row {
      set width [lindex $widths $index]
      lappend line [format [expr {$index ? "%${width}s" : "%-${width}s"}] $cell]
      incr index
    }
    puts [join $line "  "]
  }
}

proc percentile {values fraction} {
  if {![llength $values]} {
    return -
  }
  set sorted [lsort -real $values]
  format %.0f [lindex $sorted [expr {round($fraction * ([llength $sorted] - 1))}]]
}

proc supply {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}

# =============================================================================
# Net classes
# =============================================================================

# Clock and reset pins of a master. GATE clocks a latch but enables a clock
# gate, so it counts only on cells without a CLK pin.
proc timing_pins {master} {
  global timing_pin_cache
  set key [$master getName]
  if {![info exists timing_pin_cache($key)]} {
    set names [lmap mterm [$master getMTerms] {$mterm getName}]
    set found {}
    foreach name $names {
      if {[regexp {(^|_)(CLK|clk)$|^(RESET_B|SET_B)$|(^|_)rst_n$} $name] ||
          ($name in {GATE GATE_N} && "CLK" ni $names)} {
        lappend found $name
      }
    }
    set timing_pin_cache($key) $found
  }
  return $timing_pin_cache($key)
}

proc clock_port {name} {
  regexp {^(dma_|ring_)?(clk|rst_n)$} $name
}

# Nets on clock and reset pins and ports, then back through one-input cells
proc tree_nets {block} {
  set tree {}
  foreach net [$block getNets] {
    if {[supply $net]} continue
    foreach bterm [$net getBTerms] {
      if {[clock_port [$bterm getName]]} {
        dict set tree $net 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] &&
          [[$iterm getMTerm] getName] in [timing_pins [[$iterm getInst] getMaster]]} {
        dict set tree $net 1
        break
      }
    }
  }

  set queue [dict keys $tree]
  while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} continue
      set source [[lindex $inputs 0] getNet]
      if {$source ne "NULL" && ![dict exists $tree $source]} {
        dict set tree $source 1
        lappend queue $source
      }
    }
  }
  return $tree
}

proc pass_through {net} {
  if {[string match pass_middle_* [$net getName]]} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^dma_(in|out)_} [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc port_group {name} {
  if {[clock_port $name]} {
    return clk/rst
  }
  if {$name eq "test_mode"} {
    return scan_*
  }
  regexp {^([A-Za-z]+)_} $name -> prefix
  return ${prefix}_*
}

# =============================================================================
# Geometry
# =============================================================================

# SRAM pair, halo line and slice bottom
proc strip_geometry {block} {
  set west  ""
  set east  ""
  set top   ""
  set slice_bottom ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -- [[$inst getMaster] getName] \
      $::index_sram {
        set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
        set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
        set top  [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
      } \
      $::slice_cell {
        set slice_bottom [expr {$slice_bottom eq "" ? [$box yMin] : min($slice_bottom, [$box yMin])}]
      }
  }
  if {$west eq "" || $slice_bottom eq ""} {
    error "strip_figures: no index SRAMs or no slices in the design"
  }
  set top [microns $top]
  list [microns $west] [microns $east] $top [expr {$top + $::pin_halo}] [microns $slice_bottom]
}

proc sram_name {inst} {
  if {[regexp {u_sram_([a-z]+)} [$inst getName] -> side]} {
    return SRAM_$side
  }
  return [$inst getName]
}

proc index_srams {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::index_sram} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -index 0 $found] {lindex $entry 1}
}

# Vertical cut lines as {name x}: STRIP_CUTS in um, or else the outer edges
# of the SRAM pair, then always the die centre and both edges of every SRAM
proc cut_lines {block} {
  set lines {}
  if {[info exists ::env(STRIP_CUTS)] && [llength $::env(STRIP_CUTS)]} {
    foreach x $::env(STRIP_CUTS) {
      if {![string is double -strict $x]} {
        error "strip_figures: STRIP_CUTS holds '$x', not a position in um"
      }
      lappend lines [list x[format %g $x] $x]
    }
  } else {
    lassign [strip_geometry $block] west east
    lappend lines [list west $west] [list east $east]
  }
  set die [$block getDieArea]
  lappend lines [list centre [microns [expr {([$die xMin] + [$die xMax]) / 2.0}]]]
  foreach inst [index_srams $block] {
    set box [$inst getBBox]
    lappend lines [list [sram_name $inst].west [microns [$box xMin]]] \
                  [list [sram_name $inst].east [microns [$box xMax]]]
  }
  return $lines
}

# Lines that fall on the same key are joined under both names
proc merge_lines {lines key_script} {
  set merged {}
  foreach line $lines {
    lassign $line name x
    set key [apply [list x $key_script] $x]
    if {[dict exists $merged $key]} {
      dict set merged $key name  "[dict get $merged $key name]+$name"
      dict set merged $key asked [concat [dict get $merged $key asked] $x]
    } else {
      dict set merged $key [dict create name $name asked [list $x]]
    }
  }
  return $merged
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [strip_geometry $block] west east sram_top cut_y slice_bottom
set die_width [microns [[$block getDieArea] xMax]]

puts "strip_figures: layout $env(STRIP_DEF)"
puts [format "strip_figures: SRAM pair x %.2f to %.2f um, top %.2f um, halo line y %.2f um, slices from y %.2f um" \
  $west $east $sram_top $cut_y $slice_bottom]

# =============================================================================
# Cells
# =============================================================================

# Named cells take the unit from their name. Unnamed cells with no signal
# net, or with clock and reset nets alone, are set apart and never vote.
set tree  [tree_nets $block]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    if {[$master getName] eq $index_sram} {
      regexp {u_sram_([a-z]+)} $name -> side
      set end($inst)   SRAM_$side
      set label($inst) u_index
    } else {
      set end($inst) $name
    }
    continue
  }
  lappend cells $inst

  set signal    0
  set tree_only 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [supply $net]} continue
    incr signal
    if {![dict exists $tree $net]} {
      set tree_only 0
    }
  }
  set mterms [lmap mterm [$master getMTerms] {$mterm getName}]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    set label($inst) $unit
  } elseif {[string match pass_middle_buf_* $name]} {
    set label($inst) u_dma_pipe
  } elseif {!$signal} {
    set apart($inst) physical
  } elseif {$tree_only} {
    set apart($inst) clock/reset
  } elseif {"CLK" in $mterms || "Q" in $mterms} {
    set label($inst) top
  }
}
set named [array size label]

# =============================================================================
# Label propagation
# =============================================================================

# Signal nets only. Slices and ports vote last, so that a buffer between a
# unit and a slice pin stays with the unit, and only the buffers of the
# ports and slice pins themselves take the port group or slice.
foreach net [$block getNets] {
  if {[supply $net] || [dict exists $tree $net]} continue
  set drivers {}
  set loads   {}
  set ends    {}
  foreach bterm [$net getBTerms] {
    lappend ends [port_group [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists end($inst)] && ![info exists label($inst)]} {
      lappend ends $end($inst)
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
      lappend fanout($inst) $net
    } else {
      lappend loads $inst
      lappend fanin($inst) $net
    }
  }
  set net_drivers($net) $drivers
  set net_loads($net)   $loads
  set net_ends($net)    $ends
}

proc votes {inst side} {
  global label fanout fanin net_drivers net_loads net_ends
  set votes {}
  switch $side {
    ends {
      foreach kind {fanout fanin} {
        if {![info exists ${kind}($inst)]} continue
        foreach net [set ${kind}($inst)] {
          foreach other $net_ends($net) {
            dict incr votes $other
          }
        }
      }
    }
    out {
      if {![info exists fanout($inst)]} {
        return {}
      }
      foreach net $fanout($inst) {
        foreach other $net_loads($net) {
          if {[info exists label($other)]} {
            dict incr votes $label($other)
          }
        }
      }
    }
    in - sibling {
      if {![info exists fanin($inst)]} {
        return {}
      }
      set members [expr {$side eq "in" ? "net_drivers" : "net_loads"}]
      foreach net $fanin($inst) {
        foreach other [set ${members}($net)] {
          if {$other ne $inst && [info exists label($other)]} {
            dict incr votes $label($other)
          }
        }
      }
    }
  }
  return $votes
}

# Fan-out side first until nothing changes, then the drivers of the inputs,
# then the other loads of the inputs, then slices and ports. Each round sees
# only the labels of the rounds before it, and a tie goes to the first name
# in order.
set pending {}
foreach inst $cells {
  if {![info exists label($inst)] && ![info exists apart($inst)]} {
    lappend pending $inst
  }
}
set unnamed [llength $pending]
set sides   {}
set rounds  {}
foreach side {out in sibling ends} {
  lappend sides $side
  set count 0
  while {[llength $pending]} {
    set found {}
    set left  {}
    foreach inst $pending {
      set votes {}
      foreach tried $sides {
        set votes [votes $inst $tried]
        if {[llength $votes]} break
      }
      if {[llength $votes]} {
        set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
        lappend found $inst [lindex $ranked 0]
      } else {
        lappend left $inst
      }
    }
    if {![llength $found]} break
    foreach {inst unit} $found {
      set label($inst) $unit
    }
    set pending $left
    incr count
  }
  lappend rounds $side $count [expr {$unnamed - [llength $pending]}]
}
foreach inst $pending {
  set apart($inst) unlabelled
}

proc unit_of {inst} {
  global end label apart
  if {[info exists end($inst)]} {
    return $end($inst)
  }
  if {[info exists label($inst)]} {
    return $label($inst)
  }
  return $apart($inst)
}

# =============================================================================
# Nets
# =============================================================================

# Pin centres give each net's box. Tie nets stay beside their pin, so they
# are counted apart and left out of the matrix and the cuts.
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lmap value [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] {microns $value}
}

set pairs    {}
set inside   {}
set spread   {}
set ties     0
set cut_nets {}
set cut_unit {}
set busy     {}
set low_x    1
set high_x   [expr {int(ceil($die_width)) - 1}]

# Vertical lines at their own x, each from the die's south edge to the slices
set pin_lines [merge_lines [cut_lines $block] {format %.3f $x}]
foreach net [$block getNets] {
  if {[supply $net]} continue
  if {[dict exists $tree $net]} {
    set class clock/reset
  } elseif {[tie_net $net]} {
    incr ties
    continue
  } elseif {[pass_through $net]} {
    set class pass-through
  } else {
    set class signal
  }

  set units {}
  foreach iterm [$net getITerms] {
    dict set units [unit_of [$iterm getInst]] 1
  }
  foreach bterm [$net getBTerms] {
    dict set units [port_group [$bterm getName]] 1
  }
  set units [lsort [dict keys $units]]
  set net_units($net) $units

  if {$class ne "clock/reset"} {
    set size [llength $units]
    dict incr spread [expr {min($size, 4)}]
    if {$size == 1} {
      dict incr inside [lindex $units 0]
    }
    for {set i 0} {$i < $size} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
        dict incr pairs "[lindex $units $i] [lindex $units $j]"
      }
    }
  }

  set box [pin_box $net]
  if {![llength $box]} continue
  lassign $box x_low y_low x_high y_high
  set in_strip [expr {$y_low < $slice_bottom}]
  set crossed {}
  dict for {key line} $pin_lines {
    if {$in_strip && $x_low < $key && $x_high > $key} {
      lappend crossed [dict get $line name]
    }
  }
  if {$y_low < $cut_y && $y_high > $cut_y && $x_high > $west && $x_low < $east} {
    lappend crossed south
  }
  foreach line $crossed {
    dict incr cut_nets "$line $class"
    if {$class ne "clock/reset"} {
      foreach unit $units {
        dict incr cut_unit "$unit $line"
      }
    }
  }

  # Nets over each whole micron of the die's width, for the busiest cut
  if {$in_strip && $class ne "clock/reset"} {
    set first [expr {max($low_x, int(floor($x_low)) + 1)}]
    set last  [expr {min($high_x, int(ceil($x_high)) - 1)}]
    if {$first <= $last} {
      dict incr busy $first
      dict incr busy [expr {$last + 1}] -1
    }
  }
}

# Nets by class
set classes {}
foreach net [$block getNets] {
  if {[supply $net]} continue
  if {[dict exists $tree $net]} {
    dict incr classes clock/reset
  } elseif {![info exists net_units($net)]} {
    dict incr classes tie
  } elseif {[pass_through $net]} {
    dict incr classes pass-through
  } else {
    dict incr classes signal
  }
}
puts ""
puts "strip_figures: nets by class: $classes"

# =============================================================================
# Table 1: units
# =============================================================================

foreach inst $cells {
  set unit   [unit_of $inst]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  dict incr unit_cells $unit
  if {![info exists area_of($unit)]} {
    set area_of($unit) 0.0
  }
  set area_of($unit) [expr {$area_of($unit) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict lappend unit_x $unit [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict lappend unit_y $unit [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fill and decap cells after the total
set rows  {}
set total 0.0
set count 0
set last  {}
foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing [array get area_of]] {
  set xs  [dict get $unit_x $unit]
  set ys  [dict get $unit_y $unit]
  set row [list $unit [dict get $unit_cells $unit] [format %.0f $area] \
    [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]
  if {$unit eq "physical"} {
    set last $row
    continue
  }
  lappend rows $row
  set total [expr {$total + $area}]
  incr count [dict get $unit_cells $unit]
}
lappend rows [list total $count [format %.0f $total] - - - -]
if {[llength $last]} {
  lappend rows $last
}
table "Table 1: standard cells by unit (area in um2, cell centres in um)" \
  {unit cells area x10 x90 y10 y90} $rows

set rows {}
set labelled_before 0
foreach {side count labelled} $rounds {
  lappend rows [list $side $count [expr {$labelled - $labelled_before}] $labelled]
  set labelled_before $labelled
}
table "Label propagation: $named cells named, $unnamed unnamed, [llength $pending] left unlabelled" \
  {side rounds labelled total} $rows

# =============================================================================
# Table 2: net matrix
# =============================================================================

set rows {}
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $pairs]] {
  lappend rows [list [lindex $pair 0] [lindex $pair 1] $count]
}
table "Table 2: signal nets between two units (clock, reset, supply and $ties tie nets left out)" \
  {unit other nets} $rows

set rows {}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $inside] {
  lappend rows [list $unit $count]
}
table "Table 2a: signal nets inside one unit" {unit nets} $rows

set rows {}
foreach size {1 2 3 4} {
  lappend rows [list [expr {$size == 4 ? "4 or more" : $size}] \
    [expr {[dict exists $spread $size] ? [dict get $spread $size] : 0}]]
}
table "Table 2b: signal nets by the number of units they touch" {units nets} $rows

# =============================================================================
# Table 3: index SRAM pins
# =============================================================================

set edge_rows {}
set reach     {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $index_sram} {
    lappend srams [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $srams] {
  set inst [lindex $entry 1]
  set sram [unit_of $inst]
  set box  [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edge [lindex [lsort -stride 2 -index 1 -integer [list \
      north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]] 0]
    dict incr edges "$edge pins"
    dict lappend edges "$edge x" $x
    set bus [regsub {\[\d+\]$} [$mterm getName] ""]
    dict set edges "$edge bus $bus" 1

    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[dict exists $tree $net]} {
      dict incr edges "$edge clock"
    } elseif {![info exists net_units($net)]} {
      dict incr edges "$edge tied"
    } else {
      dict incr edges "$edge signal"
      foreach unit $net_units($net) {
        if {$unit ne $sram} {
          dict set reach "$sram $unit $net" 1
        }
      }
    }
  }
  foreach edge {north south west east} {
    if {![dict exists $edges "$edge pins"]} continue
    set xs [lsort -integer [dict get $edges "$edge x"]]
    set buses {}
    foreach key [dict keys $edges "$edge bus *"] {
      lappend buses [lindex $key 2]
    }
    set counts {}
    foreach kind {signal tied clock} {
      lappend counts [expr {[dict exists $edges "$edge $kind"] ? [dict get $edges "$edge $kind"] : 0}]
    }
    lappend edge_rows [list $sram $edge [dict get $edges "$edge pins"] {*}$counts \
      [format %.2f [microns [lindex $xs 0]]] [format %.2f [microns [lindex $xs end]]] [join [lsort $buses] ,]]
  }
  puts [format "strip_figures: %s is %s, %s, x %.2f to %.2f um, y %.2f to %.2f um" $sram [$inst getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
table "Table 3: index SRAM signal pins by edge (x of pin centres in um)" \
  {sram edge pins signal tied clock x_first x_last buses} $edge_rows

set per_unit {}
foreach key [dict keys $reach] {
  lassign $key sram unit
  dict incr per_unit "$unit $sram"
}
set units {}
foreach key [dict keys $per_unit] {
  dict set units [lindex $key 0] 1
}
set rows {}
foreach unit [lsort [dict keys $units]] {
  set counts {}
  foreach sram {SRAM_high SRAM_low} {
    lappend counts [expr {[dict exists $per_unit "$unit $sram"] ? [dict get $per_unit "$unit $sram"] : 0}]
  }
  lappend rows [list $unit {*}$counts]
}
set rows [lsort -command {apply {{a b} {
  expr {[lindex $b 1] + [lindex $b 2] - [lindex $a 1] - [lindex $a 2]}}}} $rows]
table "Table 3a: signal nets from each unit to the SRAM pins" {unit SRAM_high SRAM_low} $rows

# =============================================================================
# Table 4: cuts of the pin boxes
# =============================================================================

proc tally {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set rows  {}
set names {}
foreach {x line} [lsort -stride 2 -index 0 -real $pin_lines] {
  set name [dict get $line name]
  lappend names $name
  lappend rows [list $name [format "x = %.2f, y 0.00 to %.2f" $x $slice_bottom] \
    [tally $cut_nets "$name signal"] [tally $cut_nets "$name pass-through"] [tally $cut_nets "$name clock/reset"]]
}
lappend names south
lappend rows [list south [format "y = %.2f, x %.2f to %.2f" $cut_y $west $east] [tally $cut_nets "south signal"] \
  [tally $cut_nets "south pass-through"] [tally $cut_nets "south clock/reset"]]

# Busiest vertical line over the die's width, on whole microns
set level   0
set busiest 0
set busy_x  -
foreach x [lsort -integer [dict keys $busy]] {
  set level [expr {$level + [dict get $busy $x]}]
  if {$x <= $high_x && $level > $busiest} {
    set busiest $level
    set busy_x  $x
  }
}
lappend rows [list busiest [format "x = %s, y 0.00 to %.2f" $busy_x $slice_bottom] $busiest - -]
table "Table 4: nets whose pin box crosses each line (um; the busiest line counts signal and pass-through together)" \
  {line where signal pass-through clock/reset} $rows

set rows {}
set units {}
foreach key [dict keys $cut_unit] {
  dict set units [lindex $key 0] 1
}
foreach unit [dict keys $units] {
  set row [list $unit]
  foreach name $names {
    lappend row [tally $cut_unit "$unit $name"]
  }
  lappend rows $row
}
set rows [lsort -command {apply {{a b} {
  expr {[tcl::mathop::+ {*}[lrange $b 1 end]] - [tcl::mathop::+ {*}[lrange $a 1 end]]}}}} \
  [lsort -index 0 $rows]]
table "Table 4a: crossing nets that touch each unit (a net counts for every unit it touches)" \
  [list unit {*}$names] $rows

# =============================================================================
# Tables 5 to 7: cuts of the global route guides
# =============================================================================

# A wire crosses a grid line where one net has guides on the same layer in
# the two cells on either side of it. Vertical lines are snapped to the
# nearest grid line and run over every row whose centre lies below the
# slices. Metal1 is skipped, because its guides only reach pins and no
# signal is routed on it. Guides of a vertical layer that span a vertical
# line are listed, but only the horizontal layers are set against tracks.
if {[info exists env(STRIP_ROUTE_DB)]} {
  set route_db $env(STRIP_ROUTE_DB)
} else {
  set route_db [file join [file dirname $env(STRIP_DEF)] global_route.odb]
}

# Capacity left by the layer adjustments of route_settings in the top's
# setup. They are repeated here, so a change there must be made here too.
set route_layers     {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set layer_adjustment {Metal2 0.3 Metal3 0.2 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set sram_layers      {Metal1 Metal2 Metal3 Metal4}

proc grid_index {value lines} {
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  expr {min([llength $lines] - 1, max(0, ($value - [lindex $lines 0]) / $pitch))}
}

proc nearest_line {value lines} {
  set index [grid_index $value $lines]
  if {$index + 1 < [llength $lines] &&
      abs([lindex $lines [expr {$index + 1}]] - $value) < abs([lindex $lines $index] - $value)} {
    incr index
  }
  return $index
}

# Sum over the zones for "all", leaving out the class and band counts
proc zone_tally {counts column zone rest} {
  if {$zone ne "all"} {
    return [tally $counts "$column $zone $rest"]
  }
  set sum 0
  foreach key [dict keys $counts "$column *"] {
    if {[lindex $key 1] ni {class band} && [lrange $key 2 end] eq $rest} {
      incr sum [dict get $counts $key]
    }
  }
  return $sum
}

proc use {demand capacity} {
  if {$capacity <= 0} {
    return -
  }
  format %.0f%% [expr {100.0 * $demand / $capacity}]
}

# Each SRAM grown by the hard placement blockages that touch it, in dbu
proc sram_keepouts {block} {
  set keepouts {}
  foreach inst [index_srams $block] {
    set box  [$inst getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
      set other [$blockage getBBox]
      if {[$other xMin] >= [$box xMax] || [$other xMax] <= [$box xMin] ||
          [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
      lassign $area x_low y_low x_high y_high
      set area [list [expr {min($x_low, [$other xMin])}] [expr {min($y_low, [$other yMin])}] \
                     [expr {max($x_high, [$other xMax])}] [expr {max($y_high, [$other yMax])}]]
    }
    dict set keepouts [sram_name $inst] [list $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $keepouts
}

# Zones of a vertical line as {name low high} in y: each SRAM keep-out that
# it crosses and the channel between two of them. The rest is left over.
proc line_zones {x keepouts} {
  set crossed {}
  dict for {name boxes} $keepouts {
    lassign [lindex $boxes 0] x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high} {
      lappend crossed [list $name $y_low $y_high]
    }
  }
  set zones {}
  set previous {}
  foreach zone [lsort -integer -index 1 $crossed] {
    if {[llength $previous] && [lindex $zone 1] > [lindex $previous 2]} {
      lappend zones [list channel [lindex $previous 2] [lindex $zone 1]]
    }
    lappend zones $zone
    set previous $zone
  }
  return $zones
}

# Shapes of the special nets on the given layers, as {x_low y_low x_high
# y_high} by layer, kept only where they reach one of the x positions
proc supply_shapes {block layers xs} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set reach 0
        foreach x $xs {
          if {$x >= [$sbox xMin] && $x <= [$sbox xMax]} {
            set reach 1
            break
          }
        }
        if {!$reach} continue
        if {![$sbox isVia]} {
          set layer [[$sbox getTechLayer] getName]
          if {$layer in $layers} {
            dict lappend shapes $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $layers} continue
          dict lappend shapes $layer [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                                           [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

# Tracks of one horizontal layer at x over the given row spans, by zone, as
# {tracks sram straps}. A track is lost where a wire of the layer's width
# centred on it would come closer than its spacing to an obstruction.
proc line_tracks {x layer origin spans keepouts shapes} {
  set pitch [$layer getPitch]
  set name  [$layer getName]
  set bloat [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  set lost {}
  if {$name in $::sram_layers} {
    dict for {sram boxes} $keepouts {
      lassign [lindex $boxes 1] x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high} {
        lappend lost [list sram [expr {$y_low - $bloat}] [expr {$y_high + $bloat}]]
      }
    }
  }
  if {[dict exists $shapes $name]} {
    foreach shape [dict get $shapes $name] {
      lassign $shape x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high} {
        lappend lost [list straps [expr {$y_low - $bloat}] [expr {$y_high + $bloat}]]
      }
    }
  }
  foreach entry $lost {
    lassign $entry cause low high
    set first [expr {($low - $origin) / $pitch + 1}]
    set last  [expr {-((-($high - $origin)) / $pitch) - 1}]
    for {set k $first} {$k <= $last} {incr k} {
      if {![dict exists $blocked $k] || $cause eq "sram"} {
        dict set blocked $k $cause
      }
    }
  }
  set counts {}
  foreach {zone low high} $spans {
    set first [expr {-((-($low - $origin)) / $pitch)}]
    set last  [expr {-((-($high - $origin)) / $pitch) - 1}]
    for {set k $first} {$k <= $last} {incr k} {
      dict incr counts "$zone tracks"
      if {[dict exists $blocked $k]} {
        dict incr counts "$zone [dict get $blocked $k]"
      }
    }
  }
  return $counts
}

proc guide_cuts {lines} {
  global dbu route_layers
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [strip_geometry $block] west east - cut_y slice_bottom
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no global route grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  foreach grid_lines [list $grid_x $grid_y] {
    set pitch [expr {[lindex $grid_lines 1] - [lindex $grid_lines 0]}]
    for {set i 1} {$i < [llength $grid_lines]} {incr i} {
      if {[lindex $grid_lines $i] - [lindex $grid_lines [expr {$i - 1}]] != $pitch} {
        error "global route grid is not uniform"
      }
    }
  }
  set die_top     [[$block getDieArea] yMax]
  set column_west [nearest_line [expr {round($west * $dbu)}] $grid_x]
  set column_east [nearest_line [expr {round($east * $dbu)}] $grid_x]
  set row_south   [nearest_line [expr {round($cut_y * $dbu)}] $grid_y]

  # Lines on the grid, and the rows below the slices by their centres
  set columns [merge_lines $lines [format {nearest_line [expr {round($x * %s)}] {%s}} $dbu $grid_x]]
  set keepouts [sram_keepouts $block]
  set rows {}
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set low    [lindex $grid_y $row]
    set high   [expr {$row + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$row + 1}]] : $die_top}]
    set centre [microns [expr {($low + $high) / 2.0}]]
    if {$centre < $slice_bottom} {
      dict set rows $row [list $low $high [expr {$centre > $cut_y}]]
    }
  }
  foreach column [dict keys $columns] {
    set x     [lindex $grid_x $column]
    set zones [line_zones $x $keepouts]
    dict set columns $column zones $zones
    set spans {}
    set band  {}
    dict for {row span} $rows {
      set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
      set zone rest
      foreach entry $zones {
        lassign $entry name low high
        if {$centre >= $low && $centre <= $high} {
          set zone $name
          break
        }
      }
      set zone_of($column,$row) $zone
      lappend spans $zone [lindex $span 0] [lindex $span 1]
      if {[lindex $span 2]} {
        lappend band [lindex $span 0] [lindex $span 1]
      }
    }
    dict set columns $column band $band
    dict set columns $column spans $spans
  }

  # Tracks of the horizontal layers at each line
  set horizontal {}
  foreach name $route_layers {
    if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
      lappend horizontal $name
    }
  }
  set shapes [supply_shapes $block $horizontal [lmap column [dict keys $columns] {lindex $grid_x $column}]]
  set capacity {}
  foreach name $horizontal {
    set layer  [$tech findLayer $name]
    set origin [expr {[$layer getPitch] / 2}]
    foreach track_grid [$block getTrackGrids] {
      if {[$track_grid getTechLayer] eq $layer && [llength [$track_grid getGridY]]} {
        set origin [lindex [$track_grid getGridY] 0]
      }
    }
    dict for {column line} $columns {
      set band_spans [join [lmap {low high} [dict get $line band] {list band $low $high}]]
      set counts [line_tracks [lindex $grid_x $column] $layer $origin \
        [concat [dict get $line spans] $band_spans] $keepouts $shapes]
      dict for {key count} $counts {
        dict set capacity "$column [lindex $key 0] $name [lindex $key 1]" $count
      }
    }
  }

  set tree   [tree_nets $block]
  set wires  {}
  set nets   {}
  set busy   {}
  set south  {}
  set guided 0
  foreach net [$block getNets] {
    if {[supply $net]} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    incr guided
    if {[dict exists $tree $net]} {
      set class clock/reset
    } elseif {[pass_through $net]} {
      set class pass-through
    } else {
      set class signal
    }

    set spans {}
    set along {}
    foreach guide $guides {
      set layer [$guide getLayer]
      set name  [$layer getName]
      if {$name ni $route_layers} continue
      set box [$guide getBox]
      set column_low  [grid_index [$box xMin] $grid_x]
      set column_high [grid_index [expr {[$box xMax] - 1}] $grid_x]
      set row_low     [grid_index [$box yMin] $grid_y]
      set row_high    [grid_index [expr {[$box yMax] - 1}] $grid_y]
      for {set row $row_low} {$row <= $row_high} {incr row} {
        if {[dict exists $rows $row]} {
          dict lappend spans "$name $row" [list $column_low $column_high]
        }
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        for {set column $column_low} {$column <= $column_high} {incr column} {
          if {$column < $column_west || $column >= $column_east} continue
          foreach row [list [expr {$row_south - 1}] $row_south] {
            if {$row >= $row_low && $row <= $row_high} {
              dict set along "$name $column $row" 1
            }
          }
        }
      }
    }

    # Guides of one layer and row joined into runs of touching cells
    set hit {}
    dict for {key list} $spans {
      lassign $key name row
      set merged {}
      foreach span [lsort -integer -index 0 $list] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1] + 1} {
          lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
          lappend merged $span
        }
      }
      set across [expr {$name in $horizontal}]
      set band   [lindex [dict get $rows $row] 2]
      foreach span $merged {
        lassign $span low high
        if {$low == $high} continue
        if {$across} {
          dict incr busy "$class [expr {$low + 1}]"
          dict incr busy "$class [expr {$high + 1}]" -1
        }
        foreach column [dict keys $columns] {
          if {$column <= $low || $column > $high} continue
          set zone $zone_of($column,$row)
          dict incr wires "$column $zone $name"
          dict set hit "$column $zone $name" 1
          dict set hit "$column all $name" 1
          if {!$across} continue
          dict incr wires "$column class $class"
          dict set hit "$column class $class" 1
          dict set hit "$column $zone horizontal" 1
          dict set hit "$column all horizontal" 1
          if {$band} {
            dict incr wires "$column band $name"
            dict set hit "$column band horizontal" 1
          }
        }
      }
    }
    foreach key [dict keys $hit] {
      dict incr nets $key
    }

    set south_net 0
    foreach key [dict keys $along] {
      lassign $key name column row
      if {$row != $row_south || ![dict exists $along "$name $column [expr {$row - 1}]"]} continue
      dict incr south "wires $class"
      dict incr south "wires $name"
      set south_net 1
    }
    if {$south_net} {
      dict incr south "nets $class"
    }
  }

  # Busiest line over the die's width, all classes on the horizontal layers
  set level   {}
  set busiest 0
  set busy_column -
  set busy_counts {}
  for {set column 1} {$column < [llength $grid_x]} {incr column} {
    set count 0
    foreach class {signal pass-through clock/reset} {
      dict incr level $class [tally $busy "$class $column"]
      incr count [dict get $level $class]
    }
    if {$count > $busiest} {
      set busiest     $count
      set busy_column $column
      set busy_counts $level
    }
  }
  dict create guided $guided grid_x $grid_x grid_y $grid_y rows $rows row_south $row_south \
    columns $columns horizontal $horizontal capacity $capacity wires $wires nets $nets south $south \
    busy_column $busy_column busy_counts $busy_counts
}

puts ""
puts "strip_figures: global route guides from $route_db"
if {[catch {
  ord::clear
  read_db $route_db
  set lines   [cut_lines [ord::get_db_block]]
  set figures [guide_cuts $lines]
} message]} {
  puts "strip_figures: the guides could not be read: $message"
} else {
  dict with figures {}
  set classes {signal pass-through clock/reset}
  set ordered [lsort -integer [dict keys $columns]]

  # Table 5: by class and layer, over the full height
  set rows_5 {}
  foreach column $ordered {
    set row [list [dict get $columns $column name] [format "x = %.2f" [microns [lindex $grid_x $column]]]]
    foreach class $classes {
      lappend row "[tally $wires "$column class $class"] / [tally $nets "$column class $class"]"
    }
    foreach layer $route_layers {
      lappend row [zone_tally $wires $column all $layer]
    }
    lappend rows_5 $row
  }
  set row [list south [format "y = %.2f" [microns [lindex $grid_y $row_south]]]]
  foreach class $classes {
    lappend row "[tally $south "wires $class"] / [tally $south "nets $class"]"
  }
  foreach layer $route_layers {
    lappend row [tally $south "wires $layer"]
  }
  lappend rows_5 $row
  set row [list busiest [format "x = %.2f" [microns [lindex $grid_x $busy_column]]]]
  foreach class $classes {
    lappend row [tally $busy_counts $class]
  }
  foreach layer $route_layers {
    lappend row -
  }
  lappend rows_5 $row
  set first_row [lindex [dict keys $rows] 0]
  set last_row  [lindex [dict keys $rows] end]
  set height    [format "y %.2f to %.2f" [microns [lindex [dict get $rows $first_row] 0]] \
                                         [microns [lindex [dict get $rows $last_row] 1]]]
  table "Table 5: wires / nets crossing each line in the guides of $guided nets (lines on the route grid, vertical lines over $height, um)" \
    [list line where {*}$classes {*}$route_layers] $rows_5

  # Table 6: demand and capacity by zone and layer, one table a line
  set summary {}
  set number  0
  foreach column $ordered {
    incr number
    set line  [dict get $columns $column]
    set x     [microns [lindex $grid_x $column]]
    set asked [join [lsort -unique [lmap value [dict get $line asked] {format %.2f $value}]] ", "]

    # Zones bottom up with their row spans joined, the rest last
    set order {}
    foreach zone [dict get $line zones] {
      lappend order [lindex $zone 0]
    }
    lappend order rest
    set reach {}
    foreach {zone low high} [dict get $line spans] {
      if {[dict exists $reach $zone] && [lindex [dict get $reach $zone] end] == $low} {
        dict set reach $zone [lreplace [dict get $reach $zone] end end $high]
      } else {
        dict lappend reach $zone $low $high
      }
    }
    dict set reach all [list [lindex [dict get $line spans] 1] [lindex [dict get $line spans] end]]
    dict set reach band [dict get $line band]

    set table_rows {}
    set figures_of {}
    foreach zone [concat $order all band] {
      if {![dict exists $reach $zone] || ![llength [dict get $reach $zone]]} continue
      set where [join [lmap {low high} [dict get $reach $zone] {
        format "%.2f-%.2f" [microns $low] [microns $high]}] ", "]
      set zone_wires    0
      set zone_capacity 0.0
      foreach layer $route_layers {
        set count [zone_tally $wires $column $zone $layer]
        set row   [list $zone $where $layer $count [tally $nets "$column $zone $layer"]]
        if {$layer in $horizontal} {
          set tracks [zone_tally $capacity $column $zone "$layer tracks"]
          set sram   [zone_tally $capacity $column $zone "$layer sram"]
          set straps [zone_tally $capacity $column $zone "$layer straps"]
          set free   [expr {($tracks - $sram - $straps) * (1.0 - [dict get $layer_adjustment $layer])}]
          lappend row $tracks $sram $straps [format %.0f $free] [use $count $free]
          incr zone_wires $count
          set zone_capacity [expr {$zone_capacity + $free}]
        } else {
          lappend row - - - - -
        }
        if {$zone ne "band"} {
          lappend table_rows $row
        }
        set where ""
      }
      if {$zone ne "band"} {
        lappend table_rows [list "" "" horizontal $zone_wires [tally $nets "$column $zone horizontal"] \
          - - - [format %.0f $zone_capacity] [use $zone_wires $zone_capacity]]
      }
      dict set figures_of $zone [list $zone_wires $zone_capacity]
    }
    table [format "Table 6.%d: %s at x = %.2f (asked %s), by zone and layer (y in um)" \
      $number [dict get $line name] $x $asked] \
      {zone y layer wires nets tracks sram straps capacity use} $table_rows

    set worst -
    set worst_use -1.0
    foreach zone $order {
      if {![dict exists $figures_of $zone]} continue
      lassign [dict get $figures_of $zone] zone_wires zone_capacity
      if {$zone_capacity > 0 && $zone_wires / $zone_capacity > $worst_use} {
        set worst_use [expr {$zone_wires / $zone_capacity}]
        set worst "$zone [use $zone_wires $zone_capacity]"
      }
    }
    set crossed [join [lrange $order 0 end-1] ,]
    set row [list [dict get $line name] [format %.2f $x] [expr {$crossed eq "" ? "-" : $crossed}]]
    foreach zone {all band} {
      if {[dict exists $figures_of $zone]} {
        lassign [dict get $figures_of $zone] zone_wires zone_capacity
        lappend row $zone_wires [format %.0f $zone_capacity] [use $zone_wires $zone_capacity]
      } else {
        lappend row - - -
      }
    }
    lappend row $worst
    lappend summary $row
  }
  if {[dict size $rows]} {
    table "Table 7: wires on the horizontal layers over each line's capacity: full height ($height), band rows above y [format %.2f $cut_y], and the fullest zone" \
      {line x zones wires capacity use band_wires band_capacity band_use fullest} $summary
  }
}
