# =============================================================================
# flat_timing.tcl : one mode and corner timed flat
# =============================================================================

set out_dir $env(FLAT_OUT)
if {[info commands set_thread_count] ne ""} {
  set_thread_count $env(FLAT_THREADS)
}

# =============================================================================
# Design
# =============================================================================

# The placer's timer links only after a technology is read, and reads a
# block's parasitics by instance only in a netlist that keeps its hierarchy.
# The plain timer needs neither.
set link_options {}
if {[info commands read_lef] ne ""} {
  foreach lef $env(FLAT_LEFS) {
    read_lef $lef
  }
  if {$env(FLAT_BLOCK_SPEFS) ne ""} {
    lappend link_options -hier
  }
}
foreach lib $env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design {*}$link_options $env(FLAT_TOP)

# Each level's parasitics: the top's own, then each block's under its instance
proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF)
  foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    read_spef -path $instance $spef
  }
}

# =============================================================================
# Constraints
# =============================================================================

# The port budgets are set against the mean clock arrival, which needs the
# parasitics, and the constraints' loads are timed right only once they are
# read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
read_parasitics

# =============================================================================
# Register paths at the top
# =============================================================================

# Register to register only, because the port budgets here refer to the mean
# arrival of every register, slices included. The paths through the slice pins
# are reported apart.
proc worst_slack {delay args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return ""
  }
  format %.4f $worst
}

set figures {}
set boundary {}
foreach {instance spef} $env(FLAT_BLOCK_SPEFS) {
  set boundary [concat $boundary [get_pins $instance/*]]
}
if {[llength $boundary] > 0} {
  set starts [all_registers -clock_pins]
  set ends [concat [all_registers -data_pins] [all_registers -async_pins]]
  foreach delay {max min} {
    dict set figures "crossing slack $delay" [worst_slack $delay -from $starts -through $boundary -to $ends]
    dict set figures "register slack $delay" [worst_slack $delay -from $starts -to $ends]
  }
  foreach delay {max min} name {setup hold} {
    report_checks -path_delay $delay -from $starts -through $boundary -to $ends -group_path_count 5 -digits 4 \
      -fields {slew capacitance fanout} > $out_dir/crossing_$name.rpt
    report_checks -path_delay $delay -from $starts -to $ends -slack_max 0 -group_path_count 100000 -format end \
      -digits 4 > $out_dir/register_${name}_violations.rpt
  }
}

# =============================================================================
# Whole design and checks
# =============================================================================

with_output_to_variable setup { report_worst_slack -max -digits 4 }
with_output_to_variable hold  { report_worst_slack -min -digits 4 }
with_output_to_variable total { report_tns -max -digits 4 }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
check_setup -verbose > $out_dir/check_setup.txt

# An input port that nothing loads is listed as an unconstrained endpoint by
# the placer's timer, not by the plain one. Such ports are counted apart.
set checks {}
set unloaded {}
set warning ""
set channel [open $out_dir/check_setup.txt r]
foreach line [split [read $channel] \n] {
  if {[string match Warning:* $line]} {
    set warning $line
    dict set checks $warning {}
  } elseif {$warning ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {[string match "*unconstrained endpoints*" $warning] && [llength $port] == 1
        && [get_property $port direction] eq "input"} {
      lappend unloaded $name
    } else {
      dict lappend checks $warning $name
    }
  }
}
close $channel

report_checks -path_delay max -group_path_count 5 -digits 4 -fields {slew capacitance fanout} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 4 -fields {slew capacitance fanout} > $out_dir/hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end -digits 4 > $out_dir/setup_violations.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end -digits 4 > $out_dir/hold_violations.rpt
set channel [open $out_dir/annotation.txt w]
puts -nonewline $channel $annotation
close $channel

# An input port that nothing loads needs no parasitics. Some extractors
# leave such a port's net out, and it is then counted apart.
set unannotated {}
set unread {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found } $line]} {
    set section ""
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    set name [string trim $line]
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread $name
    } else {
      lappend unannotated $name
    }
  }
}
if {[llength $unread] > 0} {
  puts "flat: unannotated input ports that nothing loads [llength $unread]: [join [lrange $unread 0 11] " "]"
}

# Warnings of the timer can come within the captured text
foreach line [split "$setup\n$hold\n$total\n$annotation" \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    puts "flat: Found [llength $unannotated] unannotated drivers."
  } elseif {[regexp {^(worst slack|tns|Found) } $line]} {
    puts "flat: $line"
  } elseif {[string trim $line] ne ""} {
    puts $line
  }
}
dict for {warning names} $checks {
  if {[string match "*unconstrained endpoints*" $warning]} {
    if {[llength $names] > 0} {
      puts "flat: check There are [llength $names] unconstrained endpoints, first [lindex $names 0]"
    }
  } else {
    puts "flat: check [string range $warning 9 end]"
  }
}
if {[llength $unloaded] > 0} {
  puts "flat: unloaded input ports [llength $unloaded]: [join [lrange $unloaded 0 11] " "]"
}
dict for {figure slack} $figures {
  puts "flat: $figure $slack"
}
puts "flat: end"
