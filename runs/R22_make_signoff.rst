.. =============================================================================
.. R22_make_signoff.rst : make signoff from a clean checkout, every level passes
.. =============================================================================

####################################################
R22 ``make signoff`` from a clean checkout, commit b2c7a91
####################################################

``make signoff`` ran in a fresh clone of commit b2c7a91 with an empty build folder, from 20:08 to 21:08
(59 minutes), at four threads a stage and eight for detailed routing. It built every level to GDS, took
the kit update as ECOs on both levels, ran the sign-off command on the four configurations two at a time
with four threads each, and then the project's own checks. The layouts equal those of R20 and R21 (slice
474,322 um2; top setup +0.466 ns and hold +0.099 ns by the flow's report; the same skew at every slice
pin pair).

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plj_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: 18 passed, 0 failed

*********
Figures
*********

==============================  ============  ==============  ============  ============
Figure (sign-off)               plj_slice     plj_slice_eco   plj_top       plj_top_eco
==============================  ============  ==============  ============  ============
Setup slack, slow               +0.380 ns     +0.289 ns       +0.477 ns     +0.374 ns
Hold slack, fast                +0.020 ns     +0.089 ns       +0.110 ns     +0.082 ns
Static drop, VDD / VSS          0.024/0.048%  0.025/0.051%    0.143/0.156%  0.153/0.153%
Power, workload, typical        16.98 mW      17.20 mW        111.32 mW     113.11 mW
Cell area                       474,320 um2   481,120 um2     616,280 um2   621,540 um2
Mutants, all / control          30/30, 17/20  30/30, 17/20    28/30, 19/20  28/30, 19/20
bench_update_cycles             259           259             259           259
==============================  ============  ==============  ============  ============

DRC (the kit's deck; the tops without the kit's extra rules, which the sign-off command leaves out above
10,000 cells), LVS, gatesim, equivalence, crossings, IR drop, the record and every timing check passed at
all four levels. The ECO levels' frozen check found no change to ports, logic, clock tree, placement,
pins, pin order or outline, and the ECO levels met every target at +10% wire capacitance. The ECO took
1,609 banned cells out of the slice and 4,077 out of the top, leaving none.

The project's own checks, from the same run:

.. code-block:: text

   ok    utilization                52.49%  (22171 cells 474,322 um2 over core less SRAMs 903,708 um2), target 52%
   ok    channel 0 to 1             20.16 um (at most 30)
   ok    channel 1 to 2             19.68 um (at most 30)
   ok    channel 2 to 3             20.16 um (at most 30)
   scan_flush: top, 20 chains, lengths 1162 1162 1162 1162 1196 1196 1196 1195 1196 1196 1196 1195 ...
   scan_flush: PASS, slice, every chain shifts its pattern after exactly its length
   scan_flush: PASS, top, every chain shifts its pattern after exactly its length
   flat_timing: PASS, slice, both modes at both corners
   flat_timing: PASS, top, both modes at both corners
   flat_timing: PASS, top, both modes at both corners          (the ECO top)
   xcheck: PASS, 794 core and 135 ring samples, 5 write bursts of 7 beats, 2 read bursts
   handoff_sdc_bad: PASS, every bad input fails

The planted bad inputs of every project check failed as they must, the new shift-cut proof among them
(``test: shift_cut fails with scan_en at 0: pass``).

*********
Open
*********

Six drawn mutants survive, the same as in R14: top 5, 9 and 104, slice 97, 98 and 99. The sign-off
command's bars pass at every level (85% and 70% are needed); the project's target of every drawn mutant
caught is not met, and the pending list argues each survivor.
