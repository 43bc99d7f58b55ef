# =============================================================================
# check.tcl : CI checks of the stitched top in one mode
# =============================================================================

source flow/plj_top/setup.tcl

read_db $results/scan_stitch.odb
set mode  $::env(CHECK_MODE)
set found 0

# Four slices in a row, two index SRAMs at the south edge, every one fixed,
# inside the core, on the grid and apart from the others
proc check_top_macros {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set core  [$block getCoreArea]
  set found 0
  set boxes {}
  set sram_turns MX
  foreach {master count orientation} [list $::slice_cell 4 R0 $::index_sram 2 $sram_turns] {
    set insts [lsearch -all -inline -exact -index 0 \
      [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] $master]
    if {[llength $insts] != $count} {
      finding macro "[llength $insts] instances of $master, $count expected"
      incr found
    }
    foreach entry $insts {
      set inst [lindex $entry 1]
      set name [$inst getName]
      set box  [$inst getBBox]
      lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding macro "$name is [$inst getPlacementStatus], not fixed"
        incr found
      }
      if {[$inst getOrient] ni $orientation} {
        finding macro "$name is turned [$inst getOrient], not [join $orientation { or }]"
        incr found
      }
      lassign [$inst getOrigin] x y
      if {$grid > 0 && ($x % $grid || $y % $grid)} {
        finding macro "$name at ($x, $y) is off the manufacturing grid"
        incr found
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding macro "$name leaves the core"
        incr found
      }
    }
  }
  foreach first $boxes {
    lassign $first name ax0 ay0 ax1 ay1
    foreach second $boxes {
      lassign $second other bx0 by0 bx1 by1
      if {$name >= $other} continue
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        finding macro "$name overlaps $other"
        incr found
      }
    }
  }
  return $found
}

if {$mode eq "func"} {
  incr found [check_supplies VDD VSS 0]
  incr found [check_top_macros]
}

incr found [check_constraints $::env(SDC_[string toupper $mode])]

puts "check: $mode mode, $found findings"
if {$found} {
  exit 1
}
