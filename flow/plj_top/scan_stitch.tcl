# =============================================================================
# scan_stitch.tcl : four scan chains of the top by placement
# =============================================================================

source flow/plj_top/setup.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 4

# Each chain keeps to one clock domain. The pass-through bus and the ring
# then never meet the core clock on a chain, in any mode, and no chain needs
# a lockup latch. Every domain gets one chain and the core clock the rest.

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
if {[dict size $domains] > $chain_count} {
  error "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}

set shares {}
dict for {root members} $domains {
  dict set shares $root 1
}
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
  set longest ""
  dict for {root members} $domains {
    set load [expr {[llength $members] / double([dict get $shares $root])}]
    if {$longest eq "" || $load > $most} {
      set longest $root
      set most $load
    }
  }
  dict incr shares $longest
}

# =============================================================================
# Chains
# =============================================================================

# A domain with several chains is cut into strips by x, each ordered in a U
# that starts and ends at the south edge, where the scan pins are
set band   [expr {round(40.0 * $dbu)}]
set chains {}
set by_size [lmap root [dict keys $domains] { list $root [llength [dict get $domains $root]] }]
foreach entry [lsort -integer -decreasing -index 1 $by_size] {
  set root [lindex $entry 0]
  set sorted [lmap entry [lsort -integer -index 1 [lmap inst [dict get $domains $root] {
    list $inst [lindex [location_of $inst] 0]
  }]] { lindex $entry 0 }]
  set share  [dict get $shares $root]
  set length [expr {int(ceil([llength $sorted] / double($share)))}]
  for {set part 0} {$part < $share} {incr part} {
    set members [lrange $sorted [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    lappend chains [keep_ends_clear [u_order $members $band] $stages $roots]
  }
}

# =============================================================================
# Wiring
# =============================================================================

set record [open $results/scan_chains.txt w]
set index 0
foreach members $chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $previous
  }
  foreach inst $members {
    set scan_in [$inst findITerm SCD]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set previous [output_net $inst Q]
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

  set root [dict get $roots [lindex $members 0]]
  puts [format "scan: chain %d  %5d flops on %-8s ends %s" $index [llength $members] $root \
    [[lindex $members end] getName]]
  puts $record "chain $index [llength $members] $root"
  foreach inst $members {
    puts $record "  [$inst getName]"
  }
  incr index
}
close $record

save_stage scan_stitch
