.. =============================================================================
.. R35_release14_trunks.rst : release 1.4, the top's designed clock trunks adopted
.. =============================================================================

##################################################################
R35 Release 1.4: the top's designed clock trunks, built and signed
##################################################################

Trunk candidate n of run R34 became the top's default (``TOP_CLOCK ?= trunk``, build folder
``build/plj_top``; release 1.3's trees stay under ``TOP_CLOCK=stock`` in ``build/plj_top_stock``). The
layout tool's own commands and options moved behind hooks in ``tools/`` in the same step. Every level was
then built again from synthesis on a fresh machine with ``THREADS=4`` (eight threads for the top's router
stages): ``make slice``, ``make kit-update eco-slice eco-slice-views``, ``make top-report top-gds
top-routed-report top-check`` and ``make eco-top eco-signoff-inputs``, at commit 67692e9 (the figures of
the strip and the pictures were read with the targets of the next commit, which adds them). The figures of
the routed top and the ECO top equal those of trial n (R34) to the last digit given: the hooks changed no
result.

Derivation against measurement
==============================

Late arrivals at the slow corner, early at the fast one, read by the top's routed report
(``build/plj_top/logs/routed_report.log``), which counts a register's clock pin, the SRAMs' ``A_CLK`` and
the slice pins:

==============================================  ==============  ==============  ==============  ==============
Figure                                          Calculated      R35             Target          R30
==============================================  ==============  ==============  ==============  ==============
Slice ``clk`` pins (slow)                       0.911 ns        0.834-0.844 ns  at most 1.70    2.43 ns
Slice ``ring_clk`` pins (slow)                  0.933 ns        0.819-0.848 ns
Slice ``clk`` pins (fast, early)                0.417 ns        0.300-0.302 ns
Slice ``ring_clk`` pins (fast, early)           0.442 ns        0.296-0.306 ns
Top registers of ``clk`` (slow)                 2.303 ns        2.195-2.353 ns  at most 3.40    4.353-4.472 ns
  mean                                                          2.279 ns
Slices' registers of ``clk`` (pin + view)       2.312 ns        2.239 ns        balanced
Top less slices' registers (slow)               -0.009 ns       +0.040 ns
Top less slices' registers (fast)               +0.148 ns       -0.024 ns
Top registers of ``ring_clk`` (slow)                            2.242-2.263 ns
Top registers of ``dma_clk`` (slow)                             2.066-2.265 ns
Top registers of ``clk`` (fast, early)          1.121 ns        0.798-0.858 ns
Top registers of ``ring_clk`` (fast, early)                     0.821-0.840 ns
Top registers of ``dma_clk`` (fast, early)                      0.787-0.857 ns
Index SRAMs (slow)                                              1.756/2.032 ns
Index SRAMs (fast, early)                                       0.639/0.756 ns
Slice-pin shift skew, top (slow / fast)         0.114 / 0.067   0.094 / 0.036   at most 0.211   0.240 ns
Slice-pin shift skew, ECO top                                   0.119 ns        at most 0.211
==============================================  ==============  ==============  ==============  ==============

The view's insertion is 1.401 ns at the slow corner and 0.556 ns at the fast one (the slice's
``max_clock_tree_path`` arcs); the issue's 1.37 ns is the slice's own mean from its routed report.

