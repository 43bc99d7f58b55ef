.. =============================================================================
.. R38_clock_gates.rst : first layouts of release 1.5's clock gates
.. =============================================================================

###############################################
R38 First layouts of release 1.5's clock gates
###############################################

Run R38 built the clock gates of the specification, section 10.4, at every level, from commit 7c6048f
(items P1 to P11) to the adopted design. Each level ran four threads, and the sign-off command ran its
slack, clocks, electrical and power groups (``--only``) on the slice and the ECO slice.

Slice
=====

The first slice of the gated RTL came out at 52.79% utilization (477,095 um2 of cells), above its window
of 51.5% to 52.5%, with +0.600 ns of setup in the flow's routed report. Synthesis gave 127 um2 more than
release 1.4, not the 1,630 um2 less that section 10.4 estimated: the enables of the counters merged into
their increments, as estimated, but the gates' enables and the saturation compares took the room. The
rest came from timing repair. The global-route repair started at +0.100 ns (release 1.4: +0.231 ns) and
sized 369 cells up to end at +0.447 ns, and the clock stage's repair inserted 876 buffers (release 1.4:
346), so the cells grew by 2,778 um2 at global route against 1,651 um2.

.. code-block:: text

   final: setup WNS 0.600 ns, TNS 0.000 ns at the slow corner; hold WNS 0.045 ns at the fast corner
   MISS  utilization  52.79%  (22669 cells 477,095 um2 over core less SRAMs 903,708 um2), target 52%

The repairs leave more setup slack than the release needs, so the global-route stage now gives slack
above 0.35 ns back to power and area (``repair_timing -recover_power``, commit 208e6ba). Trials at 0.25
and 0.35 ns on the same clock-tree database read 467,300 and 468,435 um2 and +0.328 and +0.417 ns at global
route. The larger margin was taken, since global route reads about 0.15 to 0.19 ns below the routed
report and the ECO slice loses about 0.1 ns more.

The table compares release 1.4 with this first recovered slice and with the adopted slice of commit
d2acd28 (below).

==========================  ==================  ==================  ==================
Slice                       Release 1.4 (R36)   R38, 0.35 ns        R38, adopted
==========================  ==================  ==================  ==================
Utilization (check)         52.49%              51.84%              52.34%
Setup, flow / sign-off      +0.449 / +0.380     +0.548 / +0.503     +0.425 / +0.320
Hold, flow / sign-off       +0.043 / +0.020     +0.047 / +0.042     +0.072 / +0.067
Power at the workload       16.98 mW            12.547 mW           12.584 mW
Clock network power         3.673 mW            2.81 mW             2.77 mW
Registers that hold         7.29 mW             3.75 mW             3.76 mW
==========================  ==================  ==================  ==================

The scan chains keep 1196, 1196, 1196 and 1195 registers.

ECO slice
=========

The ECO's downsizing stage stopped on two slews at the raised capacitance, 0.61 and 0.62 ns against 0.60 ns
at ``A_DIN[55]`` of the two low delta-buffer SRAMs. Both were there before downsizing, from the swap's
database: their driver, the inverter ``_12045_``, is held as an SRAM driver, and drives 0.14 pF. The stage
now stops only on limits that it broke itself, sends back the downsized cells ahead of a held driver, and
leaves earlier ones to the repair stage's ``repair_design`` (commit 761ecf3). The stage's pin query also
read bracketed names as patterns before, so it had matched no bus pin.

.. code-block:: text

   downsize: 2 pins over a limit before downsizing, left to the repair stage
   downsize: 670 cells downsized in place, 0 added inverters upsized, 2139.2 um2 of cell area given back
   downsize: 0 new slew, capacitance or fanout violations

The ECO slice came out at 51.99% utilization, with setup +0.177 ns and hold +0.085 ns at sign-off and
12.784 mW at the workload (release 1.4: +0.200 ns, +0.078 ns, 17.18 mW).

Top
===

Each top trial rebuilt the top from synthesis or from its clock stage. The gated registers of ``clk``
came out late against the slices' registers in every trial that kept the top's own gates.

=====  ========  ==================================================  ==================  =========  ========  ======  ===========
Trial  Commit    Change                                              Registers of clk    Top less   Setup     Hold    Cell area
                                                                     (routed, ns)        slices     (flow)    (flow)  (um2)
=====  ========  ==================================================  ==================  =========  ========  ======  ===========
a      7c6048f   P5 to P11 as planned, 28 gates                      2.117 to 3.728      +0.378     -0.045    +0.065  650,970
b      5c3e907   gates moved to their registers, P7 split in two     2.183 to 3.777      +0.437     +0.071    +0.067  658,740
c      a408e2b   gates join taps and trees, not sections             2.137 to 3.320      +0.322     +0.137    +0.072  661,746
d      a408e2b+  gates aim at the slices' registers, early nets      stopped at CTS      n/a        n/a       n/a     n/a
e      5ba3b74   eight registers a gate, 207 gates                   2.027 to 3.185      +0.240     +0.233    +0.074  671,974
=====  ========  ==================================================  ==================  =========  ========  ======  ===========

