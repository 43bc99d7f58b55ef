.. =============================================================================
.. R24_top_drc_extra.rst : the tops' DRC with the kit's extra rules
.. =============================================================================

#########################################################
R24 The tops' DRC with the kit's extra rules, R22 layouts
#########################################################

The whole runs of both tops leave the kit's extra rules out (``[decks] extra_rules = false``), as the
sign-off command does at a release of over 10,000 cells; the slices run them in full. ``make
drc-extra-top`` and ``make drc-extra-top_eco`` (commit cbfed7c) copy each top's configuration with the
extra rules on and run only ``drc``, each into a folder of its own. Both ran on the routed layouts of run
R22 (release 1.1) in a clean clone, side by side with four threads each, from 22:54 to 23:28.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2023 s        (plj_top)
   PASS  drc          3 of 3 items passed, 2031 s        (plj_top_eco)
         note: black boxes, not checked inside: plj_slice (passed in .../plj_slice/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

The deck ran in its front-end, back-end and well parts and in six parts of extra rules, each of which
ended with ``Number of DRC errors for maximum rule set: 0`` (for example the latch-up rules LU.a, LU.c,
LU.c1, LU.d and LU.d1, and the slot rules of TopMetal2). No marker was found, so nothing needed a fix.

The slices inside each top are black boxes to this run, because each passed the deck, extra rules
included, in its own whole run. The frozen top of release 1.2 is rebuilt from the same scripts and
slice, and its GDS is compared with the one checked here in run R26; the ECO top of release 1.2 takes the
new ECO slice and is checked again there.
