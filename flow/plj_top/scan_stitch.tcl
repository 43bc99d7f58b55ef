# =============================================================================
# scan_stitch.tcl : four scan chains of the top by placement
# =============================================================================

source flow/plj_top/setup.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set chain_count 4

# The four chains are of equal length, so that shift takes the fewest
# cycles. The core clock's flops fill them west to east, and the last chain
# ends with the pass-through's and the ring's flops, each domain behind a
# lockup latch held by the clock of the flop before it.

# =============================================================================
# Flops by clock domain
# =============================================================================

set domains {}
set roots   {}
set stages  {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
  dict set roots $inst $root
  if {[first_stage $inst $root]} {
    dict set stages $inst 1
  }
}

set sequence {}
set by_size [lmap root [dict keys $domains] { list $root [llength [dict get $domains $root]] }]
foreach entry [lsort -integer -decreasing -index 1 $by_size] {
  set root [lindex $entry 0]
  foreach pair [lsort -integer -index 1 [lmap inst [dict get $domains $root] {
    list $inst [lindex [location_of $inst] 0]
  }]] {
    lappend sequence [lindex $pair 0]
  }
}

# =============================================================================
# Chains
# =============================================================================

# Each chain's run of one domain is ordered in a U that starts and ends at
# the south edge, where the scan pins are
set band   [expr {round(40.0 * $dbu)}]
set total  [llength $sequence]
set chains {}
set start  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length  [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members {}
  set run     {}
  foreach inst [concat [lrange $sequence $start [expr {$start + $length - 1}]] [list {}]] {
    if {[llength $run] && ($inst eq "" || [dict get $roots $inst] ne [dict get $roots [lindex $run 0]])} {
      lappend members {*}[u_order $run $band]
      set run {}
    }
    if {$inst ne ""} {
      lappend run $inst
    }
  }
  incr start $length
  lappend chains [keep_ends_clear $members $stages $roots]
}

# =============================================================================
# Wiring
# =============================================================================

set record [open $results/scan_chains.txt w]
set index 0
set all_latches 0
foreach members $chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $previous
  }
  set latches 0
  set last ""
  foreach inst $members {
    if {$last ne "" && [dict get $roots $inst] ne [dict get $roots $last]} {
      set name  "scan_lockup_${index}_$latches"
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] $name]
      set tie   [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] "${name}_tie"]
      set high  [odb::dbNet_create $block "${name}_high"]
      set held  [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm [lindex $tie_high 1]] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $held
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[location_of $last]
        $cell setPlacementStatus PLACED
      }
      set previous $held
      incr latches
    }
    set scan_in [$inst findITerm SCD]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set previous [output_net $inst Q]
    set last $inst
  }

  # The RTL ties the top's scan outputs low: the tie gives way to the chain
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $out_term connect $previous

  set clocks [lsort -unique [lmap inst $members { dict get $roots $inst }]]
  puts [format "scan: chain %d  %5d flops on %s, %d lockup latches, ends %s" $index [llength $members] \
    [join $clocks ", "] $latches [[lindex $members end] getName]]
  puts $record "chain $index [llength $members]"
  foreach inst $members {
    puts $record "  [$inst getName]"
  }
  incr all_latches $latches
  incr index
}
close $record
puts "scan: $all_latches lockup latches"
global_connect

save_stage scan_stitch
