# =============================================================================
# extract.tcl : sign-off parasitics of a routed DEF at both corners
# =============================================================================

# Parasitics come from the open extractor on the DEF, with the nominal
# rules given, as sign-off extracts them: the layout tool's own
# extraction read setup 0.1 ns better than sign-off on the routed slice.
# The capacitance is then scaled by 1.12 at the slow corner and by 0.88 at
# the fast one (the unit line). The typical corner keeps the nominal values.
set folder $::env(EXTRACT_DIR)
file mkdir $folder

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $folder/nominal.spef

set channel [open $folder/nominal.spef r]
set text [read $channel]
close $channel
set unit "*C_UNIT 1 PF"
set at [string first $unit $text]
if {$at < 0 || [string first "*D_NET" $text] < 0} {
  puts "Error: no routed net or no line '$unit' in $folder/nominal.spef"
  exit 1
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set channel [open $folder/$corner.spef w]
  puts -nonewline $channel [string replace $text $at [expr {$at + [string length $unit] - 1}] "*C_UNIT $scale PF"]
  close $channel
}
file delete $folder/nominal.spef
