.. =============================================================================
.. R39_make_signoff.rst : clean make signoff of release 1.5
.. =============================================================================

########################################
R39 Clean make signoff of release 1.5
########################################

A fresh clone of commit 246a3aa, beside the project's lock, ran ``make signoff THREADS=4`` from 05:15 to
07:22, with every layout rebuilt from synthesis. All 22 steps passed, the equivalence steps of both levels
included, and the sign-off command gave SIGNOFF PASS at all four levels with its lock and record checks.

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: 22 passed, 0 failed

The figures equal run R38's to the last digit: power at the workload 12.584, 12.761, 93.783 and 95.889 mW,
setup +0.320, +0.154, +0.428 and +0.388 ns and hold +0.067, +0.094, +0.087 and +0.097 ns for the slice,
the ECO slice, the top and the ECO top. The slice's setup stays 0.010 ns below release 1.5's target of
+0.330 ns (pending). The clone ran beside two of R38's release runs in the working tree for its first
hour. The tops' DRC with the kit's extra rules and ``make handoff`` were not run.
