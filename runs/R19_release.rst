.. =============================================================================
.. R19_release.rst : release bars of the sign-off command
.. =============================================================================

##############################################
R19 Release runs of release 1.0
##############################################

``signoff run signoff/NAME.toml --release`` ran for all four configurations on the layouts of R14, each
with an ``--out`` of its own so that the whole runs of R14 and R17 stayed in place for the tops' levels
check. The slices ran at commit a2022d2 while R14's tops were signed off; the tops ran at commit 6dbbc52
after R17. The release bars leave the tops' extra DRC rules out, as the configurations already do.

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults

The figures equal those of R14 and R17. Release 1.0 is these layouts and the views of R18. It is not
signed off: the slice's utilization reads 52.60% against 52% by the project's floorplan check, six drawn
mutants survive the bench, and the tops' passes come from runs apart from R14's ``make signoff``.
