# =============================================================================
# pins.tcl : ordered pin rows along the die edges
# =============================================================================

# Port bits of the given bus or port names, in that order, each bus from bit 0
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      set head "$name\["
      if {$bit eq $name} {
        lappend found [list -1 $bit]
      } elseif {[string first $head $bit] == 0} {
        set index [string range $bit [string length $head] end-1]
        if {[string is integer -strict $index]} {
          lappend found [list $index $bit]
        }
      }
    }
    if {![llength $found]} {
      error "port_bits: no port $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Spreads the pins evenly over [from, to] along one side, in order from
# west to east or from south to north, each centred on a routing track.
# Appends one line per pin to the pin order file.
proc place_edge_pins {side layer pins from to order_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]

  set routing [[[ord::get_db] getTech] findLayer $layer]
  set vertical [expr {[$routing getDirection] eq "VERTICAL"}]
  set pitch [expr {$vertical ? $::track_pitch_x : $::track_pitch_y}]
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    error "place_edge_pins: $count pins do not fit on the $side side between $from and $to"
  }

  if {![info exists ::pin_number($side)]} {
    set ::pin_number($side) 0
  }
  set channel [open $order_file a]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {round($along / $pitch) * $pitch}]
    switch $side {
      north { set location [list $along [expr {$die_y1 - 0.5}]]; set size {0.3 1.0} }
      south { set location [list $along [expr {$die_y0 + 0.5}]]; set size {0.3 1.0} }
      west  { set location [list [expr {$die_x0 + 0.5}] $along]; set size {1.0 0.3} }
      east  { set location [list [expr {$die_x1 - 0.5}] $along]; set size {1.0 0.3} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $channel [format "%-6s %4d  %-24s %-8s %9.3f %9.3f" $side $::pin_number($side) $pin $layer $x $y]
    incr ::pin_number($side)
    incr index
  }
  close $channel
}
