.. =============================================================================
.. R48_sustained_power.rst : power at the sustained workload, release 1.7
.. =============================================================================

#################################################################################
R48 Power at the sustained workload: the slice's port gates and the layouts again
#################################################################################

Release 1.6 took its power figure, and the static drop at that power, over the workload's first part,
44 mixed updates with slow tokens. This run moves the sign-off power window of all four levels to the
sustained workload: the span of 4 KiB updates from the first W beat of record 160 to that of the last
record, over which the bench measures ``update_cycles`` (``sustained_start_ns`` to ``sustained_end_ns``,
495,620 to 846,340 ns in the RTL run, 350.7 us; commit 65657bb). The goals stay 13.6, 13.9, 95.0 and
97.0 mW. Figures are sign-off's unless they are marked as the flow's. Trials ran the sign-off command
with ``--only`` into folders of their own.

Release 1.6 over the sustained span
===================================

The power and ir checks on release 1.6's layouts (run R45's build, the new bench and window) read:

==================  =================  ==================
Level               First part (R46)   Sustained (R48)
==================  =================  ==================
Slice               12.69 mW           14.78 mW
Top, own cells      37.64 mW           38.97 mW
==================  =================  ==================

The top's figure counted each slice at its first-part 12.69 mW (89.73 mW); with the slices at 14.78 mW
it is 98.07 mW, against 95.0 mW. The slice missed by 1.18 mW. Its registers drew 7.35 mW, almost all in
their clock pins, and three 128-bit registers that load on every ``clk`` edge drew the most:
``u_delta.delta_data`` 0.985 mW, ``u_ingress.port_data`` 0.867 mW and ``u_replay_out.port_data``
0.643 mW (``power/instances.tsv`` of the run, grouped by register).

Trials at the slice
===================

=====  =====================================================  =========================================
Trial  Change                                                 Result (sign-off, power and timing only)
=====  =====================================================  =========================================
a      six gates: the three registers above, ``u_commit``'s   10.84 mW; setup +0.139 ns, hold +0.041 ns;
       request fields, each entry's ``count_q``, the delta    flow utilization 52.5%
       CRC state (the last three also open on ``rst_n``)
b      the three port and delta gates only (commit 7fe39d9)   12.25 mW; setup +0.426 ns, hold +0.051 ns;
                                                              utilization 51.44%, below the window
c      b, with the global-route stage's power recovery        flow: +0.352 ns, 51.84%; whole run: 12.29
       down to 0.25 ns of setup, not 0.15 ns (343f04c)        mW, +0.483 ns, +0.048 ns, crossings and
                                                              drc failed
d      c, with the crossing entry for the chain's end and     drc passed; flow +0.348 ns, 51.8%
       a Metal1 band round each SRAM (d5ed064, b4a4659)
=====  =====================================================  =========================================

Trial a. The gates of the last three groups open while ``rst_n`` is asserted, as every gate in front of
registers with an asynchronous reset does (specification, section 10.5). That put the core reset, which
the flow times from the ``rst_n`` port through the test-mode bypass with half a period, on 24 gate
enables. The clock-tree stage's repair stopped on it (worst path ``test_mode`` to the ring node's first
synchronizer stage, -0.244 ns), and the routed slice's worst path, ``seq_data_ready`` into the skid gate
of stream 0, ran through a ``sg13g2_nor3_1`` with 1.52 ns of slew: +0.139 ns against the slice's target of
+0.330 ns. The three groups were dropped.

Trial b. The three gates' enables are an accepted beat or a new beat, each read only in the cycle after.
The slice saved 2.52 mW: 1.45 mW in the three registers, 0.38 mW in the CRC's XOR trees and 0.59 mW in
the delta buffers' SRAMs, whose inputs no longer toggle between beats. Cell area fell, and the routed
slice stood at 51.44% utilization, below the floorplan check's window of 51.5% to 52.5%.

Trial c. Recovering power only above 0.25 ns of setup keeps more of the repair. The whole sign-off run
with ``--record`` then failed two checks: chain 3 now ended on ``u_ring_node.held_data[13]``, which the
crossing entry for ``ring_out_data*`` did not name, and the kit's deck found one M1.e marker at
(725.93, 780.57): a tie cell's wire on Metal1 0.18 um from the west edge of
``u_delta_buffer.g_sram[1].u_low`` for 1.42 um. The SRAM view's Metal1 obstruction takes the layer's
least spacing, 0.18 um, while the macro's wide edge shapes need 0.22 um over a parallel run above 1 um;
the router did not report it.

The clean ``make signoff`` of commit 343f04c (a clone, 15:31 to 16:15) rebuilt trial c's slice byte for
byte and went on to the top, whose flow read setup +0.168 ns and sign-off timing +0.0998 ns, against the
top's target of +0.314 ns. It was stopped in the ECO top, before its sign-off runs.

The top
=======

