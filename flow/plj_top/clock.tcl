# =============================================================================
# clock.tcl : clock latency report of the top
# =============================================================================

# Register latency of each clock (mean, least, most), and arrival at the
# SRAM and slice clock pins, late at the slow corner and early at the fast
# one. Slice pins are reported without the slice's own insertion delay.
proc report_top_latencies {srams title} {
  puts "clock: latencies $title"
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_cell} {
      lappend slices [$inst getName]
    }
  }
  foreach corner {slow fast} index {1 0} side {late early} {
    foreach clock {clk dma_clk ring_clk} {
      set times {}
      foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
        lappend times [lindex [corner_arrival $pin $corner] $index]
      }
      puts [format "clock:   %-4s %-5s registers of %-8s mean %.3f, from %.3f to %.3f ns (%d pins)" \
        $corner $side $clock [mean $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    foreach inst $srams {
      set pin [get_pins [$inst getName]/A_CLK]
      puts [format "clock:   %-4s %-5s %s: %.3f ns" $corner $side [$inst getName] \
        [lindex [corner_arrival $pin $corner] $index]]
    }
    foreach name [lsort $slices] {
      foreach port {clk ring_clk} {
        puts [format "clock:   %-4s %-5s %s/%s: %.3f ns" $corner $side $name $port \
          [lindex [corner_arrival [get_pins $name/$port] $corner] $index]]
      }
    }
  }
}
