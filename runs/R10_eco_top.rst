.. =============================================================================
.. R10_eco_top.rst : late kit update taken as an ECO on the top
.. =============================================================================

#################################################
R10 Kit update ECO on the routed top
#################################################

The late kit update was taken as an ECO on a copy of the routed top, with the ECO slice of R09 as its
hardened block. The frozen top is the layout built by the flow of commit a43b028 (R11), whose
``final.def`` was written on 21 December at 10:58. Outline, pins, the index SRAMs, the four slices and
every cell of the routed top stay in place. The top reads the ECO slice's LEF and its one-corner timing
views, which were written from the slice's extraction at the raised capacitance, and the updated kit's
index SRAM (its read data limit mended as for the slice). The ECO runs in seven stages
(``make eco-top``), each a script in ``eco/plj_top``.

1. Swap. Each delay cell becomes ``sg13g2_buf_1`` in its place, and each ``sg13g2_xnor2_1`` an
   ``sg13g2_xor2_1`` of the same name and place, with the inversions carried through the XOR trees as in
   the slice.
2. Route. The changed nets are routed again.
3. Repair. The routed result is extracted as sign-off does it and repaired in both modes at once. Slew
   and load are repaired with 15% of each limit in hand, as in the slice flow. Setup repair may size,
   swap like pins, clone gates and add buffers, but moves no cell, removes no buffer and leaves the
   clock tree alone. Hold repair moves no cell either, and works with the banned cells excluded and the
   frozen flow's margins (0.05 ns, 0.1 ns at the SRAM inputs).
4. Route.
5. Trim. The same repair once more, on the extraction of the routed repair.
6. Route.
7. Finish. Fill cells, supply connections, router and antenna checks, the final database and GDS, the
   antenna check of the written DEF and the read-back of the netlist.

Before each legalization every cell that the round started with is put back in its own place and locked
there, so that the legalizer moves new cells alone. A sized cell whose new outline leaves its row or
overlaps another kept cell is given back its old size before that, and is kept from sizing for the rest
of the round, so that its path is buffered instead. Every stage fails if a cell of the frozen top has
moved or gone.

*************
1 Trial
*************

The frozen top holds 3,895 banned cells, counted by cell in the following table.

======================  =========
Cell                    Instances
======================  =========
sg13g2_xnor2_1          3,021
sg13g2_dlygate4sd1_1    124
sg13g2_dlygate4sd2_1    156
sg13g2_dlygate4sd3_1    594
sg13g2_mux4_1           0
sg13g2_ebufn_2, 4, 8    0
======================  =========

.. code-block:: text

   installed_func: setup slow WNS   0.807 ns  TNS    0.000 ns      0 ends
   trial_func: setup slow WNS   0.456 ns  TNS    0.000 ns      0 ends
   trial_func: hold  fast WNS   0.084 ns  TNS    0.000 ns      0 ends
   trial_shift: hold  fast WNS   0.093 ns  TNS    0.000 ns      0 ends

The raised capacitance costs the frozen top 0.35 ns of setup, about as much as it cost the earlier
build, but the setup margin of R11 leaves +0.456 ns, so no path needs setup repair.

*************
2 Result
*************

.. code-block:: text

   swap: 874 delay cells became sg13g2_buf_1
   swap: 3021 XNOR gates became sg13g2_xor2_1
   swap: 68 inverters on split nets, 472 at gate inputs
   repair: 1963 cells added, 6 resized, 0 moved, 0 removed
   trim: 11 cells added, 4 resized, 0 moved, 0 removed
   finish: 0 router violations
   finish: 0 antenna violations

As on the earlier build, the delay cells held the scan shift paths. After the swap, 93 ends missed hold
by up to 0.54 ns, and the repair took 1,957 hold buffers. The slew and load repair added 6 buffers and
sized 2 cells in the repair round, and 11 buffers and 4 cells in the trim round, which found 2 slews and
10 loads within the 15% margin on the routed extraction. Setup stayed above its margin in both rounds,
and no sized cell had to take its old size back.

