.. =============================================================================
.. R12_top_signoff.rst : whole sign-off run of the top
.. =============================================================================

####################################
R12 Whole sign-off of ``plj_top``
####################################

The top of R11 (layout of commit a43b028, configuration of commit e5d5181) went through one whole run of
the sign-off command, started while the slice's passing run (R07) was still going. The checks that had
finished when this record was written are listed below. Mutants and DRC were still running, and are not
claimed; the top's mutant check run alone on the bench of commit 047dbbb caught 28 of 30 and 19 of 20,
which is not this run's figure.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed, 3055 s
   PASS  power        5 of 5 items passed
   FAIL  crossings    5 of 7 items passed
   ERROR lvs          11 of 12 items passed
     error inside/plj_slice: nothing shows that this macro is clean
   FAIL  ir           1 of 2 items passed
     fail drop/VSS: 2.2007 % (at most 1.5), 26.4 mV at pass_middle_buf_276 (922.037, 0.302)

Twenty-four checks passed, among them equiv, rtl, structure, antenna, routing, grid, macros, coverage and
every timing check in both modes at the three corners. Three did not:

* crossings. The run read a configuration that did not yet list the scan links between the top's chains
  and the slices, the ring node's register writes, and the slice reset pins behind which each slice has its
  own synchronizers. With those entries (commit 85910a9) the check passes alone (10 of 10 items).
* lvs. The top's LVS takes a hardened block as clean only from a passing deck run on the same GDS. The
  slice's run (R07) ended after this run had reached the check. A second run of lvs and levels with R07 in
  place passed both: ``PASS lvs 11 of 11 items passed`` and ``PASS levels 1 of 1 items passed``.
* ir. The static drop on VSS is 2.2% at a pass-through buffer at the south edge of the die, against the
  1.5% share of each level. The buffers of the pass-through's middle segment sit in the rows along the die's
  south edge, which the strip's TopMetal1 straps feed from far away. This stays open: the strip's grid
  needs straps or rows of its own there, and the top must be routed again after that change.

The flow's final report and this run agree on setup within 0.01 ns. The flat timing check of the
project (scripts/flat_timing) finds a shift-mode hold miss inside the slices' ring nodes that no per-level
run sees; it is listed in signoff/pending.
