.. =============================================================================
.. R44_top_rtl_check.rst : the tops' rtl check, packed queue fields, whole runs
.. =============================================================================

##############################################################
R44 The tops' rtl check: packed queue fields and the R43 tops
##############################################################

Run R43's tops failed the sign-off command's rtl check, which could not run:

.. code-block:: text

   error run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The command's RTL reading collects the walker's marker-queue fields, unpacked arrays whose two elements
two gated clocks write, into a memory, and its memory mapping refuses a memory with two write clocks
("write clock 2 is incompatible with other clocks", in a reading of the walker alone with the same
steps). The synthesis tool maps the same RTL to registers, and the project's ``make top-equivalence``
proves the synthesized top equal to the RTL (3,446 of 3,446 compare points, R43).

Packed arrays
=============

With the fields as packed arrays (commit cb297c8) the same reading of the walker leaves no memory cell.
Synthesis gave the same 25,238 cells, but the queue's
registers took flattened names, and the top's layout changed with them. The routed top read +0.292 ns of
setup and +0.031 ns of hold in the flow, and its whole sign-off run in the working tree failed hold and
fanout, while its rtl check passed (7 of 7 items):

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.18252 ns (at least 0), u_walker.marker_seq_q[20]$_DFFE_PP0P_/Q
        to u_walker.queue_seq_q[52]$_DFF_P_/D; 195 of 11297 endpoints miss, by 24.65 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.20588 ns (at least 0), scan_in[1] to
        u_walker.queue_seq_q[40]$_DFF_P_/SCD; 196 of 11324 endpoints miss, by 24.85 ns in all
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_split_018682/X 12 (at most 8)

The run was stopped before its verdict, so its figures were not recorded. The misses end at the gated
queue slots, whose clock the flow's hold repair read differently from
sign-off in this layout. No time was left in the session to close it, so the walker went back to the
unpacked fields of run R43 (commit 79df2c2), and the rtl check stands on the pending list as a fault of
the command, with the project's equivalence proof and the command's own equiv check (synthesized to
final netlist, every register, clock and reset) in its place. The packed fields remain the mend, with a
layout of their own to close.

The R43 tops with the pending rows
==================================

The R43 clone, brought to commit d12a5aa, whose build inputs equal those of R43's commit, ran the whole
sign-off of both tops again on R43's layouts with the pending rows in place:

.. code-block:: text

   SIGNOFF OPEN plj_top (not signed off): 29 passed; open: rtl, goals; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN plj_top_eco (not signed off): 30 passed; open: rtl, goals; not applicable: rebuilt, faults

Every other check passed, the record check among them, with the figures of run R43: power 95.143 and
97.610 mW, setup +0.479 and +0.277 ns, hold +0.096 and +0.114 ns, mutants 27 of 30 and 19 of 20 at both.