The new slice's clock tree is shallower: its registers of ``clk`` at 1.343 ns on average (slow, routed)
against 1.756 ns in release 1.6, so the view's insertion fell from 1.676 to 1.362 ns, while the clock to
output of ``seq_req_valid`` fell only from 3.08 to 2.98 ns. The top balances its registers with the
slices' registers, so its registers of ``clk`` moved 0.3 ns earlier (2.168 to 2.472 ns) and the paths
from the slices' outputs lost that time. Before its routed repair the top read -0.496 ns (+0.298 ns in
release 1.6).

=====  =====================================================  =========================================
Trial  Change                                                 Result
=====  =====================================================  =========================================
e      the top of 343f04c                                     sign-off +0.0998 ns, ``u_slice0/
                                                              seq_req_valid`` to ``u_sequencer.
                                                              g_entry[0].desc_q[33]``
f      a second routed repair round, sizing on the first      flow +0.279 ns; sign-off +0.295 ns,
       round's routes; index SRAMs aimed 0.5 ns ahead         hold +0.111 ns; ECO top +0.389 ns
g      f, with the SRAMs aimed 0.7 ns ahead (34a130c)         flow +0.492 ns; sign-off +0.468 ns,
                                                              hold +0.0998 ns
=====  =====================================================  =========================================

Trial e. The binding path ran through ``load_slew43421``, a ``sg13g2_buf_1`` that the routed repair had
added, on a 2-pin net of 1,068 um (239 fF, 1.18 ns). The repair works on the routes before it and
estimates its own new nets from placement, and it stopped at the index SRAM's read path, the worst end,
so the path was not seen again. In a copy of the build, a second round on the extraction of the first
round's routes (sizing only, then hold, then the touched nets routed again) took that net to 517 um and
the path to +1.37 ns in the flow.

Trial f. The high index SRAM's read path then bound: aimed 0.5 ns ahead, the SRAM stood 0.465 ns ahead
of the registers' mean but only 0.13 ns ahead of ``u_index.read_code_q[126]``, the read register behind
column 0's tap, and its output went through a ``max_cap`` buffer. The SRAMs' inputs kept 1.66 ns of setup
slack (flow, slow corner), so trial g aims them 0.7 ns ahead.

Trial g. The top's registers of ``clk`` lie at 2.192 to 2.536 ns, +0.081 ns after the slices' registers
(release 1.6: +0.048 ns, release 1.5: +0.090 ns), and the slice-pin shift skew is 0.117 ns (budget
0.211 ns). The ECO top built on it read +0.302 ns in its own final timing.

The ECO top's last repair round stopped at its margin: +0.302 ns in its own timing, +0.2953 ns at
sign-off against the target of +0.296 ns. With the margin at 0.35 ns the ECO top read +0.354 ns (commit
74a3567). Its first whole run then failed the frozen check on one cell: ``load_slew12358``, a
flipped ``sg13g2_dlygate4sd3_1`` swapped for ``sg13g2_buf_1``, had moved from x 81.12 to 83.52 um, since
the swap keeps a flipped cell's far edge. The swap now puts the origin back (commit 022fcb5).

Whole runs
==========

Each level's whole sign-off run with ``--record``, from an export of the commit named, four threads, two
side by side, on the build made by ``make slice``, ``make top-report top-gds top-routed-report
top-check``, ``make kit-update eco-slice eco-slice-views`` and ``make eco-top eco-signoff-inputs``:

.. code-block:: text

   SIGNOFF PASS plj_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record     (b4a4659)
   SIGNOFF PASS plj_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record         (b4a4659)
   SIGNOFF PASS plj_top: 30 passed; not applicable: frozen, rebuilt, faults, record               (34a130c)
   SIGNOFF PASS plj_top_eco: 31 passed; not applicable: rebuilt, faults, record                   (022fcb5)

The slices' and the top's files are the same at 022fcb5; only the ECO top's scripts changed after them.

==================  ==========  ==========  ==========  ===========  ==========
Level               Power       Setup       Hold        Static drop  Goal
==================  ==========  ==========  ==========  ===========  ==========
Slice               12.29 mW    +0.567 ns   +0.050 ns   0.047%       13.6 mW
ECO slice           12.51 mW    +0.246 ns   +0.091 ns   0.042%       13.9 mW
Top with slices     87.96 mW    +0.468 ns   +0.100 ns   0.058%       95.0 mW
ECO top             90.29 mW    +0.359 ns   +0.100 ns   0.061%       97.0 mW
==================  ==========  ==========  ==========  ===========  ==========

The top's own cells draw 38.78 mW and the ECO top's 40.23 mW. Mutants: slice 93.3% and 80% of the
control draw, top 93.3% and 95%, the same survivors as release 1.6. Utilization (floorplan check): slice
51.84%, ECO slice 51.94%. ``make top-equivalence`` proved 3,470 of 3,470 compare points. The whole runs
wrote ``runs/signoff.csv``.
