.. =============================================================================
.. R40_slice_setup.rst : the slice's setup target, the ECO slice and the top's gate clocks
.. =============================================================================

##############################################################################
R40 The slice's setup target, the ECO slice's margin and the top's gate clocks
##############################################################################

Release 1.5's slice missed its setup target of +0.330 ns by 0.010 ns (runs R38, R39). This run traces the
miss, mends it in the slice's global-route stage, and then follows the new slice through the ECO slice and
the top, where it brought out two faults of the flow. Each level ran four threads; the detailed router ran
eight.

Slice
=====

The worst path, from the input ``slice_id[1]`` to ``u_ring_node.ring_out_data[13]``, is bounded by the
constraints' ``set_max_delay 8.5`` from ``clk`` to ``ring_clk``. Sign-off read it at +0.320 ns, the
flow's routed report at +0.425 ns. The two reports differ in two places:

.. code-block:: text

                               routed report    sign-off
   input external delay from   5.570 ns         5.629 ns   (port budget's reference register's clock)
   port to the register's D    2.182 ns         2.228 ns   (the port's own wire and the extraction)
   slack                       +0.425 ns        +0.320 ns

The global-route stage had repaired setup only below 0.05 ns of its own estimate, and its power recovery
(0.5 ns margin) was taken back whole ("saved no area, or cost slack"), so nothing worked on these paths
once they read above that. Five variants of the stage ran from the same clock-tree database (R38's, commit
dea7034) and were judged at global route:

=======  ============================================  ==============  =========  =============
Variant  Change in the global-route stage              Setup (GR, ns)  Cell area  Utilization
=======  ============================================  ==============  =========  =============
adopted  release 1.5 (R38, R39)                        +0.393          473,032    52.34%
m02      setup repair margin 0.2 ns                    +0.327          473,304    52.37%
m035     setup repair margin 0.35 ns                   +0.431          474,827    52.54%, above
c84      clk-to-ring_clk bound 8.4 ns for the repairs  +0.423          470,476    52.06%
c84m02   c84 and margin 0.2 ns                         +0.251          473,408    52.38%
c83      clk-to-ring_clk bound 8.3 ns for the repairs  +0.520          473,154    52.36%
=======  ============================================  ==============  =========  =============

The bound variants read their slack against the real 8.5 ns here. Raising the repair's margin sized the
whole slice and reached the window's edge before the path gained enough; in c84m02 the repair was taken
back. Bounding only the clk-to-ring_clk paths for the repairs aims the work where sign-off reads less than
the flow. c83 and c84 were routed to the end: routed reports +0.499 and +0.460 ns, and the sign-off
command's slack group read c83 at +0.370 ns and hold +0.053 ns (``--only slack``). c83 was adopted
(commit ac0f97a): the repairs at global route bound these paths by 8.3 ns after slew repair, and the stage
sets 8.5 ns back before its report. A first build that set the bound ahead of slew repair gave 476,142
um2 (52.69%, above the window), since slew repair then buffered differently; the bound now follows it, as
in the trial.

The adopted slice: routed report +0.493 ns of setup and +0.061 ns of hold, 473,159 um2 (52.36%). Its whole
sign-off run passed and renewed the record:

.. code-block:: text

   figures: bench_update_cycles=259 ... cell_area_um2=4.7316e+05 ... power_mw=12.59 period_ns=8.5
            setup_slack_ns=0.35991 hold_slack_ns=0.052521
   SIGNOFF PASS plj_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hold fell from +0.067 to +0.053 ns, on the inputs ``raid_in_data`` to ``u_ingress.port_data``; the slice's
own register-to-register hold stays above +0.068 ns.

ECO slice
=========

On the new slice the ECO slice read +0.098 ns of setup, below its target of +0.150 ns (release 1.4's
+0.200 ns less 0.05 ns). The worst path was again from ``slice_id`` to the ring node's output registers: the
swap makes its XNOR an XOR with an inverter, the raised capacitance brings the reference register's clock
0.08 ns later, and the downsizing stage kept only 0.10 ns in hand.

===================================================  ===========================  =========  =========  ===========
Downsizing stage                                     Setup at the stage (ns)      Area back  Routed     Utilization
===================================================  ===========================  =========  =========  ===========
margin 0.10 ns, worst path checked (release 1.5)     +0.183 before, +0.115 after  5,813 um2  +0.098 ns  52.01%
margin 0.20 ns, worst path checked                   +0.183 before, +0.183 after  5,398 um2  +0.107 ns  52.05%
margin 0.20 ns, every path below the margin checked  +0.183 before, +0.183 after  5,376 um2  +0.153 ns  52.05%
===================================================  ===========================  =========  =========  ===========

The margin is now the target plus 0.05 ns for routes and hold buffers (commit 58f59e7). At that margin the
stage still took ``slice_id[0]`` to ``ring_out_data[8]`` below it: the swap leaves the worst path below
the margin with no downsized cell on it, and the stage checked that path alone, found nothing to send back
and stopped, while ``rebuffer7551`` (``sg13g2_inv_16`` to ``inv_8``) and ``rebuffer8459`` (``buf_4`` to
``buf_2``) stayed downsized on the next. The stage now checks every endpoint below the margin; it sent 17
cells back, and the routed ECO slice reads +0.153 ns (commit 53d950e).

