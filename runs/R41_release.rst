.. =============================================================================
.. R41_release.rst : release runs, hand-off views and extra DRC of release 1.5
.. =============================================================================

##################################################################
R41 Release runs, hand-off views and the extra DRC of release 1.5
##################################################################

All of this run used the clean clone of R39 (commit 246a3aa) and its layouts, after its ``make signoff``.
From 11:43 the sign-off command ran with ``--release`` on both slices, each with an ``--out`` of its own,
beside ``make drc-extra-top`` and ``make drc-extra-top_eco``, three threads each. The tops' release runs
are R38's, on the same layouts (R39 rebuilt them to the same figures).

Release runs
============

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal R39's: setup +0.320 and +0.154 ns, hold +0.067 and +0.094 ns, 12.584 and 12.761 mW
at the workload. The slice's setup stays 0.010 ns below release 1.5's target of +0.330 ns, which the
sign-off command does not judge; it is pending (README).

Hand-off views
==============

``make handoff RUN=R41`` collected the views of all four designs:

.. code-block:: text

   handoff: 52 files in build/handoff, commit 246a3aa9f1e4956252e519a6e4cc58f33ce5e6c0, run R41

The stand-alone SDC gave each routed design the worst slack of the project's constraints within 1 ps,
setup at the slow corner and hold at the fast one (the flow's own timing):

====================  ==================  ==================  ==================  ==================
Design                func setup (ns)     func hold (ns)      shift setup (ns)    shift hold (ns)
====================  ==================  ==================  ==================  ==================
plj_slice             0.4242 / 0.4242     0.0725 / 0.0725     21.9982 / 21.9982   0.0724 / 0.0724
plj_top               0.3616 / 0.3616     0.1119 / 0.1119     19.7269 / 19.7269   0.0997 / 0.0997
plj_slice ECO         0.1545 / 0.1545     0.0935 / 0.0936     21.8006 / 21.8006   0.1022 / 0.1022
plj_top ECO           0.3868 / 0.3868     0.1033 / 0.1033     19.0428 / 19.0428   0.0970 / 0.0969
====================  ==================  ==================  ==================  ==================

Each pair is the project's constraints against the hand-off ones; each design's check file
(``*_sdc_check.txt`` in the views) reads "same" within 1 ps for all four.

The kit's extra DRC rules
=========================

``make drc-extra-top`` and ``make drc-extra-top_eco`` ran side by side from 11:43 to 12:57, on R39's tops
(``build/plj_top/final.gds`` with SHA-256 1ff0ac5a..., ``build/plj_top_eco/final.gds`` 257374e9...):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4146 s        (plj_top)
   PASS  drc          3 of 3 items passed, 4115 s        (plj_top_eco)
         note: black boxes, not checked inside: plj_slice (passed in .../plj_slice/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

Every part of the deck but one ended with no marker. The maximal set's area rules marked pieces inside a
slice, which the command leaves out as inside a black box: ``M3.d`` (Metal3 area at least 0.144 um2) at x
2,632.2 um, y 1,347.7 um at both tops, 2.7 um inside slice 3's west edge at its ``ring_clk`` pin, and at
the ECO top also ``M5.d`` at x 892.2 um, y 1,341.0 um, inside slice 1's west edge at its ``ring_clk`` pin
(as in R37). The black box keeps only part of each shape. In the whole layouts
``scripts/check_metal_area.py`` gave the merged polygons as 5.521 um2 of Metal3 at both tops and 5.221
um2 of Metal5 at the ECO top, each at least 0.144 um2. Density was not checked by either run, as in R24,
R32 and R37.
