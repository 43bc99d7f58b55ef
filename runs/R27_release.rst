.. =============================================================================
.. R27_release.rst : release runs, extra DRC rules and views of release 1.2
.. =============================================================================

############################################################################
R27 Release runs, the ECO top's extra DRC rules and the views of release 1.2
############################################################################

In the clean clone of R26 (commit 2d1794e), after its ``make signoff``, the sign-off command ran with
``--release`` on all four configurations, each with an ``--out`` of its own, the slices first and then
the tops, two at a time with four threads each (00:28 to 01:03). ``make drc-extra-top_eco`` ran the kit's
extra DRC rules on the new ECO top alongside, and ``make handoff RUN=R27`` collected the views.

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   handoff: 52 files in build/handoff, commit 2d1794e3bbf3f14dc72f4e981fefe225d42c364d, run R27

The first run of the extra rules on the ECO top (23:53 to 01:18) is void: it started before R26's run of
the ECO slice existed, so the slices were checked inside, and the kernel's out-of-memory killer stopped
four of its rule parts while the tops' whole runs shared the machine (``klayout exited with -9``). It was
run again alone from 01:19 to 01:56:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2144 s
         note: black boxes, not checked inside: plj_slice (passed in .../plj_slice_eco/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Every part of the deck ended with no marker but one: the maximal set's ``M3.d`` (Metal3 area at least
0.144 um2) marked a 0.52 x 0.20 um piece at x 2,038.1 um, y 745.4 um, 0.8 um inside slice 2, which the
command leaves out as inside a black box. The shapes there are the ECO slice's own: its black box keeps a
wire piece of the slice but not the via enclosure that joins it. In the whole layout the merged polygon is
0.1449 um2 (``scripts/check_metal_area.py``, which fails on the black-boxed GDS and on a limit raised to
0.15), and the ECO slice's own whole run in R26 passed the same maximal set with ``M3.d`` at 0.

The stand-alone SDC gave each routed design the worst slack of the project's constraints within 1 ps,
setup at the slow corner and hold at the fast one (the flow's own timing, a few picoseconds from
sign-off's):

====================  ==================  ==================  ==================  ==================
Design                func setup (ns)     func hold (ns)      shift setup (ns)    shift hold (ns)
====================  ==================  ==================  ==================  ==================
plj_slice             0.4489 / 0.4490     0.0442 / 0.0442     22.0987 / 22.0987   0.0693 / 0.0693
plj_top               0.4662 / 0.4662     0.1055 / 0.1056     19.5479 / 19.5480   0.1129 / 0.1129
plj_slice ECO         0.2010 / 0.2010     0.0778 / 0.0778     21.9567 / 21.9567   0.1074 / 0.1074
plj_top ECO           0.2924 / 0.2924     0.1034 / 0.1035     19.3111 / 19.3110   0.0791 / 0.0791
====================  ==================  ==================  ==================  ==================

Each pair is the project's constraints against the hand-off ones. The frozen slice and top give the same
figures as in R23, since their layouts are release 1.1's. Release 1.2 is these layouts and views.

Not checked: the typical-corner views against anything else, and the top's Liberty models against flat
timing.
