.. =============================================================================
.. R16_shift_trial.rst : shift-mode D paths and the slice's utilization
.. =============================================================================

##################################################
R16 Trial: shift-mode D inputs and slice area
##################################################

R14 left the slice at 52.60% utilization, because its repair on global routes covered shift mode for the
skew budget of R13. This trial sought the area back at the cause. It was judged on the layouts and the
sign-off groups, and is not committed: the repository stays at the flow of R13 and R14.

*********
Cause
*********

In shift mode the sign-off timer checks hold into every D input, although scan_en holds every scan flop
on its SCD input and no D input is captured. Of the 65 shift-mode hold ends under 0.05 ns in the slice
after the tree, all were D inputs of the ring node's crossings between the two clock pins:

.. code-block:: text

   32 D u_ring_node.core_data
   31 D u_ring_node.ring_out_data
    1 D u_ring_node.u_core_sync.stage_one
    1 D u_ring_node.u_ring_sync.stage_one

Repairing them against the 0.3 ns budget took 184 to 221 hold buffers on global routes, depending on
where in the stage shift mode joined.

*********
Trial
*********

* Both shift constraints cut hold into the D inputs of the ring nodes' crossing registers (83 pins a
  slice), with the reason that D is not captured in shift. Scan still passes between the two trees
  through lockup latches.
* The slice's repair went back to functional mode alone, and its budget was raised to 2.0 ns, which it
  meets without repair (worst shift hold +0.079 ns at the fast corner, at the SRAM data inputs).
* The top's tree balancing at the slice pins was taken out; the routed pins then read 1.105 ns apart,
  late against early, within the 2.0 ns budget.

=============================================  ==================  ==================
Figure                                         R14                 Trial
=============================================  ==================  ==================
Slice utilization (project check)              52.60%              52.48%
Slice worst shift hold, fast (own timing)      +0.011 ns           +0.079 ns
Top setup / hold, flow's routed report         +0.467 / +0.095 ns  +0.625 / +0.072 ns
Slice pin skew, late against early             0.202 ns            1.105 ns
Flat timing of the top                         pass                pass
ECO top setup, slow                            +0.252 ns           -0.207 ns
=============================================  ==================  ==================

**************
Why it stopped
**************

Two checks failed, and there was no time left in the session for a clean ``make signoff`` after a fix:

.. code-block:: text

   fail port_hold: 3 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): ring_in_data[40], ring_in_data[41], ring_in_data[42]
   final_func: setup slow WNS  -0.207 ns  TNS   -0.510 ns      5 ends

The first comes from the cut itself: some ``ring_out_data`` registers also take ``ring_in_data`` straight
from the ports, and a clocked port must keep its hold check, so the cut needs ``-from`` the opposite
domain's registers. The second is the ECO top: with the trees no longer delayed at their roots, the
top's repair after routing put long chains of hold buffers (``sg13g2_buf_1`` and ``_2``) on the
pass-through's output ports, and at +10% wire capacitance one of them misses setup by 0.207 ns. The next
attempt takes both fixes into one run.
