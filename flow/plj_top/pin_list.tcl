# =============================================================================
# pin_list.tcl : side, layer and position of every signal pin
# =============================================================================

# Written from the routed database, so that pins placed by the pin placer
# are listed too. The lines have the floorplan's pin order format, and each
# side is numbered from west to east or from south to north. Supply pins
# are left to the LEF.
read_db $env(PINS_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set rows {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    puts "Error: pin [$bterm getName] has no shape"
    exit 1
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]

  # The nearest die edge gives the side
  set gaps [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}]]
  set side  ""
  set least ""
  foreach {name gap} $gaps {
    if {$least eq "" || $gap < $least} {
      set side  $name
      set least $gap
    }
  }
  if {$least > $dbu} {
    puts "Error: pin [$bterm getName] lies [expr {$least / double($dbu)}] um inside the die edge"
    exit 1
  }

  set along [expr {$side in {north south} ? $x : $y}]
  lappend rows [list $side $along [$bterm getName] $layer $x $y]
  incr count
}

set channel [open $env(PINS_OUT) w]
foreach side {north south west east} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name layer x y
    puts $channel [format "%-6s %4d  %-24s %-8s %9.3f %9.3f" $side $index $name $layer \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
}
close $channel
puts "pin_list: $count signal pins in $env(PINS_OUT)"
