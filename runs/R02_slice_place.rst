.. =============================================================================
.. R02_slice_place.rst : first placement of the slice
.. =============================================================================

####################################
R02 First placement of ``plj_slice``
####################################

The slice was placed on its designed floorplan (core 840 x 1,572.48 um, the four 256x64 SRAMs turned a
quarter in facing pairs with a 5 um hard blockage between the back-to-back pair) with scan flops swapped in,
four chains stitched by location and 57 clock gates. Timing is read with ideal clocks.

.. code-block:: text

   place_func: setup WNS 1.322 ns, TNS 0.000 ns at the slow corner; hold WNS -0.142 ns at the fast corner
   place_func: standard cells 456421 um2 over 948161 um2 of core less macros, 48.1%
   [INFO GRT-9010] 972 gcell edges exceed the adjusted capacity by 1981 tracks; all have free tracks.
   place_func: setup WNS 1.591 ns at the slow corner with global-route parasitics

The worst paths run from the slice's status counters and from the wait matrix through the grant pick into
the slot state, 24 to 32 stages. No path is near the period, so no RTL change was made. The negative hold
figure comes before the clock tree and hold repair. Global routing has no overflow against real capacity;
the gcell edges above run over the reduced capacity that the layer adjustments set, with free tracks.

Placed utilization is 48.1%. The outline was sized for 52% after clock tree and repair, which the plan puts
at 15 to 20% growth. The routed figure will show whether the outline needs another pass.

The project's floorplan check passed all 19 items on this placement, and the early sign-off passed lock,
sdc, constrained and exceptions.