In trial a the gates stood beside their enable logic, up to 300 um from their registers, and the index
read register's 128 registers lay at both ends of the strip, beside the two index SRAMs, so its one gate's
tree reached them 1.3 ns after its clock pin. The worst path launched from a late gated register,
``u_walker.record_session_q[0]``, into the ungated ``replay_state_q[3]``. In trial b the gates stood at
the centre of their registers, but 15 of their early clock buffers hung on column 3's delay section of
``sg13g2_buf_2`` cells, whose long wires slowed the whole column to 3.373 ns. Trial c kept the gates off
the column heads and sections; the columns then came level (2.19 to 2.34 ns against 2.20 ns), but most
gates found no tree net early enough with room under the fanout limit of 8, and their registers stayed
0.3 to 1.0 ns late. Trial d offered each gate only the nets early enough for it and aimed it where the
columns aim, and gave on the placement estimate exactly trial c's choices, so it was stopped. Trial e put
at most eight registers behind each gate, so that a gate takes the place of a leaf buffer; the gated
registers still came 0.3 to 0.5 ns after the column's, and the worst path became the index SRAM's read
data into its gated capture register, +0.233 ns against the 0.314 ns that release 1.5 must keep at the top.

Three different arrangements (a to c, e) missed the top's clock targets of section 5.4 and its setup.
The top therefore keeps release 1.4's RTL and trees but for the event counters (P6, five gates), whose
registers lie together beside the ring node, and the power target is met by the slices' gates (trial f,
below). The trees of the trunks offer a gate its clock only at the taps and below, and an early branch for
gates ahead of the delay sections would be a change to the trunks of section 5.4, which is left for a later
release.

Top, adopted
============

Trial f (commit cad1439) went back to release 1.4's top RTL and clock stage with the counters' gates
alone: setup +0.404 ns and hold +0.075 ns (flow), registers of ``clk`` 2.149 to 3.232 ns, but the sign-off
command's electrical group failed on two items. The tree builder had given column 0's tap ten loads,
over Liberty's fanout limit of 8, and a repair buffer drove 301.7 fF against 300 fF at the slow corner.

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_trunk_tap0/X 10 (at most 8)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew31719/X 301.7 fF (at most 300)

Since trial g (commit 78a95ba) a clock net over eight loads takes a buffer for the loads beyond seven after
the tree, and the global-route repair keeps 20% of the load limit in hand, as the routed repair already
did. Trial g passed the electrical and slack groups with setup +0.374 ns and hold +0.062 ns at sign-off;
its flow report reads +0.191 ns, a recovery check from ``dma_rst_n``, which sign-off counts apart from
setup.

Reset behind gates
==================

The whole sign-off run of the slice on that build failed gatesim alone, from the random start of seed 2,
in every test: the top's counters read their starting value after reset.

.. code-block:: text

   fail synth/test=workload: fails from seed2: BENCH FAIL cycle 13598: node 0 register 08 reads 86555aca, expected 00000000

A simulation whose reset synchronizer starts at 0 sees no falling edge of ``rst_n``, so a register with
an asynchronous reset takes its reset only on a clock edge, and a gated clock that never opens leaves it
at its starting value. The silicon's reset is level-sensitive and has no such case, but the check is right
to fail the netlist. Every gate in front of registers with an asynchronous reset now also opens while
``rst_n`` is asserted (commits 9333c4a at the top, b8a0d54 in the slice); the gates of registers without
a reset (``head_*``) are unchanged. The slice's other 29 items of that run passed, DRC, LVS, IR drop,
goals and mutants among them.

Slice again
===========

The slice of commit b8a0d54 gave back 6,500 um2 in the recovery step and fell to 51.47%, below its window,
where the slice before it had given back 4,700 um2 for 51.84%. The recovery now stops at 0.5 ns (commit
d2acd28), and the slice stands at 52.34% with +0.425 ns of setup and +0.072 ns of hold in the flow.

The ECO slice of that slice failed the frozen check twice more. Power recovery in the downsizing stage
moved ``rebuffer4967`` one row down without changing its size, and the swap of the mirrored delay cell
``hold7691`` to ``sg13g2_buf_1`` moved its box by the 2.4 um that the narrower cell gives up. Both stages
now put such cells back (commits d68686a and f371143), and the frozen check passes.

Adopted layouts
===============

The adopted layouts are those of commit f371143: the slice of commit d2acd28, the top of trial j (release
1.4's clock stage with the counters' gates and the two fixes of trial g), and both ECO levels built on
them. The working tree's sign-off runs of these layouts gave the figures below. The slices' whole runs
and the tops' runs of the groups that the record holds renewed the record (``--record``), and the top's
release run (``--release``) then passed with 31 items, its DRC, LVS, gatesim and mutants among them, and
the ECO top's with 32.

====================  ===========  ==============  ==============  ===================
Level                 Power (mW)   Setup (ns)      Hold (ns)       Verdict
====================  ===========  ==============  ==============  ===================
``plj_slice``         12.584       +0.320          +0.067          SIGNOFF PASS
``plj_slice_eco``     12.761       +0.154          +0.094          SIGNOFF PASS
``plj_top``           93.783       +0.428          +0.087          SIGNOFF PASS
``plj_top_eco``       95.889       +0.388          +0.097          SIGNOFF PASS
====================  ===========  ==============  ==============  ===================

The slice's setup misses release 1.5's target of +0.330 ns by 0.010 ns (section 10.5 of the
specification); the target stays pending. The top's flow report gave +0.362 ns of setup, +0.082 ns of
hold, registers of ``clk`` from 2.044 to 2.665 ns (0.090 ns after the slices' registers) and a shift skew
of 0.114 ns at the slice pins. ``make top-equivalence`` proved the top's synthesized netlist in 22 s,
3,440 of 3,440 compare points.
