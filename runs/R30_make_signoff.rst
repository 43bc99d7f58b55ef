.. =============================================================================
.. R30_make_signoff.rst : make signoff of the split 132-row top, clean checkout
.. =============================================================================

##########################################################################
R30 make signoff of release 1.3 (split 132-row top) from a clean checkout
##########################################################################

A fresh clone of commit 17b4786, in which the split floorplan of run R28 is the top's default, with an
empty build folder, ran ``make signoff THREADS=4`` from 01:59 to 02:49 (49 minutes 57 seconds). Commit
cca6d77 is the last whose make files still select release 1.3's clock trees (``make TOP_CLOCK=stock``, in
``build/plj_top_stock``).

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: 20 passed, 0 failed

The record check passed at both tops against the figures of R28, and the goals check at both took the new
``die_area_um2`` goal (3 of 3). The routed DEF and netlist of the top and of the ECO top have the same
SHA-256 sums as R28's, and the slices are release 1.2's (R26).

=========================  ============  ============  ============  ============
Figure                     plj_slice     ECO slice     plj_top       ECO top
=========================  ============  ============  ============  ============
Setup slack                +0.380 ns     +0.200 ns     +0.302 ns     +0.122 ns
Hold slack                 +0.020 ns     +0.078 ns     +0.063 ns     +0.075 ns
Die area                   1,297,400     1,297,400     7,168,038     7,168,038
                           um2           um2           um2           um2
Cell area                  474,320 um2   470,720 um2   641,630 um2   652,620 um2
Utilization (floorplan)    52.49%        52.09%        strip 44.7%   strip 45.5%
Static drop, worst rail    0.048%        0.051%        0.062%        0.066%
Power, workload            16.98 mW      17.18 mW      112.79 mW     115.23 mW
Mutants, all / control     100% / 85%    100% / 85%    93.3% / 95%   93.3% / 95%
=========================  ============  ============  ============  ============

The project's checks passed: floorplan checks of all four layouts (the tops' pin zones and pass-through
banks for the split floorplan), scan flush of both levels (20 chains at the top), flat timing of the
slice, the top and the ECO top in both modes and corners, the four-state reset check and every planted
bad input. The top's slice-pin shift skew is 0.240 ns against its 0.3 ns budget.

The new outline lengthens the top's clock trees: at the slow corner the top's registers of ``clk`` are
clocked 4.353 to 4.472 ns after the port (3.213 to 3.390 ns in R26) and the slice pins 2.43 to 2.45 ns
(1.64 to 1.70 ns), and the sign-off command's clock skew figure reads 0.78 ns (0.33 ns). Every path meets
its constraints with these trees; the chip's integration notes give the new arrivals.

Not run here: the kit's extra DRC rules on the new tops (R24 and R27 ran them on release 1.2's).
