# =============================================================================
# topmetal2_space.drc : TopMetal2 space beside wide lines
# =============================================================================
# The kit's recommended rule TM2.bR (the kit's layout rules, section 5.25,
# TopMetal2): where at least one of two TopMetal2 lines is wider than 5.0 um
# and they run side by side for more than 50.0 um, they stand at least
# 5.0 um apart. Inductor areas are exempt. The kit's deck, as the sign-off
# runs it on the tops, does not report this rule, so each level's sign-off
# configuration runs this script as an own deck ([decks] own); its items
# are own/topmetal2_space/TM2.bR.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
flat

wide_over_um  = 5.0
run_over_um   = 50.0
min_space_um  = 5.0

top_metal2 = input(134, 0)
inductor   = input(27, 0)

# The parts of lines wider than the bound: an opening by half the bound
# removes every line that is no wider than it and restores the rest
metal = top_metal2.not(inductor)
half  = wide_over_um / 2.0
wide  = metal.sized(-half.um).sized(half.um)
other = metal.not(wide)

# Edges closer than the space over a run of more than the bound: between
# two wide lines, and between a wide line and any other TopMetal2. A
# two-layer check of the metal against its own wide part finds nothing,
# since every edge of a wide line is an edge of both layers.
run   = projection_limits((run_over_um + 0.001).um, nil)
close = wide.space(min_space_um.um, run) + wide.separation(other, min_space_um.um, run)
close.output("TM2.bR", "TopMetal2 space #{min_space_um} um beside a line wider than #{wide_over_um} um over a run of more than #{run_over_um} um")
