.. =============================================================================
.. R09_eco_slice.rst : late kit update taken as an ECO on the slice
.. =============================================================================

#################################################
R09 Kit update ECO on the routed slice
#################################################

The late kit update was taken as an ECO on a copy of the frozen 402-row slice (commit 167a3aa, measured
in R08). Outline, pins, SRAMs and every cell of the frozen slice stay in place. The ECO runs in five
stages (``make eco-slice``), each a script in ``eco/plj_slice``, on the updated kit's cells and wires.

1. Swap. Each delay cell becomes ``sg13g2_buf_1`` in its place. Each ``sg13g2_xnor2_1`` becomes an
   ``sg13g2_xor2_1`` of the same name and place, and its inversion is carried forward through the XOR
   trees, where two inversions cancel. An inverter is added only where an inverted net leaves the trees:
   at the input with the most setup slack of the last gate, or, where the net also feeds further XOR
   gates, between the trees and the other loads. The new inverters are legalized with every other cell
   locked.
2. Route. The changed nets are routed again by incremental global routing and detailed routing.
3. Repair. The routed result is extracted as sign-off does it, and hold is repaired with the frozen flow's
   margins (0.05 ns, 0.1 ns at the SRAM inputs) with the banned cells excluded. Every frozen cell stays
   locked, so only the new buffers are placed.
4. Route. The repaired nets are routed again.
5. Finish. Fill cells, supply connections, router and antenna checks, and the final database, GDS and
   views.

.. code-block:: text

   swap: 46 delay cells became sg13g2_buf_1
   swap: 1562 XNOR gates became sg13g2_xor2_1
   swap: 3 inverters on split nets, 770 at gate inputs
   swap_route_func: hold  fast WNS  -0.035 ns  TNS   -0.945 ns     37 ends
   repair: 415 cells added, 0 resized, 0 removed
   finish: 0 router violations
   finish: 0 antenna violations

Carrying the inversions through the trees needs 773 inverters for the 1,562 gates. Placed at the gate
input with slack, they cost the worst path nothing: setup slack stays at the trial's value. The delay
cells' hold was restored by 412 buffers on 81 endpoints, and three more buffers sharpen the edges of nets
into the SRAMs.

The following table compares the frozen slice on the updated wires (R08) with the ECO result. Slack is
sign-off's.

=======================================  ===========  ===========
Figure                                   Frozen       ECO
=======================================  ===========  ===========
Banned cells                             1,608        0
Setup slack, func, slow corner           +0.278 ns    +0.277 ns
Hold slack, func, slow corner            +0.135 ns    +0.288 ns
Hold slack, func, fast corner            +0.014 ns    +0.088 ns
Hold slack, shift, fast corner           +0.092 ns    +0.105 ns
Standard-cell area (no fill)             474,291 um2  481,231 um2
Utilization, cells over core less SRAMs  52.5%        53.3%
Router violations, antenna violations    0, 0         0, 0
=======================================  ===========  ===========

The ECO changed the following, as counted by the sign-off command's frozen check.

=======================================  =============================================
Change                                   Count
=======================================  =============================================
Cells added                              1,188 (773 inverters, 415 buffers)
Cells replaced in place                  1,608 (1,562 XNOR to XOR, 46 delay to buffer)
Cells removed or moved                   0
Nets routed again                        4,786
=======================================  =============================================

Sign-off (``make eco-slice-signoff``, configuration ``signoff/plj_slice_eco.toml``) passed slack,
electrical, clocks, placement, routing, antenna, grid, macros and frozen. The frozen check kept ports,
logic, clock tree, placement, pins, pin order and outline, with no exception. It compares with a database
made from the frozen DEF and the installed kit's LEF, since the updated LEF no longer holds the banned
cells, and the typical corner carries the banned cells' own Liberty so that the start can be read. The
repository's equivalence job (scan enable held at 0) proved the ECO netlist equal to the RTL, and a
register-by-register comparison with the frozen netlist also passed.

A first version placed the input inverters before splitting the nets that also feed further XOR gates.
An inverter taken from such a net then saw the value after the split, and the frozen check found the logic
of seven CRC state registers changed. Splitting first cured it.

Each stage took under 10 s, each extraction about 20 s and the sign-off groups 7 minutes. DRC and LVS of
the ECO GDS and the function and logic groups other than frozen were not run.
