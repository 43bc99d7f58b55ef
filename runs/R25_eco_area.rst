.. =============================================================================
.. R25_eco_area.rst : the ECO slice brought back inside its utilization window
.. =============================================================================

#######################################################
R25 ECO slice utilization: fewer inverters, downsizing
#######################################################

The ECO slice of run R22 read ``standard cells 481117 um2, 53.2% of core less macros``, outside the
project's window of 51.5% to 52.5%, because the kit update adds cells to a frozen slice that starts at
52.49%. The layouts were rebuilt in the working tree at commits d45eafc and 74f3ecc and judged with the
flow's reports, the floorplan check and the sign-off command's whole run of ``plj_slice_eco`` and the
timing, layout and power groups of ``plj_top_eco``, with ``--record`` (commit e64fdca).

*****
Cause
*****

Of the 773 inverters that the swap added, 770 righted an XNOR gate whose inverted output leaves the XOR
trees alone, one inverter a gate. Most of those gates are the open table's comparators: a value that a
buffer fans out to six to eight entries, compared with each entry's register. The 47 delay cells that the
update bans became ``sg13g2_buf_1``, and hold repair then restored their delay at the replay port's input
registers with about 400 buffers.

***
Fix
***

* The swap takes each inversion where it costs least: a buffer whose every load is such a gate becomes
  the inverter of the same drive in its place (9 buffers, 9 gates); an input that an inverter drives is
  taken from the inverter's input where the gate is within 10 um of that net, the net stays within the
  fanout of 8 and the inverter keeps a load (28 inputs); gates that read one net share one inverter on it
  (188 inverters for 562 gates). A first try without the distance and fanout bounds left 24 fanout
  violations and a flop driving 0.24 pF, and was dropped.
* A new stage, ``downsize``, sizes logic cells down in place where setup slack at the raised capacitance
  allows, keeping 0.1 ns in hand, with clock tree cells, registers, lockup latches, port cells and SRAM
  drivers held. A frozen cell that power recovery would widen keeps its size. Its report lists every
  change. A first try that also sized port cells broke an antenna ratio at the ECO top (212.9 against
  200 on ``u_slice3/seq_data_ready``), because the top reads each port's gate area from the abstract; port
  cells have been held since.
* Repair keeps every sized frozen cell at its place, and gives one that would grow its old size back.

******
Result
******

The figures are the sign-off command's unless the flow or the floorplan check is named.

=====================================  ==================  ==================
Figure                                 R22                 R25
=====================================  ==================  ==================
ECO slice cell area (sign-off)         483,639 um2         470,721 um2
Utilization (floorplan check)          53.24%              52.09%
Inverters added by the swap            773                 362
Buffers made inverters in place        0                   9
Inputs taken before their inverter     0                   28
Cells downsized in place               0                   1,101 (7,697 um2)
Buffers added by repair                400                 335
Setup, func, slow corner               +0.289 ns           +0.200 ns
Hold, func, fast corner                +0.089 ns           +0.078 ns
Power, workload                        17.21 mW            17.18 mW
ECO top setup / hold                   +0.374 / +0.082 ns  +0.293 / +0.079 ns
ECO top power, with its slices         113.10 mW           113.01 mW
=====================================  ==================  ==================

``plj_slice_eco`` gave SIGNOFF PASS (30 checks, frozen and equivalence included: the frozen check accepts
the new inversions and the sized cells as the same logic at every register). The floorplan check passed
on the ECO slice (19 of 19) and the ECO top (15 of 15). The ECO top's whole run was not repeated here; run
R26 makes every level again from a clean checkout.

Not checked: the downsized slice against any other kit corner than the three of sign-off, and the
effect of the smaller drivers on the slice's power-grid noise, which no check measures.
