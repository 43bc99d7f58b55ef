.. =============================================================================
.. R08_eco_trial.rst : banned cells and raised wire load on the frozen slice
.. =============================================================================

###########################################################
R08 ECO trial: the late kit update on the frozen slice
###########################################################

The routed 402-row slice (commit 167a3aa) was measured against the late kit update before any change, to
size the ECO. Nothing in the layout was changed. The slice was extracted from its DEF by the open
extractor, as sign-off does it, once with the kit's nominal rules and once with the updated rules, whose
capacitance on Metal1 to Metal5 is 10% higher. The capacitance was then scaled by 1.12 at the slow corner
and by 0.88 at the fast one. Because the database still holds the banned cells, it was timed with the
installed kit's Liberty. On the earlier 404-row slice the same extraction equalled sign-off's parasitics
file line for line, and its slack agreed with sign-off's within 1 ps.

The layout holds 1,608 banned cells, counted by cell in the following table.

======================  =========
Cell                    Instances
======================  =========
sg13g2_xnor2_1          1,562
sg13g2_dlygate4sd1_1    33
sg13g2_dlygate4sd2_1    9
sg13g2_dlygate4sd3_1    4
sg13g2_mux4_1           0
sg13g2_ebufn_2, 4, 8    0
======================  =========

The XNOR gates come from synthesis, mostly from the CRC trees and the stripe comparators of the open
table. The delay cells were added by hold repair, most of them on the paths from the ``rp_in_data`` ports
to the replay output's port registers (``u_replay_out.port_data``).

.. code-block:: text

   installed_func: setup slow WNS   0.365 ns  TNS    0.000 ns      0 ends
   installed_func: hold  fast WNS   0.019 ns  TNS    0.000 ns      0 ends
   trial_func: setup slow WNS   0.278 ns  TNS    0.000 ns      0 ends
   trial_func: hold  fast WNS   0.014 ns  TNS    0.000 ns      0 ends

The table below gives the slack of both modes with the installed and the updated wires.

=======================================  ==========  ==========
Figure                                   Installed   Updated
=======================================  ==========  ==========
Setup slack, func, slow corner           +0.365 ns   +0.278 ns
Hold slack, func, slow corner            +0.148 ns   +0.135 ns
Hold slack, func, fast corner            +0.019 ns   +0.014 ns
Setup slack, shift, slow corner          +22.225 ns  +22.143 ns
Hold slack, shift, fast corner           +0.096 ns   +0.092 ns
Slew, load and fanout violations         0           0
=======================================  ==========  ==========

The raised capacitance costs 0.087 ns of setup. The worst path is the same in both, from ``slice_id[1]``
through the ring node's register decode to ``u_ring_node.ring_out_data[43]``, under the 8.5 ns bound
between the two clocks. Hold hardly moves. The slack left after the update is within the 0.3 ns that the
plan keeps for it, so the ECO needs no setup repair of its own. Its work lies in replacing the XNOR gates,
which puts an inverter on up to 1,562 paths, and in restoring the hold that the 46 delay cells give.

Not measured here: sign-off's electrical check on the updated wires, which cannot read a layout that still
holds banned cells.
