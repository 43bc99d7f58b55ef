.. =============================================================================
.. R14_make_signoff.rst : make signoff from a clean checkout
.. =============================================================================

###########################################
R14 ``make signoff`` from a clean checkout
###########################################

``make signoff`` ran in a fresh clone of commit a2022d2 with an empty build folder, from 15:07 to
16:12 (65 minutes), at four threads a stage and eight for detailed routing. It built every level to
GDS, took the kit update as ECOs on both levels, ran the sign-off command on the four configurations
two at a time, and then the project's own checks. The slice and the top came out equal to the layouts
of R13 (slice 475,369 um2, top setup +0.467 ns and hold +0.095 ns by the flow's report).

.. code-block:: text

   signoff: 15 passed, 3 failed
   missed: signoff_top signoff_top_eco floorplan_slice

*********
Results
*********

Each level's whole run gave the verdict below.

==============  ==================  =================================================================
Level           Verdict             Checks
==============  ==================  =================================================================
plj_slice       SIGNOFF PASS        30 passed; frozen, rebuilt, levels and faults not applicable
plj_slice_eco   SIGNOFF PASS        31 passed; rebuilt, levels and faults not applicable
plj_top         SIGNOFF FAIL        30 passed, record failed; frozen, rebuilt and faults not applicable
plj_top_eco     SIGNOFF FAIL        31 passed, record failed; rebuilt and faults not applicable
==============  ==================  =================================================================

The main figures of the four runs are these.

==============================  ============  ==============  ============  ============
Figure (sign-off)               plj_slice     plj_slice_eco   plj_top       plj_top_eco
==============================  ============  ==============  ============  ============
Setup slack, slow               +0.344 ns     +0.228 ns       +0.466 ns     +0.252 ns
Hold slack, fast                +0.019 ns     +0.088 ns       +0.093 ns     +0.042 ns
Static drop, worst rail         0.048%        0.052%          0.152%        0.190%
Power, workload, typical        16.98 mW      17.21 mW        110.15 mW     113.10 mW
Cell area                       475,369 um2   483,639 um2     621,635 um2   638,700 um2
Mutants, all / control          30/30, 17/20  30/30, 17/20    28/30, 19/20  28/30, 19/20
bench_update_cycles             259           259             259           259
==============================  ============  ==============  ============  ============

DRC (the kit's deck; the tops without the extra rules, as the configuration sets it), LVS, gatesim,
equivalence, crossings, IR drop and every timing check passed at all four levels. The ECO levels' frozen
check found no change to ports, logic, clock tree, placement, pins, pin order or outline, and the ECO
levels met every target at +10% wire capacitance.

*********
Misses
*********

Record, at both tops. The figures in ``runs/signoff.csv`` had been recorded from runs with ``--only``,
in which each slice counts with no power of its own. A whole run counts each slice with the power of
its own passing run (4 x 16.98 mW), so the top read 110.15 mW against a recorded 42.24 mW:

.. code-block:: text

   fail power_mw: 110.15, recorded as 42.239 (within 0.845)
   fail power_mw: 113.1, recorded as 44.267 (within 0.885)

The tops' power figures were recorded again, with ``--only power --record`` beside the slices' whole
runs, which gave the whole runs' values. Every other figure was within 2%.

Utilization of the slice, by the project's floorplan check: 52.60% against 52% (the check takes 51.5%
to 52.5%). The slice's repair on global routes now covers shift mode, for the skew budget of R13, and its
hold buffers added 1,078 um2 to the 474,291 um2 of R07:

.. code-block:: text

   MISS  utilization                52.60%  (22249 cells 475,369 um2 over core less SRAMs 903,708 um2), target 52%

The project's other checks passed: the floorplan check of the top, scan flush of both levels through
every chain, flat timing of the slice, the top and the ECO top in both modes at both corners, the
four-state reset simulation and the bad-input cases.

.. code-block:: text

   scan_flush: PASS, top, every chain shifts its pattern after exactly its length
   flat_timing: PASS, top, both modes at both corners
   xcheck: PASS, 794 core and 135 ring samples, 5 write bursts of 7 beats, 2 read bursts
   handoff_sdc_bad: PASS, every bad input fails

The design is not signed off by this run: the top's record check failed and the slice missed its
utilization target. R16 records the attempt that followed to bring the slice back to 52.5%.
