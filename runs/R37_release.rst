.. =============================================================================
.. R37_release.rst : release runs, hand-off views and extra DRC of release 1.4
.. =============================================================================

###################################################################
R37 Release runs, hand-off views and the extra DRC of release 1.4
###################################################################

Release runs
============

In the clean clone of R36 (commit 61be748), after its ``make signoff``, the sign-off command ran with
``--release`` on all four configurations, each with an ``--out`` of its own, the slices first and then the
tops, two at a time with four threads each (21:18 to 22:22). ``make handoff RUN=R37`` then collected the
views.

.. code-block:: text

   SIGNOFF PASS plj_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS plj_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   handoff: 52 files in build/handoff, commit 61be7487be41e2b0d605288d0861cd96f17538fa, run R37

The lock item had nothing to compare in the clone, as in R36. The top's timing views were written one
corner to a run. The stand-alone SDC gave each routed design the worst slack of the project's constraints
within 1 ps, setup at the slow corner and hold at the fast one (the flow's own timing):

====================  ==================  ==================  ==================  ==================
Design                func setup (ns)     func hold (ns)      shift setup (ns)    shift hold (ns)
====================  ==================  ==================  ==================  ==================
plj_slice             0.4489 / 0.4490     0.0442 / 0.0442     22.0987 / 22.0987   0.0693 / 0.0693
plj_top               0.3814 / 0.3814     0.1185 / 0.1185     19.4290 / 19.4290   0.1185 / 0.1185
plj_slice ECO         0.2010 / 0.2010     0.0778 / 0.0778     21.9567 / 21.9567   0.1074 / 0.1074
plj_top ECO           0.3453 / 0.3453     0.1204 / 0.1204     18.9869 / 18.9869   0.1204 / 0.1204
====================  ==================  ==================  ==================  ==================

Each pair is the project's constraints against the hand-off ones. The slices' figures are release 1.3's
(R31). Release 1.4 is these layouts and views; the top's pin list has ``ring_clk`` on the south edge.

The kit's extra DRC rules
=========================

``make drc-extra-top`` and ``make drc-extra-top_eco`` ran one after the other, four threads each, on the
working tree's tops of R35 (the same DEFs as R36's, by their SHA-256 sums), from 19:39 to 20:48 and from
20:48 to 21:54, beside R36:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3954 s        (plj_top)
   PASS  drc          3 of 3 items passed, 4104 s        (plj_top_eco)
         note: black boxes, not checked inside: plj_slice (passed in .../plj_slice/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

Every part of the deck but one ended with no marker. The maximal set's area rules marked two pieces at
each top, both inside a slice, which the command leaves out as inside a black box: ``M2.d`` (Metal2 area
at least 0.144 um2) at x 1,378.9 um, y 500.5 um at the top and at x 2,247.3 um, y 501.3 um at the ECO
top, 1.5 to 2.4 um inside the south edges of slices 1 and 2, and ``M5.d`` at x 892.2 um, y 1,341.0 um at
both, 2.3 um inside slice 1's west edge at its ``ring_clk`` pin. The black box keeps only part of each
shape. In the whole layouts ``scripts/check_metal_area.py`` gave the merged polygons as 0.1449 um2 and
0.1491 um2 of Metal2 and 6.673 um2 of Metal5 (a wire of slice 1's own), each at least 0.144 um2. Density
was not checked by either run, as in R24 and R32.
