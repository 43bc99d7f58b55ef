# =============================================================================
# abstract.tcl : slice LEF and one corner's timing view
# =============================================================================

set_thread_count 4

# One corner per session: with several corners loaded, every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner     $env(ABSTRACT_CORNER)
set out_dir    $env(ABSTRACT_DIR)
file mkdir $out_dir

# Design and corner libraries
foreach lib $env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $env(ABSTRACT_DB)
source $env(ABSTRACT_RC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A routed slice is extracted with the kit's nominal rules, and the
# capacitance is scaled for the corner (the unit line of the SPEF), as
# sign-off does. The result is kept beside the views for flat timing at
# the top.
set spef ""
if {[info exists env(ABSTRACT_SPEF)] && $env(ABSTRACT_SPEF) ne ""} {
  set spef $env(ABSTRACT_SPEF)
} elseif {[info exists env(ABSTRACT_RCX)] && $env(ABSTRACT_RCX) ne ""} {
  extract_parasitics -ext_model_file $env(ABSTRACT_RCX)
  set spef $out_dir/plj_slice_$corner.spef
  write_spef $spef

  set channel [open $spef r]
  set text [read $channel]
  close $channel
  set unit "*C_UNIT 1 PF"
  if {[string first $unit $text] < 0} {
    puts "Error: no line '$unit' in $spef"
    exit 1
  }
  set at [string first $unit $text]
  set text [string replace $text $at [expr {$at + [string length $unit] - 1}] \
    "*C_UNIT $env(ABSTRACT_CAP_SCALE) PF"]
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
}
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Constraints without the driving cells
# -----------------------------------------------------------------------------
# set_driving_cell names the slow library, so its lines are dropped; the
# driver would also be counted into every arc of the view.
set sdc_in  [open $env(ABSTRACT_SDC) r]
set sdc_out [open $out_dir/plj_slice_$corner.sdc w]
set dropped 0
foreach line [split [read $sdc_in] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if {$dropped == 0} {
  puts "Error: no set_driving_cell line found in $env(ABSTRACT_SDC)"
  exit 1
}

set ::clock_tree_built [expr {[info exists env(ABSTRACT_CTS)] && $env(ABSTRACT_CTS)}]
read_sdc $out_dir/plj_slice_$corner.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The loads that the constraints set are timed right only once the
# parasitics are read again
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name plj_slice_$corner -cell_name plj_slice $out_dir/plj_slice_$corner.lib
if {[info exists env(ABSTRACT_LEF)] && $env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_LEF)
}
