# =============================================================================
# floorplan.tcl : die, slices, index SRAMs, pins and keep-outs
# =============================================================================

source flow/plj_top/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc on_grid {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# =============================================================================
# Macros
# =============================================================================

# Slice i is found by the last number in its instance name
set slices {}
set srams  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slice_cell} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    lappend slices [list $number $inst]
  } elseif {$master eq $index_sram} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $slices] != 4 || [llength $srams] != 2} {
  error "floorplan: expected 4 slices and 2 index SRAMs, found [llength $slices] and [llength $srams]"
}
set slices [lsort -integer -index 0 $slices]
set srams  [lsort -dictionary -index 0 $srams]

set slice_master [$db findMaster $slice_cell]
set sram_master  [$db findMaster $index_sram]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set sram_width   [microns [$sram_master getWidth]]
set sram_height  [microns [$sram_master getHeight]]

# =============================================================================
# Outline
# =============================================================================

# West to east: margin, four slices with channels between them, margin. The
# margins are as wide as the channels, so that the supply straps of the
# channels repeat in the margins. The north band holds the buffers of the
# RAID ports over the slices. The strip under the slices holds the top's own
# logic and the index SRAMs, and its height follows from its east-west wires.
set site_width  0.48
set row_height  3.78
set channel     20.0
set edge_margin $channel
set north_band  [on_grid 20.0 $row_height]
set sram_halo   10.0
set pin_halo    15.0

set die_width [on_grid [expr {2 * $edge_margin + 4 * $slice_width + 3 * $channel}] $site_width]

# Cell area as placed: scan twins, then 17% for the clock tree and repair.
# The strip is sized for 42% cell use, well under the slice's 52%, because
# every east-west bus of the top runs through it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $scan_flops [$master getName]]} {
    set twin [$db findMaster [dict get $scan_flops [$master getName]]]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set growth      1.17
set utilization 0.42
set row_area    [expr {$cell_area * $growth / $utilization}]

# Row area of the strip is its full width less the SRAMs and their keep-out,
# plus the north band
set sram_keepout [expr {2 * ($sram_width + 2 * $sram_halo) * ($sram_height + $pin_halo)}]
set band_area    [expr {($die_width - 2 * $edge_margin) * $north_band}]
set area_height  [expr {($row_area - $band_area + $sram_keepout) / $die_width}]

# Routing sets the height, not the cell area. The SRAMs block Metal1 to
# Metal4, so every east-west wire but the pass-through runs in the band
# above them, on Metal3 and Metal5 alone. The first global routes crossed
# the busiest cut of that band with about 2,100 wires, and the two layers
# give 3.9 tracks a micron after their global-route adjustments.
set east_west_wires   2100
set tracks_per_micron [expr {(1.0 - 0.2) / $track_pitch_y + (1.0 - 0.15) / $track_pitch_y}]
set wire_height       [expr {$sram_height + $pin_halo + $east_west_wires / $tracks_per_micron}]

# The split floorplan of section 7.3 of the specification takes its strip
# height in rows and puts one SRAM under each end slice
set strip_height [expr {$::env(TOP_STRIP_ROWS) * $row_height}]
set die_height   [on_grid [expr {$strip_height + $slice_height + $north_band}] $row_height]

puts [format "floorplan: cells %.0f um2 with scan, %.0f um2 of rows at %.0f%%, a strip of %.0f um" \
  $cell_area $row_area [expr {100 * $utilization}] $area_height]
puts [format "floorplan: %d east-west wires at %.2f tracks a micron, a strip of %.0f um" \
  $east_west_wires $tracks_per_micron $wire_height]
