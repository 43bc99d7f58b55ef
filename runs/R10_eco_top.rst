.. =============================================================================
.. R10_eco_top.rst : late kit update taken as an ECO on the top
.. =============================================================================

#################################################
R10 Kit update ECO on the routed top
#################################################

The late kit update was taken as an ECO on a copy of the routed top, with the ECO slice of R09 as its
hardened block. Outline, pins, the index SRAMs, the four slices and every cell of the routed top stay in
place. The top reads the ECO slice's LEF and its one-corner timing views, which were written from the
slice's extraction at the raised capacitance, and the updated kit's index SRAM (its read data limit mended
as for the slice). The ECO runs in seven stages (``make eco-top``), each a script in ``eco/plj_top``.

1. Swap. Each delay cell becomes ``sg13g2_buf_1`` in its place, and each ``sg13g2_xnor2_1`` an
   ``sg13g2_xor2_1`` of the same name and place, with the inversions carried through the XOR trees as in
   the slice.
2. Route. The changed nets are routed again.
3. Repair. The routed result is extracted as sign-off does it and repaired in both modes at once. Setup
   repair may size, swap like pins, clone gates and add buffers, but moves no cell, removes no buffer and
   leaves the clock tree alone. Hold repair works with the banned cells excluded and the frozen flow's
   margins (0.05 ns, 0.1 ns at the SRAM inputs).
4. Route.
5. Trim. The same repair once more, on the extraction of the routed repair.
6. Route.
7. Finish. Fill cells, supply connections, router and antenna checks, the final database and GDS, the
   antenna check of the written DEF and the read-back of the netlist.

A sized cell that does not fit in its place is given back its old size and kept from further sizing, and
its path is buffered instead. Every stage fails if a cell of the frozen top has moved or gone.

*************
1 Trial
*************

The routed top holds 3,792 banned cells, counted by cell in the following table.

======================  =========
Cell                    Instances
======================  =========
sg13g2_xnor2_1          2,926
sg13g2_dlygate4sd1_1    144
sg13g2_dlygate4sd2_1    171
sg13g2_dlygate4sd3_1    551
sg13g2_mux4_1           0
sg13g2_ebufn_2, 4, 8    0
======================  =========

.. code-block:: text

   installed_func: setup slow WNS   0.028 ns  TNS    0.000 ns      0 ends
   trial_func: setup slow WNS  -0.333 ns  TNS   -3.341 ns     17 ends
   trial_func: hold  fast WNS   0.095 ns  TNS    0.000 ns      0 ends

The raised capacitance costs the top 0.36 ns of setup, four times what it cost the slice, because its
worst paths run through chains of the smallest XNOR and XOR gates at slews of 0.4 to 0.7 ns. The 17
failing ends lie on four groups of paths: from a slice's ``seq_req_valid`` through the sequencer's accept
logic to its CRC and descriptor registers, from the sequencer to the index SRAM's data inputs, from the
walker's replay state to the slices' ``rp_in_valid``, and through the walker's replay CRC
(``u_walker.crc_q``).

*************
2 Result
*************

.. code-block:: text

   swap: 866 delay cells became sg13g2_buf_1
   swap: 2926 XNOR gates became sg13g2_xor2_1
   swap: 41 inverters on split nets, 434 at gate inputs
   swap_route_func: setup slow WNS  -0.401 ns  TNS   -4.178 ns     24 ends
   swap_route_shift: hold  fast WNS  -0.302 ns  TNS  -15.226 ns     90 ends
   repair: 3295 cells added, 19 resized, 0 moved, 0 removed
   trim: 7 cells added, 7 resized, 0 moved, 0 removed
   finish: 0 router violations
   finish: 0 antenna violations

The delay cells held the scan shift paths, not the functional ones. With them gone, 90 ends missed hold in
shift mode at the fast corner, by up to 0.30 ns, among them the ring reset synchronizer and registers of
the walker and the NV port. In shift mode one test clock drives all three trees, and on the worst paths
the capture clock arrives 0.56 ns after the launch. Plain buffers give a small part of a delay cell's hold,
so the repair takes 2,386 of them where 866 delay cells stood. Sizing alone brought setup to within 0.1 ns; the last two ends were mended by buffering, which
rebuffers whole nets and adds about 900 buffers. The first repair times its new nets without wires, which
the routes then took back (a slew of 2.7 ns on one net), so the trim round repairs on the routed
extraction.

The following table compares the routed top on the updated wires with the ECO result. Slack is sign-off's
extraction at the raised capacitance.

=======================================  ===========  ===========
Figure                                   Frozen       ECO
=======================================  ===========  ===========
Banned cells                             3,792        0
Setup slack, func, slow corner           -0.333 ns    +0.177 ns
Hold slack, func, slow corner            +0.304 ns    +0.333 ns
Hold slack, func, fast corner            +0.095 ns    +0.110 ns
Hold slack, shift, fast corner           +0.099 ns    +0.115 ns
Slew, load and fanout violations         0            2 pins
Standard-cell area (no fill)             586,503 um2  608,468 um2
Utilization, cells over core less SRAMs  23.1%        24.0%
Router violations, antenna violations    0, 0         0, 0
=======================================  ===========  ===========

The ECO changed the following.

=======================================  ===================================================
Change                                   Count
=======================================  ===================================================
Cells added                              3,777 (475 inverters, 916 setup, 2,386 hold buffers)
Cells replaced in place                  3,792 (2,926 XNOR to XOR, 866 delay to buffer)
Cells sized in place                     26
Cells removed or moved                   0
=======================================  ===================================================

Sign-off (``make eco-top-signoff``, configuration ``signoff/plj_top_eco.toml``) passed slack, clocks,
placement, routing, antenna, grid, macros and frozen. The frozen check kept ports, logic, clock tree,
placement, pins, pin order and outline, with no exception. It compares with a database made from the
frozen DEF and the installed kit's LEF, as for the slice. Electrical failed on one net at the slow corner,
in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer2628/A 2.566 ns (at most 2.507),
     _33661_/Y 2.563 ns (at most 2.507)

The trim round's extraction had that net within its limit, and its routes grew it by 3%. A repair with
15% of margin on slew and load, as the slice flow keeps, cleared it in the repair round but made the trim
round size 36 cells that did not fit. Given their old sizes and places back, some of them were still moved
by the legalizer, and the stage stopped on its own check. That change is not in the scripts. The slew
failure stands until the trim round reverts unfit sizes before legalizing instead of after.

The stages took under a minute each, each extraction about two and a half minutes, and the sign-off
groups 15 minutes, most of it in clocks.

Not run: DRC and LVS of the ECO GDS, the function, logic and power groups, and the equivalence check of
the ECO netlist.
