.. =============================================================================
.. R28_strip_split132.rst : one index SRAM under each end slice, 132 rows
.. =============================================================================

#################################################################
R28 Smaller strip, attempt 1: split index SRAMs at 132 rows
#################################################################

Arrangement D of the datasheet, section 7.6: one index SRAM on the south edge under slice 0 and the
other under slice 3, pins north, each pass-through bank over the inner end of its SRAM, a strip of 132 rows
(498.96 um) and a die of 3,498.72 x 2,048.76 um (7,168,038 um2, 10.7% less than 8,027,670). It was built in
the working tree with ``make TOP_FLOORPLAN=split`` in ``build/plj_top_split132``, its ECO in
``build/plj_top_split132_eco``, in four rounds; each fix went into the next round. Commit cca6d77 is the
last whose make files select the top's floorplan by ``TOP_FLOORPLAN`` (this arrangement at any
``TOP_STRIP_ROWS``, and release 1.2's SRAM pair), and later commits build only the 132-row split, in
``build/plj_top``.

******
Rounds
******

a. Banks at the die's ends, over the outer ends of the SRAMs. Global route: 5,128 gcell edges over their
   adjusted capacity by 6,110 tracks, every one with free tracks, 6% of the die over 115% and up to 137%
   near the west edge's pins. Setup -0.959 ns on the pass-through's reset, from ``dma_rst_n`` on the west
   edge to the second bank 3.3 mm away. Stopped at global route.
b. Banks over the inner ends of the SRAMs, so that the reset reaches the second bank no farther than in the
   released top. Global route: 7% of the die over 115%, up to 132%, ``most such dies close``; setup -0.616
   ns. Detailed routing converged to 0 violations in 10 minutes (the released top: under one). Routed:
   setup +0.223 ns, hold +0.121 ns, slice-pin shift skew 0.254 ns. Its ECO top met timing (setup +0.083
   ns) but broke four limits: 3.09 ns of slew on a middle-segment net of the pass-through, rerouted by the
   ECO into 405 Metal4 pieces and 216 Via4 cuts against 162 and 88 in the frozen top (69 and 44 in the
   released one), and 0.31 pF on ``u_slice3/ring_out_data[10]``. The frozen top itself had five loads over
   0.30 pF after routing.
c. In this floorplan the middle segment crosses the units' rows, not an SRAM, so repair may buffer it
   like any net (no ``dont_touch``, no layer rule), and the routed top repairs slew and load once more on
   its extraction with 10% in hand. Routed: setup +0.273 ns, hold +0.120 ns, skew 0.240 ns, no limit broken.
   The ECO top broke one: 0.30 pF at ``u_slice3/ring_out_data[18]``, on the ring's return from slice 3.
d. The routed top keeps 20% of slew and load in hand, for the kit update's 10% and the ECO's reroutes.
   Routed: setup +0.287 ns, hold +0.120 ns, skew 0.240 ns. ECO top: setup +0.122 ns, hold +0.076 ns in
   func and +0.028 ns in shift mode at the fast corner, no limit broken (flow's reports).

*****************
Global route, d
*****************

The router read 8% of the die over 115%, up to 130% near (590.4, 187.2) um, with no gcell edge short of
free tracks. ``scripts/strip_figures.tcl`` counted the guide wires on the horizontal layers across
full-height lines against the tracks there:

===============  ===========  =========  =====  ==================
Line             Wires        Tracks     Use    Band above 206 um
===============  ===========  =========  =====  ==================
x = 22 um        911          1,586      57%    67%
x = 806 um       1,414        1,952      72%    100%
x = 1,202 um     1,452        1,952      74%    80%
Die centre       1,649        1,734      95%    94%
x = 2,297 um     1,322        1,952      68%    79%
x = 2,693 um     1,354        1,952      69%    95%
x = 3,478 um     579          1,586      36%    39%
===============  ===========  =========  =====  ==================

The released top reads 78% over the full height and 83% over the band on its busiest line. The congestion
map shows columns of crowded edges about 57 um apart, where the TopMetal1 straps' via stacks take Metal3
and Metal5 tracks, over the first bank and in the middle of the strip.

.. image:: ../doc/images/strip_split132_congestion.png
   :alt: global-route congestion of the split floorplan

******************
Sign-off, round d
******************

Both tops of round d were run through the sign-off command's whole runs in the working tree, with the
folders given as variables (``-D top=build/plj_top_split132``) and ``--record``. The ECO top passed in one
run. The frozen top passed 29 checks and failed ``levels``, because the only run of the slice then found
beside it held DRC and LVS alone; after a whole run of the slice (SIGNOFF PASS), ``levels`` and ``power``
were run again and passed. The project's checks ran on both: floorplan check 15 of 15 at each, scan flush
of all 20 chains, and flat timing of the top and the ECO top in both modes and corners (PASS).

.. code-block:: text

   SIGNOFF PASS plj_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF FAIL plj_top (not signed off): 29 passed; failed: levels
         fail plj_slice: build/signoff/decks_slice/report.json says PARTIAL
   PASS  levels       1 of 1 items passed      (after the slice's whole run)
   PASS  power        5 of 5 items passed

The figures against release 1.2 (R26) are listed below; the power and static drop of the top count each
slice at its own run's power.

==============================  ===============  ===============  ===============  ===============
Figure                          Top, R26         Top, R28         ECO top, R26     ECO top, R28
==============================  ===============  ===============  ===============  ===============
Die area                        8,027,670 um2    7,168,038 um2    8,027,670 um2    7,168,038 um2
Strip height                    744.66 um        498.96 um        744.66 um        498.96 um
Strip utilization (floorplan)   26.9%            44.7%            27.2%            45.5%
Wire length                     5.59 m           6.58 m           5.59 m           6.56 m
Setup slack                     +0.477 ns        +0.302 ns        +0.293 ns        +0.122 ns
TNS                             0                0                0                0
Hold slack                      +0.110 ns        +0.063 ns        +0.079 ns        +0.075 ns
Overflow (gcell edges short)    0                0                n/a              n/a
Power, workload                 111.32 mW        112.79 mW        113.01 mW        115.23 mW
Static drop, worst rail         0.156%           0.062%           0.153%           0.066%
Cell area                       616,280 um2      641,630 um2      621,450 um2      652,620 um2
Slice-pin shift skew            0.211 ns         0.240 ns         n/a              n/a
Token latency                   6 edges          6 edges          6 edges          6 edges
==============================  ===============  ===============  ===============  ===============

The static drop is the top's own logic through its grid, as in R26 (the slices' views carry no power
data); it fell with the shorter TopMetal1 straps of the lower strip. The first whole run of the frozen
top counted the slices without their power in its power figure (44.88 mW), because no whole run of the
slice stood beside it then; the figure above is the later run's. The token path keeps its six edges, the RTL being unchanged, and every edge meets its cycle in the sign-off
timing. The clock tree of the top spans the strip from one SRAM to the other: the command's clock skew
figure is 0.78 ns against 0.33 ns in R26, within its checks, and the slice-pin shift skew stays inside its
0.3 ns budget.

Not checked here: the kit's extra DRC rules on the new tops, and any run from a clean checkout, which the
default outline gets in run R30.

