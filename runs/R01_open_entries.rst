.. =============================================================================
.. R01_open_entries.rst : first synthesis and the open-entry count
.. =============================================================================

#################################################
R01 First synthesis of the slice and OPEN_ENTRIES
#################################################

The slice was synthesized with the project's synthesis script at the slow corner, with every register
kept, for several values of ``OPEN_ENTRIES``. The open table dominates the slice, because each entry holds a
30-bit stripe, the range, the tag and a row of the wait matrix, and compares every update.

=============  ===========================  ===================================
OPEN_ENTRIES   Cells, project script        Cells, first RTL, flat (registers)
=============  ===========================  ===================================
20             not run                      15,071 (4,522)
22             16,097                       not run
24             17,012                       17,165 (5,050)
28             19,014                       not run
32             not run                      20,981 (6,202)
=============  ===========================  ===================================

The rule is to set the count within 20 to 32 so that a slice comes nearest 16,000 cells. 22 entries give
16,097 cells and 21 would give about 15,640, so ``OPEN_ENTRIES`` is 22. The four slices then hold 88 open
entries, which cover about 88 x 260 x 8.5 ns = 194 us of drive latency at full rate, against 283 us for the
planned 128. With the retiring guard in place the slice came to 16,304 cells in the flow's own synthesis
(R02).

The top's own logic came to 24,154 cells at its first synthesis, against the 14,000-cell estimate and the
locked ceiling of 28,000. The walker takes 11,195 of them (two 512-bit vectors with their decoders and the
replay data path), the AXI master 6,052 and the sequencer 2,505. This is listed as open in the README.
