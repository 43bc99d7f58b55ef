.. =============================================================================
.. R18_handoff.rst : hand-off views of the four designs
.. =============================================================================

###########################################
R18 Hand-off views of the R14 layouts
###########################################

``make handoff THREADS=2 RUN=R14`` ran in the clean clone of R14 after its ``make signoff``, at commit
6dbbc52 (whose layout scripts equal those of a2022d2). It wrote the top's LEF, its Liberty and SPEF at
three corners (each corner in a session of its own) and the stand-alone constraints of every design, and
collected 52 views of the frozen and ECO slice and top into ``build/handoff/``, with ``manifest.txt`` and
a ``README.md``. Each level holds GDS, netlist, LEF, pin list, Liberty and SPEF at the slow, typical and
fast corners, the SDC of each mode and the comparison below.

The stand-alone SDC is derived from the project's constraints by ``scripts/handoff_sdc``, with the clock
arrivals written in. On each routed design it gives the same worst slack as the project's constraints,
setup at the slow corner and hold at the fast one:

====================  ==================  ==================  ==================  ==================
Design                func setup (ns)     func hold (ns)      shift setup (ns)    shift hold (ns)
====================  ==================  ==================  ==================  ==================
plj_slice             0.4090 / 0.4090     0.0431 / 0.0431     22.0790 / 22.0790   0.0110 / 0.0110
plj_top               0.4696 / 0.4696     0.0972 / 0.0971     19.9678 / 19.9678   0.0806 / 0.0806
plj_slice ECO         0.2285 / 0.2285     0.0877 / 0.0877     21.9725 / 21.9725   0.1014 / 0.1014
plj_top ECO           0.2519 / 0.2519     0.1183 / 0.1184     19.7158 / 19.7158   0.0421 / 0.0420
====================  ==================  ==================  ==================  ==================

Each pair is the project's constraints against the hand-off ones; the check fails beyond 1 ps.

.. code-block:: text

   handoff_sdc: PASS, plj_top: worst slacks within 1 ps in every mode
   handoff: 52 files in build/handoff, commit 6dbbc5223e13b8ee49c97efea23986d5655f2b9f, run R14

The manifest records, for each corner of each top, the SHA-256 of the slice Liberty and LEF that the top's
views were made with: the frozen top with the frozen slice's views, the ECO top with the ECO slice's. The
planted cases of ``tests/cases/handoff_missing`` and ``tests/cases/handoff_sdc_bad`` fail as they must
(``make test-handoff``, run in R14's bad-input step).

Not checked: the typical-corner views against anything else, and the top's Liberty models against flat
timing. The slacks of these timers are the flow's own timing, a few picoseconds from sign-off's.
