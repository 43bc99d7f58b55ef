.. =============================================================================
.. R23_release.rst : release runs and hand-off views of release 1.1
.. =============================================================================

##################################################
R23 Release runs and hand-off views of the R22 layouts
##################################################

In the clean clone of R22 (commit b2c7a91), after its ``make signoff``, the sign-off command ran with
``--release`` on all four configurations, each with an ``--out`` of its own so that R22's whole runs stayed
in place for the tops' levels check, the slices first and then the tops, two at a time with four threads
each (21:10 to 21:50). ``make handoff RUN=R23`` then collected the views.

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   handoff: 52 files in build/handoff, commit b2c7a9178dd417fa8b6ccec7736386bbf4c15540, run R23

The release bars leave the tops' extra DRC rules out, as the configurations already do. The stand-alone
SDC gave each routed design the worst slack of the project's constraints within 1 ps, setup at the slow
corner and hold at the fast one (the flow's own timing, a few picoseconds from sign-off's):

====================  ==================  ==================  ==================  ==================
Design                func setup (ns)     func hold (ns)      shift setup (ns)    shift hold (ns)
====================  ==================  ==================  ==================  ==================
plj_slice             0.4489 / 0.4490     0.0442 / 0.0442     22.0987 / 22.0987   0.0693 / 0.0693
plj_top               0.4662 / 0.4662     0.1055 / 0.1056     19.5479 / 19.5480   0.1129 / 0.1129
plj_slice ECO         0.2893 / 0.2894     0.0887 / 0.0887     21.9885 / 21.9885   0.1027 / 0.1027
plj_top ECO           0.3770 / 0.3770     0.1034 / 0.1034     19.3019 / 19.3019   0.0816 / 0.0815
====================  ==================  ==================  ==================  ==================

Each pair is the project's constraints against the hand-off ones. The slice's shift hold rose from
+0.011 ns (R18) to +0.069 ns: the shift-mode hold cut of R20 takes the ring node's uncaptured D inputs
out of it.

Release 1.1 is these layouts and views. It is not signed off while six drawn mutants survive the bench.
Not checked: the typical-corner views against anything else, and the top's Liberty models against flat
timing.
