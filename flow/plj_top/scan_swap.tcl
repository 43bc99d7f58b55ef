# =============================================================================
# scan_swap.tcl : the top's flops become scan flops
# =============================================================================

source flow/plj_top/setup.tcl
load_stage floorplan

set block [ord::get_db_block]

# The swap makes each flop anew, so the pass-through groups are filled again
# by name afterwards
set members {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    lappend members [$group getName] [$inst getName]
  }
}

scan_swap scan_en

foreach {group name} $members {
  [$block findGroup $group] addInst [$block findInst $name]
}

# The pass-through's middle segment crosses the units' rows, not an SRAM,
# and repair may buffer it there
set middle 0
foreach inst [$block getInsts] {
  if {[string match pass_middle_buf_* [$inst getName]]} {
    incr middle
  }
}
if {$middle != 288} {
  error "scan_swap: $middle middle-segment drivers, not 288"
}

save_stage scan_swap
