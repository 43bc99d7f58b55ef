# =============================================================================
# finish.tcl : fill cells, checks and the final database of the top
# =============================================================================

source flow/plj_top/setup.tcl
source flow/plj_slice/route.tcl

set ::clock_tree_built 1
load_stage post_route
slice_gates_on_every_layer

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set found 0
incr found [check_supplies VDD VSS 1]

drt::check_drc -output_file $results/reports/final_drc.rpt
set markers [drc_markers $results/reports/final_drc.rpt]
puts "finish: $markers router violations"
incr found $markers

set antennas [check_antennas -report_file $results/reports/final_antennas.rpt]
puts "finish: $antennas antenna violations"
incr found $antennas

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
# Written before any extraction, which drops the router's patches
save_stage final
write_verilog $results/final.v
puts "finish: $found findings"
if {$found} {
  error "finish: $found findings"
}