Clock buffers and wire of each tree, routed top (release 1.3's routed top in brackets, the same report):

============  =====================================================================  ==============  ========
Tree          Cells                                                                  Wire            Sinks
============  =====================================================================  ==============  ========
``clk``       735 (622): 34 buf_16, 47 buf_8, 59 buf_4, 149 buf_2, 444 inverters,    103,163 um      3,930
              2 clock gates                                                          (107,241 um)
``ring_clk``  56 (50): 17 buf_16, 6 buf_8, 2 buf_4, 16 buf_2, 15 inverters           13,192 um       151
                                                                                     (17,954 um)
``dma_clk``   112 (121)                                                              20,648 um       579
                                                                                     (20,705 um)
============  =====================================================================  ==============  ========

The trunks alone (``scripts/clock_picture.py``): ``clk`` 42 nets, 42 cells and 8,646 um of routed wire,
``ring_clk`` 28 nets, 28 cells and 9,263 um (the derivation's trunk wire: 4,570 um and 7,936 um, without
the column drivers, delay sections and taps that the picture counts with the trunk).

Global route
============

The global route left no gcell edge short of free tracks: 5,379 edges exceed the adjusted capacity by
6,983 tracks, all with free tracks, and 7% of the die asks for more than 115%, up to 131% near (576.0,
187.2) um (``build/plj_top/logs/global_route.log``). The router dropped the double-width rule of two delay
section nets (``clk_trunk_trim0_0_out23784``, ``clk_trunk_trim1_1_out23786``) to ease congestion; these
are column nets behind the trunk, not the trunk's own port, root, branch or leaf nets.

``make top-strip-figures`` (``scripts/strip_figures.tcl`` on ``build/plj_top/global_route.odb``) counted
the guide wires on the horizontal layers across the full-height lines against their tracks:

===================  ==========  =====  ========  =====  ==========  ===========
Line                 x (um)      Wires  Capacity  Use    Band use    R28
===================  ==========  =====  ========  =====  ==========  ===========
West edge            21.60       781    1,586     49%    56%         57%
West SRAM's east     806.40      1,421  1,952     73%    102%        72%
Centre line          1,749.60    1,615  1,734     93%    93%         95%
East SRAM's west     2,692.80    1,298  1,952     66%    93%         69%
East edge            3,477.60    524    1,586     33%    38%         36%
===================  ==========  =====  ========  =====  ==========  ===========

The centre line is at 93% of its tracks, within R28's 95%. Each trunk crosses it with one wire. On all
layers together, the most wires cross the line at x = 1,605.6 um (1,857 signal and 39 clock or reset
wires, vertical layers included, Table 5 of the report), which is not the same count as the table above.

Worst paths
===========

Slow corner, routed top (flow): +0.381 ns from the high index SRAM's ``A_DOUT[46]`` to
``u_index.read_code_q[110]``, +0.547 ns from ``nv_wready`` into ``u_nv_port.nv_wdata[8]``, +0.611 ns from
``u_walker.replay_state_q[1]`` to ``u_slice3/rp_in_data[68]``. Hold at the fast corner +0.119 ns
(functional). ECO top (flow, on the sign-off extraction with the updated kit): setup +0.345 ns, hold
+0.120 ns in both modes, no slew, load or fanout violation.

Flat timing (``make flat-timing-top``, ``make flat-timing-eco-top``, with the slices' netlists and
parasitics), register-to-register:

==========  =====  ========  ========  ========  ========
Level       Mode   Setup     Hold      Setup     Hold
                   slow      slow      fast      fast
==========  =====  ========  ========  ========  ========
Top         func   +0.381    +0.267    +3.157    +0.069
Top         shift  +19.429   +0.267    +22.041   +0.069
ECO top     func   +0.391    +0.334    +3.140    +0.107
ECO top     shift  +18.987   +0.334    +21.798   +0.107
==========  =====  ========  ========  ========  ========

Both pass in both modes at both corners.

Sign-off runs
=============

With the slices' whole runs of this session beside them (``signoff run signoff/plj_slice.toml -j 4`` and
``plj_slice_eco.toml``: SIGNOFF PASS, 30 and 31 items), both tops ran whole with ``--record``, four
threads each, side by side, from 18:56 to 19:37:

.. code-block:: text

   SIGNOFF PASS plj_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plj_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plj_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS plj_top_eco: 31 passed; not applicable: rebuilt, faults, record

``--record`` wrote the tops' figures into ``runs/signoff.csv`` (cell area, setup, hold, power, wire length;
the ECO top's endpoint counts by 2 and 4), so the record check had nothing to compare in these runs; the
clean ``make signoff`` of R36 compares them. The sign-off report (``build/signoff/plj_top/report.json``)
gives, top and ECO top:

