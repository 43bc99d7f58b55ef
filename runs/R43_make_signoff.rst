.. =============================================================================
.. R43_make_signoff.rst : clean make signoff of release 1.6
.. =============================================================================

#####################################
R43 Clean make signoff of release 1.6
#####################################

A fresh clone of commit a3153ab, beside the project's lock, ran ``make signoff`` from 02:56 to 04:10, with
every layout rebuilt from synthesis. Before its sign-off runs started, the clone was brought to commit
4c39f48, which adds the tops' rows of ``runs/signoff.csv`` and documents and changes no input of a build.
Twenty of its 22 steps passed. The slices gave SIGNOFF PASS with their lock and record checks; both tops
failed one check:

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL plj_top (not signed off): 29 passed; failed: rtl; open: goals; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL plj_top_eco (not signed off): 30 passed; failed: rtl; open: goals; not applicable: rebuilt, faults
   signoff: 20 passed, 2 failed

The rtl check could not run at either top:

.. code-block:: text

   error run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The sign-off command's RTL reading made the walker's marker queue, unpacked arrays whose elements two
gated clocks write, into a memory cell. The fields became packed arrays (commit cb297c8), which synthesis
maps to the same 25,238 cells with flattened names; run R44 lays out the tops again on that RTL and runs
their whole sign-off. The goals are open on the pending list: power 95.143 mW at the top and 97.610 mW at
the ECO top, against 95.0 and 97.0 mW.

The other figures equal run R42's: power 12.695 and 12.912 mW at the slice and the ECO slice, setup
+0.538, +0.345, +0.479 and +0.277 ns and hold +0.083, +0.099, +0.096 and +0.114 ns for the slice, the ECO
slice, the top and the ECO top, ``update_cycles`` 259.5. Every project check passed: the floorplan checks
of all four layouts, the scan flush of both levels, flat timing of the slice, the top and the ECO top, both
equivalence proofs (1,868 and 3,446 compare points), the four-state check and every check's bad input. The
clone ran beside the continuous-integration run of commit 4c39f48 (11 of 11 passed) for its first half
hour. The tops' DRC with the kit's extra rules, the release runs and ``make handoff`` were not run.
