# =============================================================================
# floorplan.tcl : layout settings of the bad slice case
# =============================================================================

cut_rows -halo_width_x 2.4 -halo_width_y 1.89

# Signals reach TopMetal1, above the slice's limit
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

define_pdn_grid -name core -voltage_domains core -pins TopMetal1
