.. =============================================================================
.. R17_top_rerun.rst : whole sign-off runs of both tops after the record
.. =============================================================================

###############################################
R17 Whole sign-off runs of both tops again
###############################################

R14's tops failed only the record check, on a power figure that had been recorded from runs in which
each slice counts with no power. The tops' power was recorded again with ``--only power --record`` beside
the slices' whole runs of R14 (commit 6dbbc52), and both tops' whole runs were repeated on R14's layouts
in the same clone, two at a time, from 16:47 to 17:20. The layouts and the slices' runs are those of R14.

.. code-block:: text

   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults

With R14's slice runs, every level now has SIGNOFF PASS on the R14 layouts. The figures are R14's: setup
+0.466 and +0.252 ns, hold +0.093 and +0.042 ns, power 110.15 and 113.10 mW, mutants 28 of 30 and 19 of
20 at both tops. These passes come from a second invocation and not from R14's ``make signoff`` alone,
and R14's floorplan check of the slice missed its utilization, so the design is not signed off.
