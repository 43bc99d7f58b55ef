.. =============================================================================
.. R31_release.rst : release runs and hand-off views of release 1.3
.. =============================================================================

###################################################
R31 Release runs and hand-off views of release 1.3
###################################################

In the clean clone of R30 (commit 17b4786), after its ``make signoff``, the sign-off command ran with
``--release`` on all four configurations, each with an ``--out`` of its own, the slices first and then the
tops, two at a time with four threads each (02:57 to 03:34). ``make handoff RUN=R31`` then collected the
views.

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   handoff: 52 files in build/handoff, commit 17b4786a9d5a855ad1b30db627cb65b27044cb0e, run R31

The stand-alone SDC gave each routed design the worst slack of the project's constraints within 1 ps,
setup at the slow corner and hold at the fast one (the flow's own timing, a few picoseconds from
sign-off's):

====================  ==================  ==================  ==================  ==================
Design                func setup (ns)     func hold (ns)      shift setup (ns)    shift hold (ns)
====================  ==================  ==================  ==================  ==================
plj_slice             0.4489 / 0.4490     0.0442 / 0.0442     22.0987 / 22.0987   0.0693 / 0.0693
plj_top               0.2866 / 0.2866     0.1094 / 0.1095     19.0984 / 19.0984   0.0244 / 0.0244
plj_slice ECO         0.2010 / 0.2010     0.0778 / 0.0778     21.9567 / 21.9567   0.1074 / 0.1074
plj_top ECO           0.1215 / 0.1215     0.0763 / 0.0763     18.7463 / 18.7463   0.0533 / 0.0532
====================  ==================  ==================  ==================  ==================

Each pair is the project's constraints against the hand-off ones. The slices' figures are release 1.2's.
Release 1.3 is these layouts and views; the top's LEF, pin list and Liberty follow the new outline.

The kit's extra DRC rules were started on both new tops after the release runs (``make drc-extra-top``
and ``make drc-extra-top_eco``, two threads each); both passed (run R32).

Not checked: the typical-corner views against anything else, and the top's Liberty models against flat
timing.
