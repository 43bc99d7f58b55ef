# =============================================================================
# floorplan.tcl : slice outline, SRAM columns, blockages and pins
# =============================================================================

source flow/plj_slice/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Core of 840 um by 402 rows of 3.78 um. From south to north: the port band
# (11 rows), the SRAM zone (784.48 um), and the north band above it, whose
# height follows from the cell area. The first routed slice grew 12.8% from
# the scan netlist to 474,123 um2 and read 50.0% at 416 rows (run record
# R04); with repair held under the slew and load limits it reads 468,834 um2,
# and 402 rows bring it to 51.9% (R07).
set row_height   3.78
set core_x0      4.80
set core_y0      3.78
set core_width   840.00
set core_rows    402
set south_rows   11
set sram_width   118.78
set sram_height  784.48
set sram_gap     5.00

set core_height [expr {$core_rows * $row_height}]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $core_x0}]
set die_y1      [expr {$core_y1 + $core_y0}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_routing_tracks

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
# West to east: S0, band B0, S1 and S2 back to back, band B1, S3. Buffer 0
# (the first two SRAMs by instance name) faces band B0, buffer 1 band B1.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected four $sram_master instances, found [llength $srams]"
}

set band_width [expr {($core_width - 4 * $sram_width - $sram_gap) / 2.0}]
set sram_y     [expr {$core_y0 + $south_rows * $row_height}]
set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $sram_width + $band_width}] \
  [expr {$core_x0 + 2 * $sram_width + $band_width + $sram_gap}] \
  [expr {$core_x1 - $sram_width}]]
set pin_side {east west east west}

# Turned a quarter, the pin edge faces east in R90 and west in R270
set turn {east R90 west R270}
foreach name $srams x $column_x side $pin_side {
  set inst [$block findInst $name]
  set orientation [dict get $turn $side]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set box    [$inst getBBox]
  set clock  [[$inst findITerm A_CLK] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {[$clock xMin] > $middle ? "east" : "west"}]
  if {$facing ne $side} {
    error "floorplan: $name faces $facing in $orientation"
  }
  puts [format "floorplan: %-40s %-5s x %8.3f y %8.3f pins %s" $name $orientation $x $sram_y $side]
}

# Rows under the SRAMs go, with a margin clear of their pin and back edges
cut_rows -halo_width_x 2.4 -halo_width_y 1.89

# The kit layout holds Metal2 shapes at the SRAM back edge, so S1 and S2
# stand apart and nothing is placed between them.
set gap_x0 [expr {round(([lindex $column_x 1] + $sram_width) * $dbu)}]
set gap_x1 [expr {round([lindex $column_x 2] * $dbu)}]
set gap_y0 [expr {round($sram_y * $dbu)}]
set gap_y1 [expr {round(($sram_y + $sram_height) * $dbu)}]
set gap_blockage [odb::dbBlockage_create $block $gap_x0 $gap_y0 $gap_x1 $gap_y1]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# RAID engine ports on the north edge, ports to the top on the south edge
# with clocks and test controls at its middle, the ring across the north
# band from west to east. Signals stay on Metal1 to Metal5.
set pin_order $results/pin_order.txt
file delete $pin_order

set north [port_bits $block {
  raid_in_valid raid_in_ready raid_in_data
  raid_gnt_valid raid_gnt_reject raid_gnt_id raid_gnt_tag
  raid_rp_valid raid_rp_ready raid_rp_data raid_rp_last}]

set south_west [port_bits $block {
  slice_id seq_open seq_req_valid seq_req_replay seq_req_slot seq_req_desc seq_req_id seq_req_crc
  seq_ack_valid seq_ack_index seq_ack_gen seq_ack_epoch seq_rd_valid seq_rd_slot
  seq_data_valid seq_data_ready seq_data seq_data_last seq_durable_valid seq_durable_slot}]
set south_middle [port_bits $block {scan_in clk rst_n test_mode scan_en scan_out}]
set south_east [port_bits $block {
  cpl_free_valid cpl_free_slot cpl_free_index cpl_free_gen cpl_free_epoch
  cpl_retire_valid cpl_retire_index cpl_marker_done cpl_marker_index
  rp_in_valid rp_in_ready rp_in_data rp_in_last rp_in_end_valid rp_in_keep}]

set west [port_bits $block {ring_clk ring_rst_n ring_in_valid ring_in_data}]
set east [port_bits $block {ring_out_valid ring_out_data}]

set edge_margin 4.8
set ring_from   [expr {$sram_y + $sram_height + 10.0}]
set ring_to     [expr {$ring_from + 200.0}]

place_edge_pins north Metal4 $north $edge_margin [expr {$die_x1 - $edge_margin}] $pin_order
set middle_from [expr {$die_x1 / 2.0 - 20.0}]
set middle_to   [expr {$die_x1 / 2.0 + 20.0}]
place_edge_pins south Metal4 $south_west $edge_margin $middle_from $pin_order
place_edge_pins south Metal4 $south_middle $middle_from $middle_to $pin_order
place_edge_pins south Metal4 $south_east $middle_to [expr {$die_x1 - $edge_margin}] $pin_order
place_edge_pins west Metal3 $west $ring_from $ring_to $pin_order
place_edge_pins east Metal3 $east $ring_from $ring_to $pin_order

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a side: $unplaced"
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
# Expected utilization: scan flops, then 17.5% for the tree and repairs
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_flops $name]} {
    set twin [[ord::get_db] findMaster [dict get $scan_flops $name]]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
set growth    1.128
set free_area [expr {$core_width * $core_height - 4 * $sram_width * $sram_height}]
set expected  [expr {($cell_area + $scan_area) * $growth}]
puts [format "floorplan: core %.2f x %.2f um, north band %.2f um, bands B0 and B1 %.2f um" \
  $core_width $core_height [expr {$core_y1 - $sram_y - $sram_height}] $band_width]
puts [format "floorplan: cells %.0f um2 synthesized, %.0f um2 with scan, %.0f um2 after %.1f%% growth" \
  $cell_area [expr {$cell_area + $scan_area}] $expected [expr {100 * ($growth - 1)}]]
puts [format "floorplan: core less SRAMs %.0f um2, expected utilization %.1f%%, 52%% needs %d rows" \
  $free_area [expr {100.0 * $expected / $free_area}] \
  [expr {int(ceil(($expected / 0.52 + 4 * $sram_width * $sram_height) / $core_width / $row_height))}]]

save_stage floorplan
