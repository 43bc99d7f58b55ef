.. =============================================================================
.. R46_make_signoff.rst : clean make signoff of release 1.6 with the vector gates
.. =============================================================================

###########################################################
R46 Clean make signoff of release 1.6, all four levels PASS
###########################################################

A fresh clone of commit f2e190b, beside the project's lock, ran ``make signoff`` from 07:20 to 08:20, with
every layout rebuilt from synthesis. Before its sign-off runs started, the clone was brought to commit
b99517e, which adds the ECO top's rows of ``runs/signoff.csv`` and changes no input of a build. All 22
steps passed:

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: 22 passed, 0 failed

Each run's lock and record checks passed, so every figure equals the one that runs R42 (slices) and R45
(tops) wrote to ``runs/signoff.csv``: power 12.695, 12.912, 88.421 and 90.73 mW at the slice, the ECO
slice, the top and the ECO top, setup +0.538, +0.345, +0.335 and +0.304 ns, hold +0.083, +0.099, +0.052
and +0.056 ns, ``update_cycles`` 259.5. The rebuilt top's final DEF is byte for byte that of run R45's
build. The rtl check passed at both tops, and the pending list was empty.

Every project check passed: the floorplan checks of all four layouts (ECO slice 52.09% utilization), the
scan flush of both levels, flat timing of the slice, the top and the ECO top, both equivalence proofs
(1,868 compare points at the slice, 3,470 at the top), the four-state check and every check's
bad input.
