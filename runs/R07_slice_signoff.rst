.. =============================================================================
.. R07_slice_signoff.rst : whole sign-off run of the slice
.. =============================================================================

##########################################
R07 Whole sign-off of ``plj_slice``: PASS
##########################################

The slice at 402 rows (RTL of commit 829f9b7, layout and configuration of commit 47ac45d) went through one
whole run of the sign-off command, with every check in both modes at the slow, typical and fast corners.
The verdict was SIGNOFF PASS: 28 checks passed, and frozen, rebuilt, levels, goals, faults and record had
nothing to judge. The figures went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 1735 s
   PASS  drc          3 of 3 items passed
   figures: bench_update_cycles=259 synth_cells=16288 cell_area_um2=4.7429e+05 power_mw=16.974
            setup_slack_ns=0.36514 hold_slack_ns=0.01866
   SIGNOFF PASS plj_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Two earlier attempts on the same layout failed and led to changes.

============================  =================================================================
Run of the slice              Result and change
============================  =================================================================
First whole run               structure: the scan lockup latch was not listed; crossings: the ring
                              node's synchronizers, held words, the static slice index and the scan
                              output were not listed. Both are now in the configuration.
Second whole run              gatesim: test=random,seed=2 failed on both netlists from every start. The
                              bench's engines and NV model draw from one generator in an order that the
                              simulator fixes per build, so the gate build drew other stimulus, which
                              stacked four one-shot errors on the tail record. The design rightly made
                              the error final and the model did not. The random runs no longer stack
                              errors, and the model makes a tail or marker error final after three
                              rewrites. Mutants: 24 of 30 at the slice; six new checks in the bench bring
                              it to 30 of 30.
Third whole run (this one)    SIGNOFF PASS
============================  =================================================================

=========================================  ==========
Figure (sign-off)                          Value
=========================================  ==========
Setup slack, slow corner                   +0.365 ns
Hold slack, fast corner                    +0.019 ns
Power at the workload, typical corner      16.97 mW
Static IR drop, VDD / VSS                  0.02% / 0.05%
Utilization, cells over core less SRAMs    52.5%
Mutants caught, all / control              30 of 30 / 15 of 20
=========================================  ==========

Hold at the fast corner has 19 ps to spare, which leaves little room for the late kit update; the slice's
ECO (R09) repairs hold at the raised capacitance to +0.088 ns. The bench's random runs still draw their
stimulus from one generator shared by several processes, so a gate-level run and an RTL run of one seed
are different tests; that is listed as a weakness of the bench.
