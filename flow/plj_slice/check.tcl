# =============================================================================
# check.tcl : CI checks of the stitched slice in one mode
# =============================================================================

source flow/plj_slice/setup.tcl

read_db $results/scan_stitch.odb
set mode $::env(CHECK_MODE)
set found 0

if {$mode eq "func"} {
  incr found [check_supplies VDD VSS 0]
  incr found [check_macros $sram_master 4 {R90 R270} 5.0 100.0]
}

incr found [check_constraints $::env(SDC_[string toupper $mode])]
if {$mode eq "shift"} {
  incr found [check_shift_uncaptured]
}

puts "check: $mode mode, $found findings"
if {$found} {
  exit 1
}
