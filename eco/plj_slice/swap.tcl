# =============================================================================
# swap.tcl : banned cells replaced on the frozen slice
# =============================================================================

source eco/plj_slice/setup.tcl

# The frozen database still holds banned cells, so this session has the
# installed kit's Liberty. Its timing decides where inverters go.
read_db $start_db
read_signoff_mode func $results/trial_parasitics
set block [ord::get_db_block]
set db    [ord::get_db]

# Every banned cell needs a rule below. The kit update also bans
# sg13g2_mux4_1 and the sg13g2_ebufn cells, which the slice does not use.
set banned [banned_masters]
set handled {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_xnor2_1}
dict for {name count} [banned_counts] {
  if {$count && [lsearch -exact $handled $name] < 0} {
    error "swap: no replacement for $count instances of $name"
  }
}
report_banned swap_before
remove_fillers

# Every net whose pins change loses its wires and is routed again
route_settings
global_route -start_incremental
set touched {}
set added {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched $net 1
  }
}

# Replaces an instance by one of another cell under the same name, place
# and orientation; pins follow the map, old name then new name
proc replace_cell {inst master pin_map} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach {old new} $pin_map {
    set net [[$inst findITerm $old] getNet]
    touch $net
    lappend nets $new $net
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  return $inst
}

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------
# Each delay cell becomes sg13g2_buf_1 in its place. The hold that it gave
# is repaired on the routed wires, with buffers, in the next round.
set delays 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate* $master] && [lsearch -exact $banned $master] >= 0} {
    foreach pin {A X} {
      touch [[$inst findITerm $pin] getNet]
    }

    # A mirrored cell keeps its origin on the far side, so the narrower
    # buffer would move; its box goes back to the old corner (run R38)
    set location [$inst getLocation]
    $inst swapMaster [$db findMaster sg13g2_buf_1]
    $inst setLocation {*}$location
    incr delays
  }
}
puts "swap: $delays delay cells became sg13g2_buf_1"

# -----------------------------------------------------------------------------
# XNOR gates
# -----------------------------------------------------------------------------
# Every sg13g2_xnor2_1 becomes an sg13g2_xor2_1 under its name and in its
# place. Its inversion is carried forward through the XOR trees, where two
# inversions cancel, and an inverter is added only where an inverted net
# leaves the trees. In the CRC trees that takes about half as many
# inverters as one for each gate would.
set parity {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_xor2_1  { dict set parity [$inst getName] 0 }
    sg13g2_xnor2_1 { dict set parity [$inst getName] 1 }
  }
}

proc xor_output {inst} {
  set pin [$inst findITerm X]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Y]
  }
  return $pin
}

# 1 if the net will carry the complement of its present value
proc inverted {net} {
  set name [$net getName]
  if {[dict exists $::inversion $name]} {
    return [dict get $::inversion $name]
  }
  set value 0
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $::parity [$inst getName]]} {
      set value [dict get $::parity [$inst getName]]
      foreach pin {A B} {
        set value [expr {$value ^ [inverted [[$inst findITerm $pin] getNet]]}]
      }
    }
  }
  dict set ::inversion $name $value
  return $value
}

set inversion {}
dict for {name -} $parity {
  inverted [[xor_output [$block findInst $name]] getNet]
}

