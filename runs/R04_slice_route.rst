.. =============================================================================
.. R04_slice_route.rst : first routed slice and its sign-off timing
.. =============================================================================

#####################################
R04 First routed slice, 416-row core
#####################################

The slice was taken from placement (R02) through the clock tree, routing, GDS and views, and the
sign-off command's timing and layout groups were run on it
(``--only slack,electrical,clocks,placement,routing,antenna,grid,macros``). All of them passed.

=========================================  ==================
Figure (sign-off)                          Value
=========================================  ==================
Setup slack, func, slow corner             +0.258 ns
Hold slack, func, fast corner              +0.059 ns
Setup slack, shift, slow corner            +22.310 ns
Hold slack, shift, fast corner             +0.059 ns
Clock skew / port skew                     0.180 / 0.074 ns
Clock-pin slew, typical                    92 ps
Router violations, antenna violations      0, 0
Standard-cell area (no fill)               474,123 um2
Utilization, cells over core less SRAMs    50.0%
=========================================  ==================

The SRAM clock pins are 0.43 to 0.48 ns ahead of the registers at the slow corner, which leaves the SRAM
input hold at +0.43 ns (slow) and +0.11 ns (fast) and the read path at +2.08 ns. The first sign-off run failed
shift-mode hold by 0.46 ns at 33 endpoints, because the small ring tree ran 0.8 ns ahead of the core tree
under the single test clock; ten buffers at the ring clock's root now match the two latencies.

The grid tool reads a Metal5 strap's offset as its centre line, which had left 482 Metal5 spacing
violations between the VDD and VSS straps. The offset is now half a row.

Utilization is 50.0% against the specification's 52%. The cells grew 12.8% from the scan netlist
(420,360 um2) to the routed 474,123 um2, less than the 17.5% the outline had allowed. The core is therefore
cut from 416 to 404 rows (1,527.12 um), which predicts 474,123 / (840 x 1,527.12 - 372,722) = 52.1%.
Setup slack of +0.258 ns is close to the 0.3 ns that the plan keeps for the late kit update.
