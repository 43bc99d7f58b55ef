.. =============================================================================
.. R51_make_signoff.rst : clean make signoff of release 1.8
.. =============================================================================

###########################################################
R51 Clean make signoff of release 1.8, all four levels PASS
###########################################################

A fresh clone of commit f2a6def, beside the project's lock, ran ``make signoff`` from 12:58 to 15:15,
with every layout rebuilt from synthesis and four threads for each layout stage and sign-off run. The
final DEFs of the slice, the ECO slice, the top and the ECO top are byte for byte those of run R50's
build. All 22
steps passed:

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: 22 passed, 0 failed

Each run's lock and record checks passed, and every figure equals the one in ``runs/signoff.csv`` (run
R48 for the slices, run R50 for the tops): power 12.293, 12.513, 88.09
and 90.20 mW at the slice, the ECO slice, the top and the ECO top over the sustained workload, setup
+0.567, +0.246, +0.439 and +0.341 ns, hold +0.050, +0.091, +0.076 and +0.097 ns, ``update_cycles`` 259.5. The own
TM2.bR deck passed at all four levels. The pending list was empty.

Every project check passed: the floorplan checks of all four layouts, the scan flush of both levels,
flat timing of the slice, the top and the ECO top, both equivalence proofs (1,877 compare points at the
slice, 3,470 at the top), the four-state check and every check's bad input, the TM2.bR deck's test case
among them.

Beside it, the kit's extra DRC rules ran on the tops of run R50's build (``make drc-extra-top`` and
``make drc-extra-top_eco``, three threads each); both runs included the own TM2.bR deck:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 3981 s        (plj_top)
   PASS  drc          4 of 4 items passed, 4170 s        (plj_top_eco)

Density was not checked. The continuous-integration run of commit f2a6def passed 11 of 11 steps with an
empty HOME (``.ci/run``, 12:59 to 13:31), the TM2.bR deck's test case among the project's checks.
