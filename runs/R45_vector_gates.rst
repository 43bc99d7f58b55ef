.. =============================================================================
.. R45_vector_gates.rst : the walker's vector gates and packed queue fields
.. =============================================================================

##########################################################################
R45 The walker's vector gates and packed queue fields, tops laid out again
##########################################################################

Run R43 left both tops SIGNOFF OPEN: their power goals missed by 0.14 mW (top with its slices, 95.14 mW
against 95.0 mW) and 0.61 mW (ECO top, 97.61 mW against 97.0 mW), and the sign-off command's rtl check
could not read the walker's marker queue. This run takes item P5 of the clock gating plan (specification,
section 10.4), the walker's retired and marker-pending vectors, behind clock gates, and the queue's fields
as packed arrays (commit 2042c54). Only the top's RTL changes, so the slices and the ECO slice of run R43
stand, and the top and the ECO top are laid out again. Each layout ran four threads. Figures are the
flow's own reports unless they are marked as sign-off's.

In R43's sign-off power run the vectors' 1,024 registers drew 5.12 mW holding
(``scripts/power_budget.py``): ``u_walker.pending_q`` 2.580 mW and ``u_walker.retired_q`` 2.539 mW, at a
load rate of 0.0001.

Before the first trial the sign-off command's rtl check was tried again on R43's tops, as the command's
notes of version 1.6d ask of every 'tool:' row. It failed as before:

.. code-block:: text

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
   yosys exited with 1: rtl/plj_pkg.sv:51: ERROR: syntax error, unexpected TOK_ID

The notes also warn that a partition's timing views written with several corners loaded give the fast view
the slow delays. The slice's views are written one corner a session (``flow/plj_slice/abstract.tcl``), so
nothing changed there.

Trials
======

==========  ======================================================  ==================================================
Trial       Change                                                  Result
==========  ======================================================  ==================================================
a           64 gates of 16 registers (the find-first groups)        the clock stage stopped: a gate was offered fewer
            and gates offered tree nets within a growing reach      nets than the clock buffer's choice needs; with
                                                                    eight, 21 retired groups' registers came out 3.6
                                                                    to 4.4 ns late against 2.53 ns (estimate)
b           8 gates of 128 registers (a quarter of one vector)      routed: registers of clk 2.524 to 3.690 ns, the
                                                                    gated ones 3.1 to 3.7 ns, 0.368 ns after the
                                                                    slices' registers; setup +0.279 ns, hold +0.079 ns
c           the reach fixed at 800 um, gates aimed 0.1 ns early     the clock stage chose the same nets as b for its
                                                                    first seven gates; stopped at global route
d           each gate offered the eight nets whose arrival          gates level at the clock stage, but the routed
            best fits its aim                                       columns of clk came out at 2.61 to 3.78 ns
                                                                    against 2.57 ns; stopped before the repair
e           each gate's clock buffer beside the driver of its net   routed: registers of clk 2.494 to 2.712 ns,
                                                                    0.028 ns after the slices'; setup +0.242 ns,
                                                                    hold +0.108 ns; sign-off: +0.108 ns, 88.67 mW
f           detoured nets routed again, SRAM clock aimed 0.4 ns     routed: registers of clk 2.483 to 2.785 ns,
            ahead                                                   0.048 ns after the slices'; setup +0.421 ns, hold
                                                                    +0.115 ns; sign-off below
==========  ======================================================  ==================================================

Trial a. With a gate for each of the find-first's 16-register groups, the clock stage's gates took their
early clock from nets within 150 to 1,200 um, the reach growing until four nets with room were found, and
stopped: ``attach_early_clock`` chooses among eight or more. Offered eight, it ran through, and the
retired vector's gates hung on column 3's delay section of ``sg13g2_buf_2`` cells until those drove eight
loads with 0.18 ns of slew at the fast corner. That build's later stages ran in the background while the
next trial rebuilt the clock stage, and their reports were overwritten before they were read.

Trial b. A gate for each quarter of each vector keeps the gates to eight. The vectors' registers lie in
two places, each beside its own logic (a pending and a retired group of trial a at x = 2,532 to 2,602 um
and 3,355 to 3,473 um), so one gate for both would spread its tree over both. Near nets with room were
late leaf nets, so the gated registers came out late, and the worst paths became those from the input
``nv_wready`` into ``nv_wdata``.

Trials c and d. ``attach_early_clock`` takes the nearest eight of the nets it is offered, which in a full
column are leaf nets; offering each gate only the eight whose arrival best fits its aim set the gates level
on the estimate (d). But each gate's clock buffer stood at its gate, so the delay section's cell drove
the wire to it, and the routed columns came out late (column 3 at 3.778 ns). The run was stopped in the routed
repair.