===============================  ==============  ==============
Figure                           Top             ECO top
===============================  ==============  ==============
Setup, func, slow                +0.364 ns       +0.346 ns
Hold, func, fast                 +0.098 ns       +0.121 ns
Hold, shift, fast                +0.098 ns       +0.121 ns
Clock latency (``clk``, slow)    2.200 ns        2.250 ns
Clock skew (command's figure)    0.269 ns        0.255 ns
Clock network power              8.146 mW        8.408 mW
Power at the workload            112.38 mW       114.37 mW
Static drop, worst rail          0.080%          0.083%
Cell area                        656,571 um2     671,486 um2
Die area                         7,168,038 um2   7,168,038 um2
===============================  ==============  ==============

Before and after
================

Release 1.3 (R30) against release 1.4 (this run). Sign-off figures unless (flow) is named.

=========================================  ================  ================  ==================
Figure                                     R30               R35               Target
=========================================  ================  ================  ==================
Top setup, slow                            +0.302 ns         +0.364 ns         at least +0.302 ns
Top hold, fast, func / shift               +0.063 ns (worst  +0.098 / +0.098   at least +0.05 ns
                                           of the two)       ns
Top hold, fast, flat timing                not read in R30   +0.069 ns, both   at least +0.05 ns
                                                             modes
ECO top setup, slow                        +0.122 ns         +0.346 ns         at least +0.25 ns
ECO top hold, fast, func / shift           +0.075 ns (worst  +0.121 / +0.121   at least +0.05 ns
                                           of the two);      ns
                                           shift +0.028 ns
                                           (flow)
ECO top hold, fast, flat timing            not read in R30   +0.107 ns, both   at least +0.05 ns
                                                             modes
Slice-pin shift skew, top (flow)           0.240 ns          0.094 ns          at most 0.211 ns
Slice-pin shift skew, ECO top (flow)       not read          0.119 ns          at most 0.211 ns
Slice ``clk`` pins, slow (flow)            2.43 ns           0.834-0.844 ns    at most 1.70 ns
Top registers of ``clk``, slow (flow)      4.353-4.472 ns    2.195-2.353 ns    at most 3.40 ns
Clock skew, command's figure               0.78 ns           0.269 ns
Clock network power, top                   9.034 mW          8.146 mW
Power at the workload, top                 112.79 mW         112.38 mW         at most 112.79 mW
Power at the workload, ECO top             115.23 mW         114.37 mW
Static drop, worst rail, top / ECO top     0.062% / 0.066%   0.080% / 0.083%   at most 1.5%
Cell area, top / ECO top                   641,630 /         656,571 /
                                           652,620 um2       671,486 um2
Centre line's use at global route          95% (R28)         93%               at most 95%
Die area                                   7,168,038 um2     7,168,038 um2     7,168,038 um2
=========================================  ================  ================  ==================

The trunks take 14,941 um2 more cell area at the top: the column drivers, delay sections and taps, the
larger leaves, and the post-route setup repair's 1,641 added and 985 sized cells. The static drop rises
from 0.062% to 0.080% of the supply, far within 1.5%. The clock network's power falls by 0.89 mW and the
top's by 0.41 mW.

Floorplan check
===============

``scripts/check_floorplan.py top`` passes 16 of 16 items on the routed top. Its new item, the ring clock
pin on the south edge, was seen to fail on a copy of the routed DEF with ``ring_clk`` moved back to its
release 1.3 place on the west edge (Metal3, y = 472 um): ``MISS pins ring clock 1 of 1 not south, beside
the index SRAMs: ring_clk (west)``, 16 items, 1 missed, exit 1.

Pictures
========

``make pictures`` drew the routed top (``doc/images/plj_top.png``) and the trunks over the strip
(``doc/images/plj_top_trunks.png``): ``clk``'s trunk in red and ``ring_clk``'s in blue, their cells as
black dots, the column trees behind them thin (pale red, pale blue, grey for ``dma_clk``), the slices
grey and the index SRAMs green, north up, up to y = 1,400 um at 3 um a pixel.

.. image:: ../doc/images/plj_top_trunks.png
   :alt: clock trunks of the routed top over the strip
