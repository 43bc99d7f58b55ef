.. =============================================================================
.. R36_make_signoff.rst : one clean make signoff of release 1.4
.. =============================================================================

#############################################
R36 One clean ``make signoff`` of release 1.4
#############################################

A fresh clone of commit 61be748, with ``build/`` a link to an empty cache folder, ran ``make signoff
THREADS=4`` from 19:37 to 21:30 (the builds of both levels and both ECOs to 20:06, the sign-off command's
whole runs of the slices to 20:38 and of the tops to 21:17, the project's checks to 21:30). The kit's
extra DRC rules ran on the working tree's tops beside it (run R37). The last lines:

.. code-block:: text

   SIGNOFF PASS plj_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS plj_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   signoff: 20 passed, 0 failed

The clone stood outside the folder that holds the locked limits, so the command's ``lock`` item had
nothing to compare there (it found no lock folder beside the clone); ``signoff lock`` in the working tree at the same
commit gave LOCK PASS, and the whole runs of R35 in the working tree passed the lock item. The record
check passed at all four levels against the figures recorded in R35 (16 of 16 items each). The routed
DEFs of the top and the ECO top have the same SHA-256 sums as R35's (``769a2d1a38b9bf52...`` and
``51ef0b4a91716b7d...``), and the slices' figures equal R30's.

=========================  ============  ============  ============  ============
Figure                     plj_slice     ECO slice     plj_top       ECO top
=========================  ============  ============  ============  ============
Setup slack                +0.380 ns     +0.200 ns     +0.364 ns     +0.346 ns
Hold slack                 +0.020 ns     +0.078 ns     +0.098 ns     +0.121 ns
Die area                   1,297,400     1,297,400     7,168,038     7,168,038
                           um2           um2           um2           um2
Cell area                  474,322 um2   470,721 um2   656,571 um2   671,486 um2
Static drop, worst rail    0.048%        0.051%        0.080%        0.083%
Power, workload            16.98 mW      17.18 mW      112.38 mW     114.37 mW
Clock network power        3.67 mW       3.80 mW       8.15 mW       8.41 mW
Clock skew (command)       0.192 ns      0.210 ns      0.269 ns      0.255 ns
=========================  ============  ============  ============  ============

The mutants item passed at both levels with the same six survivors as R30 (top 5, 9 and 104, slice 97, 98
and 99; README, Known weaknesses). The project's checks passed: the floorplan checks of all four layouts
(16 of 16 items at the top, its ring clock pin on the south edge among them), scan flush of both levels,
flat timing of the slice, the top and the ECO top in both modes at both corners (top register hold
+0.069 ns, ECO top +0.107 ns at the fast corner), the four-state reset check and every planted bad input.
The sign-off command noted at every level that nets with a non-default rule were held to the LEF's
spacing, not to that rule's: the trunks' double spacing is the flow's choice and is not checked by it.
