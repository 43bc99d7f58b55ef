# =============================================================================
# abstract.tcl : top LEF and one corner's timing view
# =============================================================================

set_thread_count 4

# One corner per session, as for the slice: with several corners loaded,
# every view takes the slow corner's clock-to-output.
set corner  $env(ABSTRACT_CORNER)
set out_dir $env(ABSTRACT_DIR)
file mkdir $out_dir

# The slices are macros here, timed by the slice view of this corner
foreach lib $env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $env(ABSTRACT_DB)
source $env(ABSTRACT_RC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The frozen top is extracted here with the kit's nominal rules and the
# capacitance scaled for the corner on the SPEF's unit line. The ECO top
# brings the sign-off extraction of its own flow instead.
set spef $out_dir/plj_top_$corner.spef
if {[info exists env(ABSTRACT_SPEF)] && $env(ABSTRACT_SPEF) ne ""} {
  # Copied through channels, because file copy keeps the old date and
  # make would then take the view for older than its stamp
  set from    [open $env(ABSTRACT_SPEF) r]
  set channel [open $spef w]
  fconfigure $from -translation binary
  fconfigure $channel -translation binary
  fcopy $from $channel
  close $from
  close $channel
} else {
  extract_parasitics -ext_model_file $env(ABSTRACT_RCX)
  write_spef $spef

  set channel [open $spef r]
  set text [read $channel]
  close $channel
  set unit "*C_UNIT 1 PF"
  set at [string first $unit $text]
  if {$at < 0} {
    puts "Error: no line '$unit' in $spef"
    exit 1
  }
  set text [string replace $text $at [expr {$at + [string length $unit] - 1}] \
    "*C_UNIT $env(ABSTRACT_CAP_SCALE) PF"]
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
}
read_spef $spef

# -----------------------------------------------------------------------------
# Constraints without the driving cells
# -----------------------------------------------------------------------------
# set_driving_cell names the slow library, and write_timing_model would
# count the clock port's driver into every arc, so its lines are dropped.
set sdc_in  [open $env(ABSTRACT_SDC) r]
set sdc_out [open $out_dir/plj_top_$corner.sdc w]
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

set ::clock_tree_built 1
read_sdc $out_dir/plj_top_$corner.sdc
set_propagated_clock [all_clocks]

# The constraints' loads are timed right only once the parasitics are
# read again
read_spef $spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name plj_top_$corner -cell_name plj_top $out_dir/plj_top_$corner.lib
if {[info exists env(ABSTRACT_LEF)] && $env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_LEF)
}
puts "abstract: plj_top $corner view written"
