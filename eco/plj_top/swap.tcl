# =============================================================================
# swap.tcl : banned cells replaced on the frozen top
# =============================================================================

source eco/plj_top/setup.tcl

# The frozen database still holds banned cells, so this session has the
# installed kit's Liberty. Its timing decides where inverters go.
read_db $start_db
read_signoff_mode func $results/trial_parasitics
set block [ord::get_db_block]
set db    [ord::get_db]

# Every banned cell needs a rule below. The kit update also bans
# sg13g2_mux4_1 and the sg13g2_ebufn cells, which the top does not use.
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
    # The swap keeps a flipped cell's far edge where it was, which moves its
    # origin by the difference in width (2.4 um for a flipped
    # sg13g2_dlygate4sd3_1, run R48); the origin is put back.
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

# Gates whose inverted output leaves the trees alone, after the splits, so
# that an input taken from a split net is the value that the gate saw
dict for {name pin} $input_side {
  set gate [$block findInst $name]
  set iterm [$gate findITerm $pin]
  set source [$iterm getNet]
  set complement [odb::dbNet_create $block eco_inverted_$inverters]
  $iterm disconnect
  $iterm connect $complement
  add_inverter $source $complement [$gate getLocation]
}
puts "swap: $split inverters on split nets, [expr {$inverters - $split}] at gate inputs"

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
