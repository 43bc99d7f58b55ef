.. =============================================================================
.. R13_top_closure.rst : top supply rows, scan balance and shift skew
.. =============================================================================

##########################################################
R13 Supply rows, scan balance and shift skew of the top
##########################################################

Three open items of the top were fixed at their cause: the static VSS drop at the south edge, the
unequal scan chains and the shift-mode hold miss inside the slices that only flat timing sees. The RTL is
unchanged (freeze at 829f9b7). The slice changed in its shift constraints and its repair; its layout came
out with 1,078 um2 more cell area. Figures are from the layout of commit 8648fb0, the sign-off groups run
on it (``--only``, not a whole run) and the project's checks.

*********
Causes
*********

The top's core is its whole die, so the lowest row's ground rail lies on the south edge. The grid gives
that rail no via stack, since the stack would reach below the die, and the pass-through buffers placed in
that row drew their current along Metal1 from the nearest row that has one:

.. code-block:: text

   fail drop/VSS: 2.2007 % (at most 1.5), 26.4 mV at pass_middle_buf_276 (922.037, 0.302)

Each top chain kept to one clock, so the core clock's 3,923 flops took two chains and the pass-through's
578 and the ring's 147 one each. Shift time follows the longest chain.

In shift mode one test clock drives all three trees. The ring tree starts at the west edge and reaches
the east end of the die, and after routing it was 0.66 ns later than the core tree at the slice pins
(slow corner). Inside each slice the core side of the ring node launches into the ring side, and no hold
repair of either level saw those paths with that skew. The slice had been closed with both pins at one
arrival.

*********
Fixes
*********

* The rows on the die's south and north edges are taken out, so that every rail has its via stack.
* The top's four chains now hold 1,162 flops each. The core clock's flops fill them west to east, and the
  last chain ends with the pass-through's and the ring's flops behind two lockup latches. In functional
  mode the latches' outputs are bounded as data (8.5 ns), as the ring crossings are.
* The slice is closed against a stated budget: in shift mode, either clock pin's late arrival may follow
  the other's early arrival by up to 0.3 ns. Its shift constraints give the test clock a source latency
  spread of 0.3 ns, which reconvergence pessimism removal takes back within one pin's tree, and its
  global-route repair now covers shift mode. The ECO slice's repair covers shift mode too.
* The top balances its core and ring trees at the slice pins by buffers at the earlier tree's root: on
  the placement estimate after the tree, and again after detailed routing on the extraction
  (``clock_balance``), because the ring's long wires read up to 0.4 ns apart between estimate and
  extraction in either direction. Hold is then repaired in both modes on the extraction
  (``post_route``, 351 buffers). The routed report fails if any slice pin pair is beyond the budget.

*********
Results
*********

The table compares the top built today from the flow of commit 8391f7e with the top of this run.

======================================  ===============================  ===============================
Figure                                  Before (flow of 8391f7e)         After
======================================  ===============================  ===============================
Static drop, VSS / VDD (sign-off)       2.20% / not recorded (R12)       0.146% / 0.152%
Top scan chains                         1962, 1961, 578, 147             1162, 1162, 1162, 1162
Slice pins, slow late, clk / ring_clk   0.805 / 1.467 ns                 1.676 to 1.743 / 1.704 to 1.710 ns
Slice pin skew, late against early      not checked                      0.202 ns (budget 0.3 ns)
Flat timing, shift register hold        -0.34 ns (R12 layout)            +0.245 ns slow, +0.069 ns fast
Setup / hold, sign-off groups           +0.807 / +0.090 ns (R11)         +0.466 / +0.093 ns
Standard cell area                      610,128 um2                      621,635 um2
======================================  ===============================  ===============================

.. code-block:: text

   clock: slice pin skew in shift mode at most 0.202 ns, budget 0.300 ns
   flat_timing: shift  slow    19.9678   -0.0432   19.9678    0.2454   41.2219    0.5552          0+0       0
   flat_timing: shift  fast    22.2553   -0.0215   22.2553    0.0689   45.8280    0.2387          0+0       0
   flat_timing: PASS, top, both modes at both corners
   scan_flush: PASS, top, every chain shifts its pattern after exactly its length
   PASS  ir           2 of 2 items passed

Setup fell from +0.807 to +0.466 ns. The worst path is now an input, the NV port's ``nv_wready`` into
the write data registers (15 stages), whose budget counts from the core clock's mean arrival. Why it lost
the margin that it had was not analysed in this run. The ECO keeps +0.252 ns at +10% wire capacitance
(top) and +0.228 ns (slice), by the flow's reports.

The whole-design hold columns of flat timing (-0.043 ns and -0.022 ns) are port paths, whose budgets refer
to the flat mean arrival. They are for information, as before; the per-level sign-off times the ports.

Not checked in this run: DRC, LVS, gatesim, mutants and the other checks of a whole sign-off run, which
the next ``make signoff`` run covers.
