.. =============================================================================
.. R42_mended_rtl.rst : layouts of the mended ring node, walker and retry count
.. =============================================================================

#########################################################################
R42 Layouts of the mended ring node, walker and retry count (release 1.6)
#########################################################################

The RTL of commit 653ae85 mends six faults found through the top's ports: the ring node's answers around
a core or ring reset, the write-retry count of two rewrites on cycles running, and retire markers that
starved after the index wrapped or fell behind the records. This run lays out the slice and the top again,
frozen and ECO, on that RTL and on the changes that its layouts called for. Each level ran four threads;
every figure below is the flow's own report unless it is marked as sign-off's.

Slice
=====

The first slice of the mended RTL kept two router violations after the three rounds of the last-violation
step:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_00134_ net:net6881
           bbox = (123.7400, 504.1000) - (123.9400, 504.3000) on Layer Metal2
   violation type: Metal Spacing
           srcs: net:_00170_ net:net7043

Each pair is an SRAM's ``A_DOUT`` pin and the tie net of the ``A_BM`` pin 0.25 um beside it. The step moves
the cells on a marker's nets one row down, which kept the tie cell in front of the pins. Ripping up the 107
nets whose wires pass within 1.5 um of the markers and routing them again left both violations; moving the
two tie cells 10 um away from the SRAM cleared them. The step now moves a cell on a net to a macro pin 10 um
away from the macro (commit 9c9b456), and the slice routed with no violation.

That slice read +0.230 ns of setup on the path from the input ``slice_id[0]`` to the ring node's
``ring_out_data``, which is bounded by 8.5 ns from ``clk`` to ``ring_clk``; release 1.5 read +0.425 ns
there. Its ECO slice read +0.041 ns on the same path and grew to 52.64% utilization, above the window of
51.5% to 52.5%, because the repair of the raised capacitance found too little slack to give back. The
node index is a strap, so the node now takes it into a ``ring_clk`` register and the compare starts
there (commit 653ae85). The path then left the worst list: the slice's worst path became the recovery
path from ``rst_n`` at +0.384 ns.

The area stayed above the window: 475,106 um2 (52.57%) at the slice and 52.6% at its ECO. The
global-route stage's power recovery stops at its setup margin, 0.5 ns, while the recovery paths from
``rst_n`` hold the stage at +0.201 ns, so the recovery was taken back whole. Trials of the stage alone
from the same clock-tree database:

=================  ==============  =========  ===========
Recovery margin    Setup (GR, ns)  Cell area  Utilization
=================  ==============  =========  ===========
0.50 ns (before)   +0.201          475,101    52.57%
0.35 ns            +0.201          475,101    52.57%, nothing recovered
0.15 ns            +0.242          467,513    51.73%
=================  ==============  =========  ===========

At 0.15 ns the recovery removed 687 of the clock-tree stage's setup buffers and resized 1,351 cells. It was
adopted (commit 08b6049).

=======================  ==============  ==============  ==========  ===========
Slice                    Setup (ns)      Hold (ns)       Cell area   Utilization
=======================  ==============  ==============  ==========  ===========
first layout             +0.230          +0.066          471,314     52.2%
node index registered    +0.384          +0.069          475,106     52.57%
recovery at 0.15 ns      +0.367          +0.091          467,518     51.7%
ECO of the last          +0.344          +0.099          470,733     52.1%
=======================  ==============  ==============  ==========  ===========

Top
===

The walker's marker queue was first built with four slots and no gates. Its top synthesized to 27,022
cells against the ceiling of 28,000, and the whole workload run of that time, which was all sustained
stream, gave the top's own cells 47.18 mW and a slice 14.84 mW, far above the mixed workload on which the
power targets were set (43.45 and 12.58 mW in release 1.5). The bench's sustained part showed the same
throughput and marker waits with two slots as with four (259.5 cycles per update, longest wait 252
cycles), so the queue keeps two. The workload run now starts with the former mixed workload, which gives the
power figure (commit 9162b53).

With two ungated slots the top's own cells drew 44.91 mW over that first part, and a slice 12.73 mW, which
put the top with its slices near 95.8 mW against its target of 95.0 mW. The slots drew 0.94 mW:

.. code-block:: text

   u_walker.queue_session_q[][]      clk      64     1.000    0.0001     0.323
   u_walker.queue_seq_q[][]          clk      64     1.000    0.0012     0.309
   u_walker.queue_crc_q[][]          clk      64     1.000    0.0012     0.253

Each slot now sits behind a clock gate of its own, as the sequencer's entries do (commit aebf06f). The
top's clock stage moved both gates' clock pins ahead, as it does for the sequencer's:

.. code-block:: text

   clock_trunk: gate u_walker.g_slot\[0\].u_gate.u_cell with 107 registers: at 3.544 ns against 2.399 ns
     for the ungated registers; clock pin moved from 2.499 to 1.363 ns

======================  ===========  ==========  ==========  ==========
Top                     Synthesis    Setup (ns)  Hold (ns)   Cell area
======================  ===========  ==========  ==========  ==========
four slots, ungated     27,022       +0.488      +0.070      689,058
two slots, ungated      25,716       +0.401      +0.069      681,033
two slots, gated        25,238       +0.601      +0.103      674,699
ECO of the last                      +0.274      +0.114      699,642
======================  ===========  ==========  ==========  ==========

Sign-off's power runs then read the top with its slices at 95.14 mW and the ECO top at 97.61 mW, above
their targets of 95.0 and 97.0 mW (the slice 12.69 mW, the ECO slice 12.91 mW, both within theirs). Two
further gate sets were built, from the items of the specification's section 10.4 that release 1.5 had
left out:

====================================================  ==========  ==========================================
Gates added to the queue's                            Synthesis   Result
====================================================  ==========  ==========================================
record header beats 0 and 1, marker entry (P8-P10)    24,611      routed top -0.117 ns (nv_wready to
                                                                  nv_wdata), after the post-route repair's
                                                                  estimate of +0.399 ns
record header beat 1, marker entry (P9, P10)          not read    global route stopped on congestion
                                                                  (GRT-0232) at the west end, after 1,484
                                                                  hold buffers
====================================================  ==========  ==========================================

With beat 0's fields behind a gate, the global-route stage read -0.583 ns on the replay's longest paths
(49 to 51 stages from ``record_session_q``), which the gate's later clock starts. The walker went back to
the queue's gates alone (commit de83f8e), and both tops' power targets stay pending with the three
attempts: the queue's gates (adopted), P8 to P10, and P9 with P10.

Checks
======

The bench passed its twelve runs on every RTL above (update_cycles 259.5, power_end_ns 138,240). The
mutation check of the top caught 24 of its 30 drawn mutants, below the bar of 85%; two survivors were in
the new code (the ring node's withdrawn request and the walker's search from the tail), and the tests that
answer them follow in the next commits. The sign-off results of these layouts are in run R43.