puts [format "floorplan: slice %.2f x %.2f um, strip %.2f um, die %.2f x %.2f um" \
  $slice_width $slice_height $strip_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_routing_tracks

# =============================================================================
# Slices
# =============================================================================

set slice_left {}
foreach entry $slices {
  lassign $entry number inst
  set x [on_grid [expr {$edge_margin + $number * ($slice_width + $channel)}] $site_width]
  lappend slice_left $x
  place_macro -macro_name [$inst getName] -location [list $x $strip_height] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Index SRAMs
# =============================================================================

# Mirrored so their pins face north, one under each end slice
set die_centre  [expr {$die_width / 2.0}]
set stage_width 200.0
set sram_west [expr {$edge_margin}]
set sram_east [expr {floor(($die_width - $edge_margin - $sram_width) / $site_width) * $site_width}]
foreach entry $srams x [list $sram_west $sram_east] {
  place_macro -macro_name [lindex $entry 0] -location [list $x 0] -orientation MX -exact
  [lindex $entry 1] setPlacementStatus FIRM
}
set sram_west_end [expr {$sram_west + $sram_width}]

# =============================================================================
# Rows and keep-outs
# =============================================================================

# Rows stop short of the slices, and the narrow pieces left in the margins
# and channels beside them are dropped, as no strap reaches their rails
cut_rows -halo_width_x 2 -halo_width_y 6 -row_min_width 30

# No rows along the die's south and north edges. The rail on the edge
# itself gets no via stack, since the stack would reach past the die, and
# the cells of those rows were fed along Metal1 alone (2.2% of VSS drop).
set die_box   [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die_box yMin] || [$box yMax] >= [$die_box yMax]} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "floorplan: $edge_rows rows taken off the die's south and north edges"

# Keep-out around the index SRAMs, deeper on the pin side
foreach x [list $sram_west $sram_east] {
  create_blockage -region [list [expr {$x - $sram_halo}] 0 \
                                [expr {$x + $sram_width + $sram_halo}] [expr {$sram_height + $pin_halo}]]
}

# =============================================================================
# Pins
# =============================================================================

# Each RAID port stands right above the slice pin that it feeds
set north_pins 0
foreach bterm [$block getBTerms] {
  if {![string match raid_* [$bterm getName]]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $slice_cell} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "floorplan: [$bterm getName] reaches no slice"
  }
  set box [$target getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $track_pitch_x) * $track_pitch_x}]
  place_pin -pin_name [$bterm getName] -layer Metal2 -location [list $x $die_height] -pin_size {0.3 1.0} \
    -force_to_die_boundary
  incr north_pins
}
puts "floorplan: $north_pins RAID pins over their slices"

source flow/common/pins.tcl
set pin_order $results/pin_order.txt
file delete $pin_order
set low_band [expr {$sram_height + $pin_halo}]

# NV port spread over the south edge west of the SRAMs, read side first and
# write data nearest the SRAMs, where the record beats arrive from the slices
set nv_read  [port_bits $block {nv_rdata nv_rvalid nv_rready nv_rlast nv_rresp nv_rid
                                nv_arvalid nv_arready nv_araddr nv_arlen nv_arsize nv_arburst nv_arcache
                                nv_arprot nv_arid}]
set nv_write [port_bits $block {nv_bvalid nv_bready nv_bresp nv_bid nv_awvalid nv_awready nv_awaddr
                                nv_awlen nv_awsize nv_awburst nv_awcache nv_awprot nv_awid
                                nv_wvalid nv_wready nv_wlast nv_wstrb nv_wdata}]
set nv_start [expr {$sram_west_end + $sram_halo + 5}]
set nv_end   [expr {$die_centre - 300}]
set nv_split [expr {$nv_start + ($nv_end - $nv_start) * [llength $nv_read] /
                    double([llength $nv_read] + [llength $nv_write])}]
place_edge_pins south Metal2 $nv_read  $nv_start $nv_split $pin_order
place_edge_pins south Metal2 $nv_write $nv_split $nv_end $pin_order

# Pass-through low on the west and east edges, level with its register
# banks over the end SRAMs, every other bit on Metal5
set bank_bottom $low_band
set bank_top    [expr {2 * $low_band}]
foreach side {west east} bus {dma_in dma_out} {
  set even {}
  set odd  {}
  foreach {first second} [port_bits $block [list ${bus}_data ${bus}_side]] {
    lappend even $first
    if {$second ne ""} {
      lappend odd $second
    }
  }
  place_edge_pins $side Metal3 $even [expr {$bank_bottom + 5.0}] $bank_top $pin_order
  place_edge_pins $side Metal5 $odd [expr {$bank_bottom + 5.0}] $bank_top $pin_order
}

