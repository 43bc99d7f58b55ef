.. =============================================================================
.. R26_make_signoff.rst : one make signoff of release 1.2 from a clean checkout
.. =============================================================================

###############################################################
R26 make signoff of release 1.2 from a clean checkout, 2d1794e
###############################################################

A fresh clone of commit 2d1794e, beside the project, with an empty build folder, ran ``make signoff
THREADS=4`` from 23:39 to 00:27 (47 minutes 55 seconds): every level to GDS, the kit update and both ECOs,
the sign-off command's whole runs two at a time with four threads each, and the project's checks, the ECO
levels' floorplan checks included.

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: 20 passed, 0 failed

The 20 steps are the five builds, the four sign-off runs, the floorplan checks of the slice, the top,
the ECO slice and the ECO top, scan flush of both levels, flat timing of the slice, the top and the ECO
top in both modes and corners, the four-state reset check, and the planted bad inputs of every project
check (each of which failed as it must, for example ``xcheck: FAIL, unknown control outputs`` on the
unreset ingress register and ``scan_flush: FAIL, slice`` on the cut chain).

The sign-off figures are listed below.

=========================  ============  ============  ============  ============
Figure                     plj_slice     ECO slice     plj_top       ECO top
=========================  ============  ============  ============  ============
Setup slack                +0.380 ns     +0.200 ns     +0.477 ns     +0.293 ns
Hold slack                 +0.020 ns     +0.078 ns     +0.110 ns     +0.079 ns
Cell area                  474,320 um2   470,720 um2   616,280 um2   621,450 um2
Utilization (floorplan)    52.49%        52.09%        strip 26.9%   strip 27.2%
Static drop, worst rail    0.048%        0.051%        0.156%        0.153%
Power, workload            16.98 mW      17.18 mW      111.32 mW     113.01 mW
Mutants, all / control     100% / 85%    100% / 85%    93.3% / 95%   93.3% / 95%
=========================  ============  ============  ============  ============

The frozen layouts are those of run R22: the routed DEF and netlist of the slice and of the top have the
same SHA-256 sums as R22's, and their GDS files differ only in the stream's date records (285 structure
and one library header). The ECO levels are those of run R25, rebuilt. The slice-pin shift skew of the
top is 0.211 ns against its 0.3 ns budget, as in R22.

The kit's extra DRC rules ran on the ECO top of this run in run R27; the frozen top's run of R24 stands for
this layout, since its GDS is R22's.
