.. =============================================================================
.. R20_shift_cut.rst : shift-mode hold cut at the ring node's D inputs
.. =============================================================================

#####################################################
R20 Shift-mode hold cut from the other pin's registers
#####################################################

The second attempt at the slice's utilization after R16, at commit 86be872, with the sign-off timing
figures recorded at commit c0a7b97. The layouts were built in the working tree, judged with the flow's
reports and the sign-off command's timing and crossings groups (``--only``, each with its own ``--out``),
and then rebuilt from a clean checkout in R21.

*********
Cause
*********

As R16 found, the slice repaired shift-mode hold into the D inputs of the ring node's crossings between
its two clock pins (83 pins a slice) against the 0.3 ns skew budget, although with ``scan_en`` at 1 no scan
flop captures D. R16 cut that hold ``-to`` the D inputs, which also cut the hold of three clocked ports,
``ring_in_data[40]`` to ``[42]``, whose paths end on the same ``ring_out_data`` registers:

.. code-block:: text

   fail port_hold: 3 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): ring_in_data[40], ring_in_data[41], ring_in_data[42]

R16 also took out the top's tree balancing at the slice pins, and the ECO top then missed setup by
0.207 ns on chains of hold buffers at the pass-through's output ports.

*********
Fix
*********

* Both shift constraints cut hold into those D inputs only ``-from`` the clock pins of the other side's
  registers: ``held_write``, ``held_data`` and ``request`` toward ``core_data`` and the core synchronizer's
  first stage; ``core_data`` and ``core_ack`` toward ``ring_out_data`` and the ring synchronizer's first
  stage. The ports keep their hold checks. In the top's constraints the same cut applies only in flat
  timing, where the slices' netlists are read.
* The slice's shift check proves, for each of the 83 pins, that it is the D input of a scan flop whose
  SCE pin is at 1 under the shift constraints (``check: shift_cut: 83 D inputs proved uncaptured in
  shift, 0 findings``). ``make slice-check-bad`` plants ``set_case_analysis 0`` on ``scan_en`` and sees it
  fail with 83 findings; ``make test-checks`` runs it.
* The slice keeps its repair in both modes on global routes, the 0.3 ns budget, and the top's tree
  balancing at the slice pins: only the cut is new.

*********
Result
*********

The sign-off command's note on the two new exceptions names them as false paths inside one clock, in
need of the project's proof; the shift check above is that proof.

=============================================  ==================  ==================
Figure                                         R14                 R20
=============================================  ==================  ==================
Slice hold buffers on global routes            see R16             108
Slice utilization (project check)              52.60%              52.49%
Slice setup / hold, sign-off timing            +0.344 / +0.019 ns  +0.380 / +0.020 ns
Top setup / hold, sign-off timing              +0.466 / +0.093 ns  +0.477 / +0.110 ns
Slice pin skew, late against early             0.202 ns            0.211 ns
Flat timing of the top, both modes             pass                pass
ECO slice setup / hold, sign-off timing        +0.228 / +0.088 ns  +0.289 / +0.089 ns
ECO top setup, flow's final report             +0.252 ns           +0.377 ns
Flat timing of the ECO top, both modes         pass                pass
=============================================  ==================  ==================

The utilization now lies inside the project's window of 51.5% to 52.5%, by 0.01 point: the slice's cell
area is back to that of R07 (474,322 um2 against 474,291).
