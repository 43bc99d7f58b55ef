.. =============================================================================
.. R50_topmetal2_space.rst : TopMetal2 strap space at the top, release 1.8
.. =============================================================================

###############################################################################
R50 TopMetal2 straps 5 um apart: the top and the ECO top laid out again, PASS
###############################################################################

Release 1.7's top and ECO top broke the kit's recommended rule TM2.bR (the kit's layout rules, section 5.25):
a TopMetal2 line wider than 5.0 um that runs beside another for more than 50.0 um keeps 5.0 um from it.
The top's grid drew its TopMetal2 straps 6 um wide in VDD and VSS pairs 4 um apart, over the whole die,
so each of the 34 pairs broke the rule once. The sign-off command's whole runs of release 1.7 (R48, R49)
had passed drc. This run, on a machine where no earlier build was left, rebuilt every layout from
commit eb271dc, checked the rule with an own deck, moved the straps and laid out the top and the ECO top
again. Figures are sign-off's unless they are marked as the flow's.

Release 1.7 rebuilt
===================

``make slice`` and ``make top-report top-gds top-routed-report top-check`` (eight threads) rebuilt
release 1.7's slice and top. The top's routed report gave run R48's figures where that run recorded
them: flow setup +0.492 ns, registers of ``clk`` 2.192 to 2.536 ns, shift skew at the slice pins
0.117 ns, index SRAM clocks 1.398 and 1.520 ns at the slow corner; its hold read +0.105 ns.

The own deck ``signoff/decks/topmetal2_space.drc`` found 34 markers of TM2.bR on that top's GDS, at
y = 54.42 + 60k um along the whole die (edge pairs from x = 0 to 3,498.72 um). The sign-off command's
drc check alone on the same top (``--only drc``, four threads, 4,247 s) gave:

.. code-block:: text

   FAIL  drc          4 of 6 items passed, 4247 s
           fail own/topmetal2_space/TM2.bR: 34 of 'TopMetal2 space 5.0 um beside a line wider than
             5.0 um over a run of more than 50.0 um' at (1749.36, 1674.42) in plj_top, ... and 31 more
           fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...' at (3388.58, 1321.12)
             in plj_top, ... and 16381 more

The kit's deck ran with its recommended rules on (``back.log``: "RECOMMENDED enabled: true", "Executing
rule TM2.bR", in flat mode) and reported no marker of TM2.bR. The metal1_pin_Offgrid markers come from
running the top before the slices had a passing run on this machine: the slices were read flat, and every
sampled marker (one in 200) lies inside a slice's quarter-turned ``RM_IHPSG13_1P_256x64_c2_bm_bist``,
which the whole runs take as a black box. Such markers did not appear in the whole runs below.

The own deck
============

The deck takes the parts of TopMetal2, less inductor areas, that are wider than 5.0 um (an opening by
2.5 um), and reports edges closer than 5.0 um over a projection of more than 50.0 um between two wide
parts and between a wide part and the rest of TopMetal2. Its first form, a two-layer check of TopMetal2
against its own wide part as the kit's deck writes the rule, found nothing on a layout with a 4 um gap
between two 6 um lines; ``tests/cases/topmetal2_space/run.sh`` caught that and holds the deck to three
breaking pairs (all found) and four pairs within the rule (none flagged). Every level's configuration
runs the deck under ``[decks] own`` (commit a779891).

The new top
===========

Commit 98f852d sets the space of each TopMetal2 pair to 5.0 um: a pair is 17 um, centred in the 22.68 um
north band as before, with width and pitch unchanged (``pdn: ... TopMetal2 pitch 60.000 offset
48.920 um``). The top was built again from the grid stage, then the kit update and both ECO levels
(``make kit-update eco-slice eco-slice-views eco-top eco-signoff-inputs``, eight threads). The slice and
the ECO slice are unchanged.

The grid database changed the global placement of the same netlist: the flow's setup after placement read
+0.186 ns (+0.041 ns on global-route parasitics) against +0.366 ns (+0.358 ns) for release 1.7, and
the global-route stage read -1.421 ns (TNS -124.6 ns) against -0.493 ns before the routed repairs. The
stages after it closed without a change of script:

============================================  ==================  ==================
Flow figure                                   Release 1.7 (R48)   Release 1.8 (R50)
============================================  ==================  ==================
Top setup / hold, routed                      +0.492 / +0.105 ns  +0.446 / +0.107 ns
Top registers of ``clk``, slow                2.192 to 2.536 ns   2.158 to 2.425 ns
Top registers less the slices' registers      +0.081 ns           +0.050 ns
Index SRAM clocks, slow (high, low)           1.398, 1.520 ns     1.385, 1.705 ns
Shift skew at the slice pins, top / ECO top   0.117 / 0.115 ns    0.118 / 0.134 ns
ECO top setup / hold, routed                  not rebuilt         +0.338 / +0.094 ns
============================================  ==================  ==================

The ECO top's repair took three sizing rounds to +0.319 ns, below its 0.35 ns margin, and its buffering
step then added 3,552 cells (+0.478 ns before routing); its cell area is 696,095 um2 against release
1.7's 671,435 um2. The own deck found no marker on either new top.

Whole sign-off runs
===================

The slices' whole runs on commit 98f852d, with four threads each side by side, passed, their record
checks included:

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

The tops' whole runs with ``--record`` on the same commit, from two exported copies of it, passed; their
rows replace the tops' rows of ``runs/signoff.csv`` (commit 2d5d210):

.. code-block:: text

   SIGNOFF PASS plj_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS plj_top_eco: 31 passed; not applicable: rebuilt, faults, record

=========================  ====================  ====================
Figure (sign-off)          Top                   ECO top
=========================  ====================  ====================
Power with slices          88.09 mW (goal 95.0)  90.20 mW (goal 97.0)
Own cells                  38.92 mW              40.15 mW
Setup, slow corner         +0.439 ns             +0.341 ns
Hold, fast corner          +0.076 ns             +0.097 ns
Static drop VDD / VSS      0.050% / 0.058%       0.070% / 0.061%
Cell area                  656,936 um2           696,095 um2
own/topmetal2_space        1 rule, no marker     1 rule, no marker
Mutants, all / control     93.3% / 95%           93.3% / 95%
=========================  ====================  ====================

The top's setup target is +0.314 ns and the ECO top's +0.296 ns; both tops keep hold above +0.05 ns.
The mutants' survivors are release 1.7's (top 5, 7 and 104; slice 11, 29, 95, 97, 98 and 99). The own
deck passed in all four runs. ``make pictures`` drew the new top (commit f2a6def).

TopMetal1 and TopMetal2 cover 16.2% and 19.9% of the new top's die, below the kit's minimum global
density of 25% (rules TM1.c and TM2.c); density is not checked at any level.
