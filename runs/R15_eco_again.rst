.. =============================================================================
.. R15_eco_again.rst : late kit update on the frozen layouts of R13
.. =============================================================================

###################################################
R15 Late kit update on the final frozen layouts
###################################################

The late kit update was taken again as an ECO, on the frozen slice and top of R13, by the same scripts
as in R09 and R10 (``make kit-update eco-slice eco-top``). Outline, pins, pin order, the SRAMs, the
slices and every cell of the frozen layouts keep their places; the ``frozen`` check of each ECO level
confirms it. The ECO takes no RTL or test change, so ``eco/`` holds no patch. Two things changed in the
ECO itself: the slice's repair now covers shift mode, and the ECO configurations list the frozen levels'
crossings and allowed structures. The figures of the whole runs are in R14.

*********
Kit
*********

The update is applied at build time by ``scripts/kit_update.py`` to a copy of the kit in ``build/kit``.
It removes eight cells from every view and raises the capacitance of Metal1 to Metal5 by 10% in the
technology LEF and the extraction rules. The planted case shows the script failing on a kit that still
holds a banned cell:

.. code-block:: text

   $ tests/cases/kit_update_check.sh
   kit_update_check: PASS

*****************
Banned instances
*****************

Each frozen layout held the following banned instances, counted by the ECO's first stage. After the ECO
neither level holds one (``final: banned total 0`` at both levels).

======================  ==========  ==========  =====
Cell                    Slice       Top         After
======================  ==========  ==========  =====
sg13g2_dlygate4sd1_1    42          138         0
sg13g2_dlygate4sd2_1    22          208         0
sg13g2_dlygate4sd3_1    39          818         0
sg13g2_ebufn_2          0           0           0
sg13g2_ebufn_4          0           0           0
sg13g2_ebufn_8          0           0           0
sg13g2_mux4_1           0           0           0
sg13g2_xnor2_1          1,562       3,190       0
Total                   1,665       4,354       0
======================  ==========  ==========  =====

The delay cells became ``sg13g2_buf_1`` in place (103 in the slice, 1,164 in the top) and each XNOR gate an
``sg13g2_xor2_1`` with the inversion carried through its tree (773 and 724 inverters). The repairs
then added 651 cells in the slice and 3,046 in the top, and resized 7 cells of the top; none moved.

*********
Timing
*********

Every target holds at the raised capacitance, by the flow's reports of the ECO layouts. The whole
sign-off runs of both ECO levels are in R14.

==============================  ================  ================
Figure                          Slice ECO         Top ECO
==============================  ================  ================
Setup, func, slow               +0.228 ns         +0.252 ns
Hold, func, fast                +0.088 ns         +0.119 ns
Hold, shift, fast               +0.101 ns         +0.025 ns
Flat timing of the ECO top      n/a               pass, both modes
==============================  ================  ================

Before the slice's repair covered shift mode, the ECO slice missed shift hold by 0.093 ns at the fast
corner on 36 ends, the crossings that the slice keeps against the shift skew budget.
