.. =============================================================================
.. R05_slice_signoff.rst : sign-off groups on the 404-row slice
.. =============================================================================

########################################################
R05 Timing, layout and decks of the 404-row slice
########################################################

The slice at 404 rows (commit a59c113) was routed and run through the sign-off command's timing, layout
and deck groups (``--only slack,electrical,clocks,placement,routing,antenna,grid,macros,corners,
parasitics,sdc,constrained,exceptions,drc,lvs``). Fourteen checks passed and one failed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1822 s
   PASS  lvs          10 of 10 items passed, 526 s
   FAIL  electrical   15 of 19 items passed
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_delta_buffer.g_sram[1].u_low.u_macro/A_DIN[39]
          0.6112 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_delta.delta_data[45]$_DFF_P_/Q 307.7 fF
          (at most 300), u_replay_out.port_data[76]$_DFF_P_/Q 306.4 fF (at most 300)

==========================================  =========  ==========
Figure                                      R04        R05
==========================================  =========  ==========
Core rows                                   416        404
Utilization, cells over core less SRAMs     50.0%      51.9%
Setup slack, slow corner (sign-off)         +0.258 ns  +0.339 ns
Hold slack, fast corner (sign-off)          +0.059 ns  +0.080 ns
Electrical items failed                     0          4
==========================================  =========  ==========

The three pins lie within 3% of their limits. Repair works from estimated wires, and extraction reads a few
percent above them, so repair now keeps slew and load 15% under the Liberty limits in placement, after the
tree and at global route. The denser core did not cost setup slack: the shorter north band shortened the
paths from the RAID pins. DRC of the kit's deck found no marker, and LVS matched every pin.
