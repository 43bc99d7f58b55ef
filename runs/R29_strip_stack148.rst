.. =============================================================================
.. R29_strip_stack148.rst : stacked index SRAMs at 148 rows, global route
.. =============================================================================

##########################################################
R29 Smaller strip, attempt 2: SRAMs stacked, 148 rows
##########################################################

Arrangement B of the datasheet, section 7.6, at the height that its derivation gives for the stack's west
edge: both index SRAMs at the east end, the lower one facing north and the upper one south across a
channel of 80.82 um (21 rows), the first pass-through bank west of the stack and the second east of it,
148 rows (a strip of 559.44 um, a die of 3,498.72 x 2,109.24 um, 7,379,640 um2). It was built in the
working tree with ``make TOP_FLOORPLAN=stack TOP_STRIP_ROWS=148`` in ``build/plj_top_stack148`` and
judged at global route, side by side with R28. It was not routed further. Commit cca6d77 is the last whose
make files still select this arrangement (``make TOP_FLOORPLAN=stack``).

******
Result
******

The router's own judgement:

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 182% near
   (2505.6, 417.6) um. With 3467 tracks over 115% and 0 gcell edges short of free tracks (0.9 tracks a
   crowded gcell), it is unlikely to close: the wires need a larger die, other places for blocks or more
   layers.
   global_route: setup WNS -6.004 ns, TNS -38.378 ns at the slow corner; hold WNS 0.051 ns at the fast corner

``scripts/strip_figures.tcl`` counted the guide wires on the horizontal layers across full-height lines
against the tracks there (straps and SRAM blockage taken off, the router's adjustments applied):

=========================  ===========  =========  =====  ===========================
Line                       Wires        Tracks     Use    Fullest zone
=========================  ===========  =========  =====  ===========================
x = 878 um                 1,484        2,208      67%
Die centre                 1,158        1,963      59%    band above the stack 86%
x = 2,268 um               1,444        2,208      65%
Stack's west edge, 2,484   1,254        1,476      85%    channel 109%, band 104%
Stack's east edge, 3,269   633          2,208      29%
=========================  ===========  =========  =====  ===========================

The congestion map (``doc/images/strip_stack148_congestion.png``, north up, crowded gcell edges in
orange to red, macros outlined) shows both hot spots at the stack's west edge: the channel's mouth,
where the 266 SRAM nets leave, and the band above the stack, where the nets of slice 3 that start over
the upper SRAM must turn west (cases R4-2 and R4-3 of the design review). The worst path, from
``u_tracker.free_index[3]`` to ``u_slice3/cpl_free_index[3]``, detours round that spot.

.. image:: ../doc/images/strip_stack148_congestion.png
   :alt: global-route congestion of the stacked floorplan

The arrangement misses the area target by construction (7,379,640 um2 against 7,170,000), and at 148
rows its stack edge still does not route. B is not pursued further; the channel and the band above the
stack would need more rows again.