Top
===

The top was built four times on the new slice views, each from its clock stage on after a fault that the
previous build showed.

==========  ========  ================================================  =====================  ==========  =========  ========
Build       Commit    Change                                            Registers of clk (ns)  Top less    Setup      Hold
                                                                                               slices      (flow)     (flow)
==========  ========  ================================================  =====================  ==========  =========  ========
1           58f59e7   release 1.5's flow                                1.999 to 2.820         +0.308      +0.285     +0.123
2           0d857fe   gates' early clock from nets within 480 um        1.917 to 2.471         +0.108      +0.365     +0.112
3           c0e3c04   a wide clock net split by groups of eight         2.049 to 2.337         +0.045      +0.376     +0.109
4           f11b5f0   gates join before the sections are sized          1.959 to 2.736         +0.076      +0.480     +0.118
==========  ========  ================================================  =====================  ==========  =========  ========

Build 1. The columns stood at 2.453, 2.300, 2.223 and 2.788 ns against 2.104 ns for the slices' registers.
The latest register's clock path showed the cause: column 3's driver, ``clk_trunk_column3``, drove 3,004
um of wire, since the early clock of the counter gate ``u_regs.g_counter[1]``, at the west end, had been
hung on it; a second counter gate hung on column 1's driver, 1,322 um away. The early-clock chooser widens
its reach until it finds eight nets with room, and at the west end only the column heads and sections have
room: every leaf net of the tree builder holds eight loads.

Build 2. The gates took their clock from tree nets within 480 um, and the chooser took every net with room
when fewer than eight lay within reach; the slice's clock stage gave the same database as before (equal
SHA-256). The five counter gates then shared the first net of column 0's delay section, and column 0 stood
0.3 ns late. The sign-off command's electrical group failed on that top:

.. code-block:: text

   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst load_slew51725/X 606.5 fF (at most 600)
   fail fanout/shift/slow_1p08V_125C: 1 pins over; worst clock_split_018850/X 53 (at most 8)

The tree builder had left column 0's tap with 60 loads, and the split that follows it (since R38) put the
53 beyond seven behind one buffer.

Build 3. The split grouped neighbouring loads by eight, each group behind a buffer of its own. The top's
registers came 0.045 ns after the slices' registers (release 1.4: 0.040 ns), and its ten sign-off groups
passed with setup +0.387 ns and hold +0.095 ns (``--only``). Column 0 still stood at 2.265 ns, and the ECO
top built on it read +0.142 ns in its own timing, against its target of +0.296 ns (release 1.4's +0.346 ns
less 0.05 ns): its worst path ran from ``u_index.read_code_q[118]`` at x = 576 um, in column 0, to
``u_walker.pending_q[251]`` at x = 3,473 um, across the strip.

Build 4. The gates joined before the delay sections were sized, so that the sections saw the gates' loads,
and the routed trim brought the gates' registers level, but for ``u_regs.g_counter[1]``, whose registers
stayed at 2.629 ns. Its ten sign-off groups passed (``--only``):

.. code-block:: text

   figures: ... cell_area_um2=6.339e+05 ... power_mw=93.75 period_ns=8.5 setup_slack_ns=0.32311
            hold_slack_ns=0.0791

The ECO top built on it read +0.267 ns of setup and +0.095 ns of hold in its own timing, with a slice-pin
shift skew of 0.097 ns:

.. code-block:: text

   repair: setup WNS 0.359 ns after buffering
   repair: 2099 cells added, 23 resized, 0 moved, 0 removed
   trim: setup WNS 0.299 ns after buffering
   final_func: standard cells 655067 um2, 39.0% of core less macros
   final_func: setup slow WNS   0.267 ns  TNS    0.000 ns      0 ends

The sign-off command's slack and electrical groups (``--only``) read the same:

.. code-block:: text

   figures: period_ns=8.5 setup_slack_ns=0.26901 hold_slack_ns=0.097247

Outcome
=======

The slice's own target was met (+0.360 ns at sign-off), the ECO slice's in the ECO's own timing by 0.003
ns, and the top's at sign-off; the ECO top missed its target on the last build. The session had no time
left for another top build and a clean ``make signoff`` (about two hours) before it ended, so release 1.5
stays the layouts of R39, and the main line's flow goes back to commit dea7034 (commit 5776e5d), which
rebuilds them. The six commits of this run stay on branch ``r40-attempt`` (head f11b5f0), and the slice's
setup target stays pending. Three well-founded attempts at it have now been made: the recovery margin (R38,
0.35 and 0.5 ns), the global-route repair margin (this run, 0.2 and 0.35 ns), and the bound on the
clk-to-ring_clk paths (this run), which met the slice's target but not, so far, the ECO top's.

The faults that the new slice brought out stand in release 1.5's flow as well, whether or not its layouts
show them: the ECO downsizing stage checks only the worst path below its margin, the top's gates may take
their clock from any column's head, a wide clock net's split puts every load beyond seven behind one
buffer, and the delay sections are sized before the gates load them. Each is listed in the README's known
weaknesses, with the branch commit that mends it.