Trial e. With the buffer beside the net's driver, the routed top's registers of ``clk`` lay within
0.22 ns and every gate within 0.1 ns of the ungated registers (commit 72888d7). The sign-off command's
slack, power, electrical and clocks groups then read +0.108 ns of setup, below the top's target of
+0.314 ns:

.. code-block:: text

   load_slew36496/X (sg13g2_buf_4)     827.5 fF  slew 1.0794  delay 0.7165
   _33763_/Y (sg13g2_nand2_2)                               delay 1.6020
   u_sequencer.g_entry[0].crc_q[4]$_DFF_P_/D                slack 0.1085

The net from ``load_slew36496`` to ``_33763_`` spans 681 um of pins, but the router ran it up over the
slices on TopMetal1 and back along the die's north edge on Metal5. The next worst path was the index
SRAM's read data into ``read_code_q[121]`` (+0.248 ns at sign-off), with the SRAMs' clock 0.43 and
0.35 ns ahead of the registers around them, against 0.5 ns planned.

Trial f. The routed repair now takes the wires off a signal net whose extracted wire capacitance is over
300 fF and over three times what its pins' half perimeter needs at 0.2 fF a um, and routes it again with
the repairs' nets (two nets in this trial), and the SRAMs are aimed 0.4 ns ahead at the clock stage
(commit 76842a3). On the routed top the SRAMs' clock came 0.46 and 0.43 ns ahead of the registers' mean
(2.125 and 2.157 ns against 2.589 ns).

The changes of trials a to f are in commits 2042c54, 72888d7 and 76842a3; split_wide_clock_nets also
splits a clock net into buffers of at most eight loads each, where R44 had left 12 loads on one buffer.

Adopted layouts
===============

Trial f's top and the ECO top built on it are adopted. The top's flow report reads +0.421 ns of setup and
+0.115 ns of hold, 654,329 um2 of cells, and a slice-pin shift skew of 0.120 ns; the ECO top's +0.303 ns
and +0.109 ns (slow and fast corners of its final report), with a shift skew of 0.116 ns.
``make top-equivalence`` proved the synthesized top in 11 s: 3,470 of 3,470 compare points.

Before the whole runs, the sign-off command's slack, power, electrical and clocks groups (with frozen at
the ECO top) gave:

====================  ===========  ==============  ==============
Level                 Power (mW)   Setup (ns)      Hold (ns)
====================  ===========  ==============  ==============
``plj_top``           88.421       +0.335          +0.052
``plj_top_eco``       39.08 own    +0.304          +0.056
====================  ===========  ==============  ==============

The ECO top's partial run counts only its own cells; with four slices at 12.91 mW each it comes to
90.72 mW. Both tops' hold binds in scan shift, at a DMA input port into the pass-through's first stage.

Whole runs
==========

Both tops then ran the sign-off command's whole run with ``--record`` from an export of commit 5b2f37e
(the layouts' commit with the pending list emptied), on this run's build. The top's run gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1163 s
   PASS  mutants      2 of 2 items passed, 1345 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail plj_slice: build/signoff/plj_slice/report.json says PASS, but changed since: rtl/plj_walker.sv
   figures: ... power_mw=88.421 period_ns=8.5 setup_slack_ns=0.33491 hold_slack_ns=0.05165 ...
   SIGNOFF FAIL plj_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

and the ECO top's:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1054 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail plj_slice: build/signoff/plj_slice_eco/report.json says PASS, but changed since: rtl/plj_walker.sv
   figures: ... power_mw=90.73 period_ns=8.5 setup_slack_ns=0.30369 hold_slack_ns=0.055914 ...
   SIGNOFF FAIL plj_top_eco (not signed off): 29 passed; failed: levels; not applicable: lock, rebuilt, faults, record

The slices' bench reads the walker's RTL, so the slices' sign-off reports of run R43 no longer cover it;
the clean ``make signoff`` of run R46 runs the slices again before the tops. Every other check passed at
both tops, the rtl check among them: the packed queue fields and the gated vectors are read as registers.
The mutants passed with 28 of 30 caught (one more proved equivalent) and 19 of 20 in the control draw;
the survivors are top 5, 7 and 104 of the README's list. The lock check had nothing to compare in the
export, which lies outside the project's folder.

The ECO top's first whole run stopped with an error in its LVS check, since the ECO slice's GDS had been
written again when the ECO top was first built on the new top: the ECO slice's database, DEF and views
were byte for byte those of run R43, but the GDS carries its date of writing, and the ECO slice's sign-off
report of R43 named the older file. R43's GDS of the same layout was put back in this run's build, and
the ECO top's whole run was started again; that is the run above. The clean run of R46 writes every file
afresh.

Both runs wrote their figures to ``runs/signoff.csv`` (commits f2e190b and b99517e): power 88.42 and
90.73 mW, setup +0.335 and +0.304 ns, hold +0.052 and +0.056 ns, 25,348 synthesized cells, and
654,329 and 666,213 um2 of cells.