proc feeds_trees {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::parity [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# An inverted net that feeds no XOR gate is righted at its own gate: the
# inverter goes on the input with the most setup slack, so that the late
# path through the gate gains no stage.
set input_side {}
dict for {name value} $inversion {
  set net [$block findNet $name]
  if {!$value || [feeds_trees $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set gate [[driver_of $net] getInst]
  set best {}
  foreach pin {A B} {
    set slack [get_property [get_pins [$gate getName]/$pin] slack_max]
    if {![llength $best] || $slack > [lindex $best 1]} {
      set best [list $pin $slack]
    }
  }
  dict set input_side [$gate getName] [lindex $best 0]
  dict set inversion $name 0
}

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_xnor2_1"} {
    replace_cell $inst sg13g2_xor2_1 {A A B B Y X}
    incr gates
  }
}
puts "swap: $gates XNOR gates became sg13g2_xor2_1"

proc add_inverter {input output location} {
  set name eco_inverter_$::inverters
  set inverter [odb::dbInst_create $::block [$::db findMaster sg13g2_inv_1] $name]
  [$inverter findITerm A] connect $input
  [$inverter findITerm Y] connect $output
  $inverter setLocation {*}$location
  $inverter setPlacementStatus PLACED
  dict set ::added $inverter 1
  touch $input
  touch $output
  incr ::inverters
}

# An inverted net that reaches anything but an XOR gate is split: the
# driver and the XOR gates keep the inverted value on a new net, and an
# inverter gives the old net, its ports and other loads their value back.
set inverters 0
dict for {name value} $inversion {
  if {!$value} continue
  set net [$block findNet $name]
  set outside [expr {[llength [$net getBTerms]] > 0}]
  set inside {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $parity [$inst getName]]} {
      lappend inside $iterm
    } else {
      set outside 1
    }
  }
  if {!$outside} continue

  set inner [odb::dbNet_create $block eco_inverted_$inverters]
  foreach iterm $inside {
    $iterm disconnect
    $iterm connect $inner
  }
  add_inverter $inner $net [[[driver_of $inner] getInst] getLocation]
}
set split $inverters

# Gates whose inverted output leaves the trees alone are righted at an
# input, after the splits, so that an input taken from a split net is the
# value that the gate saw. Most such gates compare a register with a value
# that an inverter or a buffer brings, so the inversion is taken there
# first, and an inverter is added only where neither serves.
set buffer_to_inverter {sg13g2_buf_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_inv_4
                        sg13g2_buf_8 sg13g2_inv_8 sg13g2_buf_16 sg13g2_inv_16}

# The driving instance of a net, if it is an inverter or buffer of the
# frozen slice that carries its own value through this swap
proc plain_driver {net kind} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_${kind}_* $master] || [dict exists $::added $inst]
      || [dict exists $::parity [$inst getName]]} {
    return NULL
  }
  return $inst
}

