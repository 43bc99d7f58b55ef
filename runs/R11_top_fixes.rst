.. =============================================================================
.. R11_top_fixes.rst : netlist names, slice antennas and setup margin
.. =============================================================================

#############################################################
R11 Netlist names, slice antennas and setup margin of the top
#############################################################

The first whole sign-off of the top built in R06 found three faults in the layout flow. The written
netlist could not be read, three slice reset nets broke the antenna rule, and the setup slack of
+0.037 ns left nothing of the 0.3 ns that the plan keeps for the late kit update's ECO. Each was mended in
the flow alone. The RTL, the constraints and the slice are as in R06.

*********
Causes
*********

The floorplan gave each driver of the pass-through's middle segment the name of the net it drives. The
netlist writer keeps both names, and a netlist reader refuses a cell and a wire of one name:

.. code-block:: text

   ERROR: Cannot add cell `\pass_middle_0' because a signal with the same name was already created
   288 of 36698 loaded nets have no or partial parasitics (unrouted or open?): pass_middle_0, ...

Every check that reads the netlist stopped there, and the 288 segment nets had no parasitics bound to them.

The slice abstract gives each input pin its gate area on the highest layer of the pin's path inside the
slice, which is Metal4 for most inputs and Metal5 for ``ring_rst_n`` and ``test_mode``. The router's own
antenna check counts the top's wires into such a pin only from that layer up, so it passed the layout,
while sign-off counts every layer:

.. code-block:: text

   net11654 on Metal4 at u_slice3/ring_rst_n (ratio 902.57, at most 200.00)
   net12182 on Metal4 at u_slice2/ring_rst_n (ratio 856.93, at most 200.00)
   net692 on Metal4 at u_slice1/ring_rst_n (ratio 818.32, at most 200.00)

The setup repairs aimed at 0.1 ns after the tree and 0.05 ns on global routes, and the worst paths (the
sequencer's accept logic into the walker's replay CRC, 24 to 34 stages) reached sign-off with +0.037 ns.
Most of their delay lies in small cells that drive the strip's long wires. Sign-off extracts those wires
and scales the capacitance by 1.12 at the slow corner, and there they read about 30% above the flow's
estimate (0.117 pF estimated against 0.152 pF extracted on one such net).

*********
Fixes
*********

* The segment's drivers are named ``pass_middle_buf_N``, and their nets keep ``pass_middle_N``.
* Before antennas are repaired or checked, each slice pin's gate area is entered once more on Metal1 in
  the database, so that the router counts every layer as sign-off does. The LEF is not changed. The
  middle segment's nets leave dont_touch before the antenna repair after detailed routing, because that
  repair gives dont_touch nets bridges alone and left one over the limit.
* The final stage fails on any antenna violation of the router's check, and again on any violation found
  by the sign-off's own checker on the written DEF with the slice LEF that sign-off reads. It also fails
  unless the written netlist reads back with the cells, the SRAMs and the slice as black boxes.
* Setup is repaired to 0.6 ns after the tree, 0.3 ns at the end of placement and 0.35 ns on global routes.
* The repairs after the tree and on global routes take the kit's wire capacitance times 1.3 at the slow
  corner and times 0.88 at the fast one.

*********
Result
*********

Three builds were compared: the R06 build of the first whole sign-off, the raised margins alone, and the
margins with the corner wire values. Global-route figures are the flow's own, in the third build on the
scaled capacitance. Sign-off figures are from its rtl, structure, antenna, parasitics, slack, electrical and
clocks checks.

======================================  ==================  ==================  ==================
Figure                                  R06                 Margins             Margins, wires
======================================  ==================  ==================  ==================
Netlist reads back                      no                  yes                 yes
Nets without parasitics                 288                 0                   0
Antenna violations at sign-off          3                   0                   0
Setup / hold after the tree             +0.718 / +0.052 ns  +0.641 / +0.086 ns  +0.813 / +0.075 ns
Setup / hold on global routes           +0.021 / +0.082 ns  +0.567 / +0.074 ns  +0.422 / +0.069 ns
Setup / hold at sign-off                +0.037 / +0.071 ns  +0.137 / +0.078 ns  +0.807 / +0.090 ns
Standard cells on global routes         580,601 um2, 22.9%  586,236 um2, 23.1%  609,889 um2, 24.0%
Antenna diodes                          44                  50                  45
======================================  ==================  ==================  ==================

The margins alone moved the worst slack on global routes to +0.567 ns, but sign-off read +0.137 ns. The
worst sign-off path ran from ``u_walker.replay_state_q[0]`` into ``u_walker.crc_q[28]``, where the flow
had seen 0.92 ns: an ``sg13g2_inv_1`` and an ``sg13g2_a22oi_1`` on 0.15 and 0.09 pF took 1.9 ns. On the
scaled capacitance the repair sizes those drivers, at 4% more cell area. Sign-off then reads +0.807 ns at
the slow corner, on the path from ``nv_wready`` into ``u_nv_port.seq_data_ready[2]``, and the walker's
CRC registers have +1.02 ns. Hold is +0.090 ns at the fast corner. The scale of 1.3 was taken from one net
and is pessimistic on the whole (+0.422 ns on global routes against +0.807 ns at sign-off), so the third
build keeps some 0.5 ns more than the plan asks, for about 24,000 um2 of cells.

Sign-off's structure check now runs and fails on 48 constant outputs and 22 unread inputs. These are the
AXI fields that are fixed by design and the token and ID bits that are ignored, and they wait for their
entries in the sign-off file. The GDS of the third build was written, but DRC, LVS, equivalence,
crossings, power and drop were not run on it.
