.. =============================================================================
.. R47_release.rst : release runs, hand-off views and extra DRC of release 1.6
.. =============================================================================

#############################################################
R47 Release runs, hand-off views and extra DRC of release 1.6
#############################################################

In the clone of run R46 (commit b99517e), after its ``make signoff``, the sign-off command's release runs
(``--release``, each into a folder of its own) gave, two side by side with four threads each:

.. code-block:: text

   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff RUN=R46`` then collected the views of all four designs:

.. code-block:: text

   handoff_sdc: PASS, plj_top: worst slacks within 1 ps in every mode
   handoff_sdc: PASS, plj_slice: worst slacks within 1 ps in every mode
   handoff: 52 files in build/handoff, commit b99517e36da1bb2d98662d49af27e710c58ed365, run R46

The tops' DRC with the kit's extra rules (``make drc-extra-top`` and ``make drc-extra-top_eco``) ran on
the top of run R45's build, whose final DEF run R46 rebuilt byte for byte, with two threads, and on the
ECO top of run R46's clone with three:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4076 s        (plj_top)
   PASS  drc          3 of 3 items passed, 2291 s        (plj_top_eco)

Density was not checked. The continuous-integration run of commit f010ece passed 11 of 11 steps with an
empty HOME.
