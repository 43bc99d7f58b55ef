.. =============================================================================
.. R32_top_drc_extra.rst : the kit's extra DRC rules on release 1.3's tops
.. =============================================================================

#######################################################
R32 The kit's extra DRC rules on release 1.3's two tops
#######################################################

``make drc-extra-top`` and ``make drc-extra-top_eco`` ran in the clean clone of R30 (commit 17b4786) on its
routed tops, after the release runs of R31. A first start with two threads each (03:09 and 03:34) ran
the extra rules as one part and was stopped at 03:53 with no result; the runs were started again with four
threads each, side by side and alone on the machine, from 03:53 to 04:22.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1678 s        (plj_top)
   PASS  drc          3 of 3 items passed, 1698 s        (plj_top_eco)
         note: black boxes, not checked inside: plj_slice (passed in .../plj_slice/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Every part of the deck ended with no marker at the ECO top. At the frozen top the maximal set's ``M3.d``
(Metal3 area at least 0.144 um2) marked a 0.29 x 0.21 um piece at x 3,347.4 um, y 499.7 um, 0.74 um inside
slice 3, which the command leaves out as inside a black box. As in R27, the shapes there are the slice's
own (a Via3 cell's enclosure and the wire it lands on), and the black box keeps only part of them. In the
whole layout the merged polygon is 0.1569 um2 (``scripts/check_metal_area.py``), and the slice's own
whole run in R30 passed the maximal set.