The following table compares the frozen top on the updated wires with the ECO result. Slack is the
ECO's own timing on the sign-off extraction at the raised capacitance.

=======================================  ===========  ===========
Figure                                   Frozen       ECO
=======================================  ===========  ===========
Banned cells                             3,895        0
Setup slack, func, slow corner           +0.456 ns    +0.522 ns
Hold slack, func, slow corner            +0.281 ns    +0.351 ns
Hold slack, func, fast corner            +0.084 ns    +0.087 ns
Hold slack, shift, fast corner           +0.093 ns    +0.074 ns
Slew, load and fanout violations         0            0
Standard-cell area (no fill)             610,128 um2  621,363 um2
Utilization, cells over core less SRAMs  24.0%        24.5%
Router violations, antenna violations    0, 0         0, 0
=======================================  ===========  ===========

The ECO changed the following.

=======================================  ===================================================
Change                                   Count
=======================================  ===================================================
Cells added                              2,514 (540 inverters, 17 slew buffers, 1,957 hold
                                         buffers)
Cells replaced in place                  3,895 (3,021 XNOR to XOR, 874 delay to buffer)
Cells sized in place                     10 (6 in repair, 4 in trim)
Cells removed or moved                   0
=======================================  ===================================================

*************
3 Moved cells
*************

On the frozen top the repair stage first stopped on its own check:

.. code-block:: text

   repair: 0 sized cells took their old size back; setup WNS 0.464 ns, hold WNS 0.086 ns
   repair: _27697_ moved from 475680 551880 R0 to 475200 551880 R0
   repair: _27788_ moved from 492480 578340 MX to 492960 578340 MX
   repair: 1957 cells added, 4 resized, 2 moved, 0 removed

Both cells are ``sg13g2_inv_1`` of the frozen top and neither was sized. The hold repair shifted each by
one site to make room for its buffers, because it was run without the option that forbids cell moves.
The legalization then looked only at sized cells, locked every unchanged cell where it stood, and so kept
the two in their new places. The legalizer itself moved nothing (total displacement 0.0 um). On the
earlier build the same weakness showed in the trim round with a slew margin: sized cells that had fitted
the first legalization were left movable in the second, which placed the reverted cells back, and some of
them were moved.

The hold repair now moves no cell. Before each legalization every kept cell returns to its place, a sized
cell that no longer fits there is given its old size back, and all kept cells are locked while the
legalizer places the new ones. The legalization after the hold repair then moved hold buffers by 39 um in
all, and no kept cell. A cell that was reverted during slew or hold repair is kept from sizing, and that
repair runs once more. With the rule in place the 15% slew and load margin is back in both rounds. It
is kept for the net at ``rebuffer2628/A``, which the earlier build left 0.06 ns over its limit at
sign-off after its routes grew it by 3%.

*************
4 Sign-off
*************

Sign-off (``make eco-top-signoff``, configuration ``signoff/plj_top_eco.toml``) passed all nine groups it
ran: slack, electrical, clocks, placement, routing, antenna, grid, macros and frozen. The frozen check kept
ports, logic, clock tree, placement, pins, pin order and outline, with no exception. Its slack agrees with
the ECO's own timing within 0.01 ns, as the following table shows.

=============================  ==========  ==========
Sign-off slack                 Setup       Hold
=============================  ==========  ==========
func, slow corner              +0.523 ns   +0.352 ns
func, fast corner              +2.672 ns   +0.087 ns
shift, slow corner             +20.514 ns  +0.358 ns
shift, fast corner             +25.417 ns  +0.084 ns
=============================  ==========  ==========

Every slew, load and fanout limit is met, and the least slew slack at the slow corner is 0.32 ns, at an
index SRAM data input.

The stages took under a minute each, each extraction about two and a half minutes, and the sign-off
groups 15 minutes, most of it in clocks.

Not run: DRC and LVS of the ECO GDS, the function, logic and power groups, and the equivalence check of
the ECO netlist.
