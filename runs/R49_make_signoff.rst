.. =============================================================================
.. R49_make_signoff.rst : clean make signoff of release 1.7
.. =============================================================================

###########################################################
R49 Clean make signoff of release 1.7, all four levels PASS
###########################################################

A fresh clone of commit 223cc45, beside the project's lock, ran ``make signoff`` from 18:32 to 19:51, with
every layout rebuilt from synthesis. The final DEFs of the slice, the ECO slice, the top and the ECO top
are byte for byte those of run R48's build. All 22
steps passed:

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: 22 passed, 0 failed

Each run's lock and record checks passed, so every figure equals the one that run R48 wrote to
``runs/signoff.csv``: power 12.293, 12.513, 87.96 and 90.285 mW at the slice, the ECO slice, the top and
the ECO top over the sustained workload, setup +0.567, +0.246, +0.468 and +0.359 ns, hold +0.050, +0.091,
+0.100 and +0.100 ns, ``update_cycles`` 259.5. The pending list was empty.

Every project check passed: the floorplan checks of all four layouts, the scan flush of both levels,
flat timing of the slice, the top and the ECO top, both equivalence proofs (1,877 compare points at the
slice, 3,470 at the top), the four-state check and every check's bad input.

Beside it, the kit's extra DRC rules ran on the tops of run R48's build (``make drc-extra-top`` with two
threads, ``make drc-extra-top_eco`` with three):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4789 s        (plj_top)
   PASS  drc          3 of 3 items passed, 2278 s        (plj_top_eco)

Density was not checked. The continuous-integration run of commit 223cc45 passed 11 of 11 steps with an
empty HOME (``.ci/run``, 19:21 to 19:33).
