.. =============================================================================
.. R03_top_place.rst : first placement of the top on a slice stand-in
.. =============================================================================

############################################
R03 First placement of ``plj_top``
############################################

The top was synthesized with the slices as black boxes (24,243 cells) and placed on a floorplan of
3,498.7 x 2,011 um: four slices in a row with 20 um channels, the two index SRAMs mirrored at the south
centre with a 60 um gap, the two pass-through banks at x = 815 to 925 um and 2,574 to 2,684 um, and a strip of
465 um. The slice's views held only its ports, since the slice had not yet been placed.

=====================================  ================
Figure                                 Value
=====================================  ================
Setup WNS, placement parasitics        +0.457 ns
Setup WNS, global-route parasitics     -2.03 ns
Hold WNS before the tree               -0.005 ns
Global-route overflow                  18% of the die over capacity, worst 393% near (1786, 158) um
Pass-through: ports to stage 1         +2.766 ns
Pass-through: stage 1 to stage 2       +3.357 ns
Pass-through: stage 2 to ports         +2.426 ns
=====================================  ================

Setup is met at placement, but the strip does not route. A trial with a 370 um strip overflowed worse (25% of
the die). The overflow sits over the index SRAMs, where only Metal5 runs east to west: the pass-through's
middle segment, the slices' record buses to the AXI master and the index data all cross there. Run R06 finds
the cause in the congestion map with the routed slice's views and routes the top with a strip of 744.66 um.