# The loads of a net, as {instance pin} pairs; empty if a port reads it
proc net_loads {net} {
  if {[llength [$net getBTerms]]} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# 1. A buffer whose every load is an input of such a gate, one input each,
#    becomes the inverter of the same drive, under its name and in its
#    place (each inverter is narrower than its buffer): the gates behind it
#    are righted with no cell added.
set to_inverters 0
set righted_at_buffers 0
set buffer_nets {}
dict for {name pin} $input_side {
  foreach input {A B} {
    set net [[[$block findInst $name] findITerm $input] getNet]
    if {[plain_driver $net buf] ne "NULL"} {
      dict set buffer_nets $net 1
    }
  }
}
dict for {net -} $buffer_nets {
  set loads [net_loads $net]
  set gates [lsort -unique [lmap load $loads {lindex $load 0}]]
  if {![llength $loads] || [llength $gates] != [llength $loads]} continue
  set all 1
  foreach gate $gates {
    if {![dict exists $input_side $gate]} {
      set all 0
      break
    }
  }
  if {!$all} continue
  set buffer [plain_driver $net buf]
  set master [dict get $buffer_to_inverter [[$buffer getMaster] getName]]
  touch [[$buffer findITerm A] getNet]
  replace_cell $buffer $master {A A X Y}
  foreach gate $gates {
    dict unset input_side $gate
  }
  incr to_inverters
  incr righted_at_buffers [llength $gates]
}

# 2. An input that an inverter drives is taken from the inverter's input
#    instead, where the inverter keeps at least one other load, so that no
#    frozen cell is left without a load, the inverter's input stays within
#    the kit's fanout limit, and the gate lies within reach of that input's
#    wire, so that no register or gate that drives it sees a long new wire.
set max_fanout 8
set reach_um 10.0

# Distance from an instance to the box of a net's pins, in um
proc distance_to_net {inst net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  lassign [$inst getLocation] x y
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dx [expr {max(0, [lindex $xs 0] - $x, $x - [lindex $xs end])}]
  set dy [expr {max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
  expr {double($dx + $dy) / $dbu}
}
set bypassed 0
set inverter_loads {}
set source_loads {}
dict for {name pin} $input_side {
  set gate [$block findInst $name]
  foreach input {A B} {
    set iterm [$gate findITerm $input]
    set inverter [plain_driver [$iterm getNet] inv]
    if {$inverter eq "NULL"} continue
    set source [[$inverter findITerm A] getNet]
    if {$source eq "NULL" || [$source isSpecial] || [$source getSigType] ne "SIGNAL"} continue
    set source_driver [driver_of $source]
    if {$source_driver ne "NULL" && ([dict exists $parity [[$source_driver getInst] getName]]
                                    || [dict exists $added [$source_driver getInst]])} continue
    set net [$iterm getNet]
    if {![dict exists $inverter_loads $net]} {
      dict set inverter_loads $net [llength [net_loads $net]]
      if {[llength [$net getBTerms]]} {
        dict set inverter_loads $net 1000000
      }
    }
    if {[dict get $inverter_loads $net] < 2} continue
    if {![dict exists $source_loads $source]} {
      dict set source_loads $source [expr {[llength [net_loads $source]] + [llength [$source getBTerms]]}]
    }
    if {[dict get $source_loads $source] >= $max_fanout} continue
    if {[distance_to_net $gate $source] > $reach_um} continue
    dict incr source_loads $source
    dict incr inverter_loads $net -1
    touch $net
    touch $source
    $iterm disconnect
    $iterm connect $source
    dict unset input_side $name
    incr bypassed
    break
  }
}

# 3. Gates that read one net share one inverter on it, up to the fanout
#    limit, the net with the most such gates first. A value that fans out
#    to several comparators so needs one inverter, not one a comparator.
set shared_from $inverters
set shared_gates 0
while {1} {
  set by_net {}
  dict for {name pin} $input_side {
    set gate [$block findInst $name]
    foreach input {A B} {
      dict lappend by_net [[$gate findITerm $input] getNet] [list $name $input]
    }
  }
  set best {}
  dict for {net readers} $by_net {
    if {[llength $readers] > [llength [lindex $best 1]]} {
      set best [list $net $readers]
    }
  }
  lassign $best net readers
  if {[llength $readers] < 2} break
  set readers [lrange $readers 0 [expr {$max_fanout - 1}]]
  set complement [odb::dbNet_create $block eco_inverted_$inverters]
  set x 0
  set y 0
  foreach reader $readers {
    lassign $reader name input
    set gate [$block findInst $name]
    set iterm [$gate findITerm $input]
    $iterm disconnect
    $iterm connect $complement
    lassign [$gate getLocation] gx gy
    incr x $gx
    incr y $gy
    dict unset input_side $name
  }
  incr shared_gates [llength $readers]
  add_inverter $net $complement [list [expr {$x / [llength $readers]}] [expr {$y / [llength $readers]}]]
}
puts "swap: [expr {$inverters - $shared_from}] inverters shared by $shared_gates gates"

# 4. Elsewhere an inverter goes on the input with the most setup slack
set before_fallback $inverters
dict for {name pin} $input_side {
  set gate [$block findInst $name]
  set iterm [$gate findITerm $pin]
  set source [$iterm getNet]
  set complement [odb::dbNet_create $block eco_inverted_$inverters]
  $iterm disconnect
  $iterm connect $complement
  add_inverter $source $complement [$gate getLocation]
}
puts "swap: $to_inverters buffers became inverters, righting $righted_at_buffers gates"
puts "swap: $bypassed gate inputs taken from before their inverter"
puts "swap: $split inverters on split nets, [expr {$inverters - $before_fallback}] alone at gate inputs, $inverters in all"

# -----------------------------------------------------------------------------
# Legalization of the new cells alone
# -----------------------------------------------------------------------------
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------
dict for {net -} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "swap: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

if {[report_banned swap_after]} {
  error "swap: banned cells left"
}
save_stage swap
