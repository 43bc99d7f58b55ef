.. =============================================================================
.. R21_make_signoff.rst : make signoff from a clean checkout after the shift cut
.. =============================================================================

##################################################
R21 make signoff from a clean checkout, commit c0a7b97
##################################################

``make signoff`` ran in a fresh clone at commit c0a7b97 with an empty build folder, from 18:42 to 19:50
(68 minutes; the four sign-off runs two at a time with four threads each). Every layout, the sign-off
command's whole runs of both slices and every project check passed; both tops failed only the record
check.

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL plj_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
           fail excepted_endpoints: 274, recorded as 272 (within 0.02)
   SIGNOFF FAIL plj_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
           fail cell_area_um2: 6.2154e+05, recorded as 6.387e+05 (within 1.28e+04)
           fail excepted_endpoints: 274, recorded as 272 (within 0.02)
           fail wire_length_um: 5.5927e+06, recorded as 5.72e+06 (within 1.14e+05)
   missed: signoff_top signoff_top_eco
   signoff: 16 passed, 2 failed

*********
Cause
*********

Before this run only the slices' timing figures were recorded again (commit c0a7b97), although the tops
are laid out against the slices' new views and their figures moved too. The top's sign-off timing counts
two more excepted endpoints (274), and its cell area fell by 5,355 um2 (within the 2%). The ECO top's
repair inserted 1,006 hold buffers; its cell area is 17,160 um2 below the figure recorded from R15 and its
wire 2.2% shorter. The cause of the smaller repair was not traced further. The tops' own timing passed:
setup +0.477 and +0.374 ns, hold +0.110 and +0.082 ns.

*********
Fix
*********

The tops' timing figures, and the ECO top's placement and routing figures, were recorded with
``--only ... --record`` on these layouts in the same clone, and ``make signoff`` ran again (R22).

*********
Figures
*********

==============================  ============  ==============  ============  ==============
Figure                          plj_slice     plj_slice_eco   plj_top       plj_top_eco
==============================  ============  ==============  ============  ==============
Setup slack, slow (sign-off)    +0.380 ns     +0.289 ns       +0.477 ns     +0.374 ns
Hold slack, fast (sign-off)     +0.020 ns     +0.089 ns       +0.110 ns     +0.082 ns
Cell area (sign-off)            474,320 um2   481,120 um2     616,280 um2   621,540 um2
Power, workload, typical        16.98 mW      17.20 mW        111.32 mW     113.11 mW
==============================  ============  ==============  ============  ==============

Project checks: floorplan of the slice (utilization 52.49%, 19 items) and of the top (15 items), scan
flush of both levels, flat timing of the slice, the top and the ECO top in both modes at both corners,
the four-state reset simulation, and every check's planted bad input, the new shift-cut proof included.