# The pin placer below leaves these rows where they are
foreach bterm [$block getBTerms] {
  if {[string match nv_* [$bterm getName]] || [string match dma_in_* [$bterm getName]] ||
      [string match dma_out_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
}

# Tokens, clock and reset near the die centre, scan east of them, the
# pass-through's clock and reset and the ring on the west edge above the bus
set_io_pin_constraint -pin_names [get_ports {clk rst_n cpl_*}] \
  -region bottom:[expr {$die_centre - 295}]-[expr {$die_centre + 295}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region bottom:[expr {$die_centre + 300}]-[expr {$sram_east - $sram_halo - 5}]
# With the designed clock trunks of section 5.4, ring_clk stands on the
# south edge beside clk instead, where its trunk mirrors clk's
set west_ports [get_ports {dma_clk dma_rst_n ring_rst_n ring_in_* ring_out_*}]
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$bank_top + 10}]-[expr {$strip_height - 5}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 5 \
  -min_distance 1 -min_distance_in_tracks

# ring_clk's feed mirrors clk's: its port stands as far from the ring
# trunk's root as clk's stands from its own, on the nearest free Metal2
# track of the south edge. The pin placer has put it on the west edge
# first, with the others of its constraint.
source flow/plj_slice/clock.tcl
source flow/plj_top/clock_trunk.tcl
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x   [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "ring_clk"} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == 0} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
# Within 10 um of either place, at least 2 um from any other pin
set found ""
foreach aim [ring_port_x $clk_x] {
  set aim [expr {round($aim / $track_pitch_x) * $track_pitch_x}]
  for {set step 0} {$step * $track_pitch_x <= 10.0 && $found eq ""} {incr step} {
    foreach x [list [expr {$aim + $step * $track_pitch_x}] [expr {$aim - $step * $track_pitch_x}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $x) < 2.0} {
          set clear 0
        }
      }
      if {$clear} {
        set found $x
        break
      }
    }
  }
  if {$found ne ""} break
}
if {$found eq ""} {
  error "floorplan: no free south track for ring_clk near [ring_port_x $clk_x] um"
}
place_pin -pin_name ring_clk -layer Metal2 -location [list $found 0.5] -pin_size {0.3 1.0} -placed_status
puts [format "floorplan: ring_clk on the south edge at x %.2f um (places %s um, clk at %.2f um)" $found \
  [join [lmap x [ring_port_x $clk_x] {format %.2f $x}] " or "] $clk_x]

# The grid generator keeps its vias clear of fixed pins only, and the
# bottom rail's vias at the die edge would otherwise short a pin
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# =============================================================================
# Pass-through stages
# =============================================================================

# The two register banks of the pass-through stand over the end SRAMs, and
# the middle segment between them has a full cycle. Each end segment has
# what the port delays leave.
proc registers_from {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "load" && ![$iterm isInputSignal]} continue
    if {$direction eq "driver" && ![$iterm isOutputSignal]} continue
    if {[[$inst getMaster] isSequential]} {
      if {$direction eq "driver" || [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [llength [$inst getITerms]] <= 4} {
      foreach other [$inst getITerms] {
        set onward [expr {$direction eq "load" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward && [$other getNet] ne "NULL"} {
          lappend found {*}[registers_from [$other getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set stage_one {}
set stage_two {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  if {[string match dma_in_* [$bterm getName]]} {
    lappend stage_one {*}[registers_from [$bterm getNet] load 3]
  } elseif {[string match dma_out_* [$bterm getName]]} {
    lappend stage_two {*}[registers_from [$bterm getNet] driver 3]
  }
}
set stage_one [lsort -unique $stage_one]
set stage_two [lsort -unique $stage_two]
if {[llength $stage_one] != 288 || [llength $stage_two] != 288} {
  error "floorplan: pass-through stages of [llength $stage_one] and [llength $stage_two] registers, not 288"
}

# Each bank over the inner end of its SRAM, so that the pass-through's
# reset reaches the second bank no farther than in the released top
set regions [list \
  pass_stage_one $stage_one [expr {$sram_west_end - $stage_width}] $sram_west_end \
  pass_stage_two $stage_two $sram_east [expr {$sram_east + $stage_width}]]
foreach {name members left right} $regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bank_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($bank_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %s of %d registers at x %.0f to %.0f um" $name [llength $members] $left $right]
}

# One strong buffer a bit in the first bank drives the middle segment.
# Buffers and nets take different names, because a written netlist that
# gives a cell and a wire one name cannot be read back.
set stage_one_group [$block findGroup pass_stage_one]
set middle 0
foreach inst $stage_one {
  set source [[$inst findITerm Q] getNet]
  set loads  {}
  foreach iterm [$source getITerms] {
    if {[lsearch -exact $stage_two [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "floorplan: [$inst getName] drives [llength $loads] registers of the second bank, not one"
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] pass_middle_buf_$middle]
  set net    [odb::dbNet_create $block pass_middle_$middle]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $stage_one_group addInst $buffer
  incr middle
}
puts "floorplan: $middle middle-segment drivers in the first bank"

# The north band is kept for the RAID port buffers alone, which join its
# group once they exist. The clock tree stage lifts it.
set band [odb::dbRegion_create $block north_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band 0 [expr {round(($strip_height + $slice_height) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
odb::dbGroup_create $band north_band

save_stage floorplan
