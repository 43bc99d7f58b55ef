.. =============================================================================
.. integration.rst : chip integration notes for Leeway-PLJ
.. =============================================================================

############################
Leeway-PLJ Integration Notes
############################

================
1 Design in chip
================

The controller carries one instance of ``plj_top``. The top holds four instances of the hardened slice
``plj_slice`` (``u_slice0`` to ``u_slice3``) in a row, and below them a south strip with the top's own logic
and the two journal-index SRAMs. Each slice holds four delta-buffer SRAMs, so the block contains 18 SRAMs.
At the top the slice is a hardened block, seen only through its views (section 9.1).

The block connects to the RAID engine on its north edge, to the NV buffer and the drive completion path on
its south edge, to the host DMA bus on its west and east edges, and to the register ring on its west edge.
Function and ports are given in the Leeway-PLJ Parity-Log Journal Datasheet and the transfer rules in the
Leeway-PLJ Interface document. Each figure below that comes from a layout names its run, whose record holds
the reports. Figures that rest on an abstract or a typical-only model are estimates and are listed in
section 11.

===================
2 Outlines and pins
===================

2.1 Slice
---------

The slice outline is derived in the Leeway-PLJ Parity-Log Journal Datasheet, section 7.1. Its figures are
given below.

================  ===========================================================================
Quantity          Value
================  ===========================================================================
Die               849.6 x 1,527.12 um
Core              840 x 1,519.56 um, 402 rows of 3.78 um, from (4.8, 3.78) um
Delta buffers     four ``RM_IHPSG13_1P_256x64_c2_bm_bist``, quarter-turned, 118.78 x 784.48 um
                  each, from y = 45.36 um
Signal layers     Metal1 to Metal5
Supply pins       VDD and VSS, 17 TopMetal1 straps each
================  ===========================================================================

The signal pins are placed on the edges below. Positions are pin centres in um from the slice's south-west
corner, and each group is in port order from west to east or from south to north.

=========================================================  =====  ======  ===============================
Pins                                                       Edge   Layer   Position (um)
=========================================================  =====  ======  ===============================
``raid_*``                                                 north  Metal4  x = 6.24 to 843.36
``slice_id``, ``seq_*``                                    south  Metal4  x = 5.76 to 404.16
``clk``, ``rst_n``, ``scan_*``, ``test_mode``              south  Metal4  x = 406.56 to 443.04, ``clk`` at
                                                                          420.00
``cpl_*``, ``rp_in_*``                                     south  Metal4  x = 445.92 to 843.84
``ring_clk``, ``ring_rst_n``, ``ring_in_*``                west   Metal3  y = 841.68 to 1,037.82,
                                                                          ``ring_clk`` at 841.68
``ring_out_*``                                             east   Metal3  y = 841.68 to 1,037.82
=========================================================  =====  ======  ===============================

Each supply rail is a set of 17 TopMetal1 straps, 4 um wide at a 50 um pitch, running north to south over
almost the whole height of the slice. The top joins them from its TopMetal2 straps (section 7).

2.2 Top
-------

The top outline is derived in the Leeway-PLJ Parity-Log Journal Datasheet, sections 7.3 and 7.6. From
release 1.3 the die is 245.70 um lower than in release 1.2, and the pins of every edge have moved. Its
figures are given below.

================  ===========================================================================
Quantity          Value
================  ===========================================================================
Die               3,498.72 x 2,048.76 um (7,168,038 um2)
South strip       498.96 um (132 rows), the top's own logic and the index SRAMs
Slices            in a row at y = 498.96 um, x = 20.16, 889.92, 1,759.20 and 2,628.96 um,
                  unturned
Channels          20.16, 19.68 and 20.16 um between the slices, 20.16 um margins west and east
North band        22.68 um (six rows) over the slices, for the RAID port buffers
Index SRAMs       two ``RM_IHPSG13_1P_512x64_c2_bm_bist``, mirrored with their pins north, on the
                  south edge at x = 20.00 and 2,694.24 um, one under slice 0 and one under slice 3
Signal layers     Metal1 to TopMetal1
Supply pins       VDD and VSS, 34 TopMetal2 straps each
================  ===========================================================================

The signal pins of the routed top of release 1.4 (run R35) are placed on the edges below, which the chip
floorplan must face. They are those of release 1.3 (runs R28 and R30) but for ``ring_clk``, which moves
from the west edge (Metal3, y = 472 um) to the south edge for the ring clock's trunk (datasheet, section
5.4). Positions are pin centres in um from the die's south-west corner.

========================================  =====  ===============  ==============================================
Pins                                      Edge   Layer            Position (um)
========================================  =====  ===============  ==============================================
``raid_*``                                north  Metal2           x = 26.40 to 3,472.32, each pin right above
                                                                  the slice pin that it feeds
``nv_*``                                  south  Metal2           x = 820.32 to 1,448.64, read channels from the
                                                                  west, write data nearest the die centre
``clk``, ``rst_n``, ``cpl_*``             south  Metal2, Metal4   x = 1,454.40 to 2,044.32, around the die
                                                                  centre
``scan_*``, ``test_mode``                 south  Metal2, Metal4   x = 2,049.60 to 2,678.88, up to the east
                                                                  index SRAM
``dma_in_*``                              west   Metal3, Metal5   y = 212.10 to 412.02, alternate bits on the two
                                                                  layers, level with the first bank
``dma_clk``, ``dma_rst_n``                west   Metal3, Metal5   y = 422.94 and 425.88
``ring_clk``                              south  Metal2           x = 1,457.28, among the ``cpl_*`` pins (from
                                                                  release 1.4)
``ring_*`` but ``ring_clk``               west   Metal3, Metal5   y = 422.94 to 493.92, inputs and outputs
``dma_out_*``                             east   Metal3, Metal5   y = 212.10 to 412.02, alternate bits on the two
                                                                  layers, level with the second bank
========================================  =====  ===============  ==============================================

``clk`` is on Metal2 at x = 1,613.76 um and ``rst_n`` on Metal2 at x = 1,583.52 um. ``dma_clk`` is on Metal3
and ``dma_rst_n`` on Metal5. The pin list of the hand-off gives every pin (section 9.2).

Each supply rail is a set of 34 TopMetal2 straps, 6 um wide at a 60 um pitch, running east to west over the
whole die. Each VDD strap lies 5 um from a VSS strap, the space that the kit's recommended rule TM2.bR asks
beside TopMetal2 lines over 5 um wide. The routed database gives each rail as 102 pin shapes on TopMetal2,
the straps and their ends at the west and east edges.

========
3 Clocks
========

3.1 Functional clocks
---------------------

The chip must provide three free-running clocks with no required phase relation. They are listed below
with the test clock of scan shift.

============  ================  =========  =========  ================  ======  ===============================
Clock         Ports             Period     Frequency  Setup / hold      Mode    Logic
                                                      uncertainty
============  ================  =========  =========  ================  ======  ===============================
``clk``       ``clk``           8.500 ns   117.6 MHz  0.250 / 0.050 ns  func    journal logic of top and
                                                                                slices, all SRAMs
``dma_clk``   ``dma_clk``       7.518 ns   133 MHz    0.226 / 0.050 ns  func    pass-through, top only
``ring_clk``  ``ring_clk``      50.000 ns  20 MHz     1.500 / 0.050 ns  func    ring nodes of top and slices
``scan_clk``  every clock port  50.000 ns  20 MHz     1.500 / 0.050 ns  shift   every flop
============  ================  =========  =========  ================  ======  ===============================

Timing takes 5% on-chip variation (derates 0.95 early and 1.05 late). The block contains no clock mux or
divider. ``clk`` and ``ring_clk`` meet only inside the ring nodes, whose crossings are bounded to 8.5 ns of
data delay (Leeway-PLJ Parity-Log Journal Datasheet, section 5.1). The pass-through has no crossing.

3.2 Trees at the slice pins
---------------------------

The top drives each slice's ``clk`` and ``ring_clk`` pins from two designed trunks (datasheet, section 5.4):
port buffer, root, two branches and a leaf under each slice pin, on Metal4 and Metal5 at double width and
spacing, with no buffer at a root for balance. At the slow corner the late arrival at the slice pins of the
routed top of release 1.4 is 0.834 to 0.844 ns on ``clk`` and 0.819 to 0.848 ns on ``ring_clk``, and at the
top's own registers of ``clk`` 2.195 to 2.353 ns, mean 2.279 ns (run R35, the top's routed report). The
slices' registers of ``clk`` come at the pin plus the slice view's 1.401 ns, 2.239 ns on average, so the top's
registers are level with them (0.040 ns later). At the fast corner the early arrival at the slice pins is
0.296 to 0.306 ns.

Release 1.3's trees reached the slice pins at 2.428 to 2.446 ns and the top's registers at 4.353 to 4.472 ns
(run R30), through 14 buffers at the root of ``clk`` and 7 at the root of ``ring_clk``. The chip sees the
shorter insertion as a shorter clock latency from the ports: a chip-level tree that balances the block's
ports against other blocks must take the new figures.

3.3 Shift-mode skew at the slice pins
-------------------------------------

In scan shift one test clock reaches both clock pins of every slice, through the top's core tree and its
ring tree. The slice is closed against 0.3 ns of skew between its two clock pins in shift mode. The late
arrival at either pin may follow the early arrival at the other by up to 0.3 ns, top-level variation
included. The slice's shift constraints give the test clock a source latency of 0 ns early and 0.3 ns late.
Within the tree of one pin that spread is common to launch and capture and clock reconvergence pessimism
removal takes it back, so it stands only between registers behind different pins.

The budget binds the scan paths between the two pins, which pass through a lockup latch, and the ports. It
does not bind the ring node's crossings between the pins: they end on D inputs, and with ``scan_en`` at 1
every scan flop takes its scan input, so no D input is captured in shift. The shift constraints of the
slice and of the top therefore cut hold into those 83 D inputs of each slice, from the other pin's
registers alone, so that the ports keep their hold checks; functional mode bounds the same paths. The
slice's shift check (``make slice-check``) proves for every such pin that it is the D input of a scan flop
whose scan enable is at 1 under the shift constraints, and ``make slice-check-bad`` shows the proof failing
on constraints that leave ``scan_en`` at 0.

The routed report of the top checks every slice pin pair at the slow and fast corners and fails beyond the
budget. The routed top of release 1.4 (run R35) reads the figures below.

==========  ======  ================================  ================================
Slice       Corner  ``ring_clk`` late after ``clk``   ``clk`` late after ``ring_clk``
                    early                             early
==========  ======  ================================  ================================
u_slice0    slow    0.084 ns                          0.077 ns
u_slice0    fast    0.036 ns                          0.028 ns
u_slice1    slow    0.072 ns                          0.087 ns
u_slice1    fast    0.032 ns                          0.031 ns
u_slice2    slow    0.063 ns                          0.094 ns
u_slice2    fast    0.027 ns                          0.035 ns
u_slice3    slow    0.064 ns                          0.093 ns
u_slice3    fast    0.027 ns                          0.036 ns
==========  ======  ================================  ================================

The worst pair reads 0.094 ns, which leaves 0.206 ns of the budget (0.240 ns in release 1.3, run R30, and 0.211 ns in release 1.2); the ECO top's worst pair reads 0.119 ns. The top's shift constraints define the
test clock on ``clk``, ``dma_clk`` and ``ring_clk`` as one clock with no skew between the ports. Any skew that
the chip adds between the test clock at those ports adds to the skew at the slice pins, so the chip must
drive the three ports from one point with matched delays.

==============
4 Port budgets
==============

4.1 Reference
-------------

Every port budget counts from the mean arrival of its clock at the block's registers, not from the clock
port. The project's constraints obtain that arrival from the sign-off procedure ``at_mean_arrival``, and the
stand-alone constraints of the hand-off have it written in as numbers (section 9.4). Every input is driven
by ``sg13g2_buf_4`` and every output is loaded with 20 fF. The budgets left inside the block are derived in
the Leeway-PLJ Parity-Log Journal Datasheet, section 8.1.

4.2 Top, functional mode
------------------------

The synchronous ports of the top have the delays below, each with a minimum of 0 ns.

=====================================  ==========  ===========  ============
Ports                                  Clock       Input delay  Output delay
=====================================  ==========  ===========  ============
``raid_*``                             clk         3.8 ns       3.8 ns
``cpl_*``                              clk         3.4 ns
``nv_*``                               clk         4.3 ns       4.3 ns
``dma_in_*``, ``dma_out_*``            dma_clk     3.0 ns       3.0 ns
``ring_in_*``, ``ring_out_*``          ring_clk    20 ns        20 ns
=====================================  ==========  ===========  ============

The asynchronous and static ports are bounded as below. A bound of data delay ignores clock latency, and
hold is not checked on these ports. The reset bounds are one period of the domain, so that every
synchronizer of a level sees the release on the same edge or the next one.

=============================  ===============================================================
Ports                          Functional mode
=============================  ===============================================================
``rst_n``                      8.5 ns of data delay
``dma_rst_n``                  7.518 ns of data delay
``ring_rst_n``                 50 ns of data delay
``scan_in``, ``scan_out``      20 ns of data delay, held still by the tester
``test_mode``, ``scan_en``     held at 0
=============================  ===============================================================

4.3 Top, shift mode
-------------------

In shift mode every input other than ``test_mode`` and ``scan_en`` has an input delay of 20 ns, and every
output an output delay of 20 ns, against ``scan_clk`` with minimums of 0 ns. The tester therefore changes
its inputs 20 ns after a rising edge and strobes the outputs 20 ns before the next one. ``test_mode`` and
``scan_en`` are held at 1.

4.4 Slice pins
--------------

The slices are timed at their own pins with the budgets below, each with a minimum of 0 ns. They are what
the slice views were made with, and the top meets them at the slice pins.

=====================================================  =========  ===========  ============
Pins                                                   Clock      Input delay  Output delay
=====================================================  =========  ===========  ============
``raid_*``                                             clk        4.0 ns       4.0 ns
``slice_id``, ``seq_*``, ``cpl_*``, ``rp_in_*``        clk        4.25 ns      4.25 ns
``ring_in_*``, ``ring_out_*``                          ring_clk   20 ns        20 ns
every pin but ``test_mode`` and ``scan_en``, shift     scan_clk   20 ns        20 ns
=====================================================  =========  ===========  ============

The ``raid_*`` budget is the engine's 3.8 ns and 0.2 ns for the top's wires, because the top passes these
ports through without a register. The ports toward the top are registered on both sides, so each side takes
half of the period. ``rst_n`` is bounded to 4.25 ns and ``ring_rst_n`` to 20 ns of data delay, and paths
between ``clk`` and ``ring_clk`` to 8.5 ns.

========
5 Resets
========

Each clock domain has its own active-low reset, ``rst_n`` for ``clk``, ``dma_rst_n`` for ``dma_clk`` and
``ring_rst_n`` for ``ring_clk``. Each may be asserted asynchronously and alone. It is released inside the
block through a two-flop synchronizer in its domain at each level. The top takes ``rst_n`` and
``ring_rst_n`` to the slice pins as they come from its own pins, and each slice releases them through its
own synchronizers.

A reset runs in the following sequence.

1. The reset pin is asserted at any time. The registers of the domain clear at once, and the handshake
   outputs of the domain go to 0 (Leeway-PLJ Interface, section 13).
2. The pin is released while the clock of the domain runs. Each level leaves reset at the second rising edge
   of that clock after the release, and the first transfer that it takes is sampled at the third. A
   synchronizer can resolve a cycle late, so the top and a slice can leave reset up to two cycles apart,
   which every handshake between them tolerates.
3. After a release of ``rst_n`` the host starts the replay over the ring (section 6.3). The ingress stays
   closed until the replay has run.

Each reset acts alone as follows.

==============  ================================================================================
Reset           Effect when asserted alone
==============  ================================================================================
``rst_n``       power loss, the journal state in NV is kept and replayed
``dma_rst_n``   both pass-through stages clear and ``dma_out_*`` is 0, the journal is unaffected
``ring_rst_n``  ring nodes clear and a packet on the ring is lost, the journal is unaffected
==============  ================================================================================

With ``test_mode`` at 1 the synchronizers are bypassed and each reset reaches its flops straight from the
pin, which gives scan control of reset.

==================
6 Connected blocks
==================

6.1 NV buffer
-------------

The NV buffer's AXI port must be reset by the same ``rst_n`` as the block (DR-05). A core reset is a power
loss for the journal, so no burst, W beat or B response may cross it on either side. A buffer whose port
stayed out of reset would take the next record's beats at the old addresses, or return an old B response as
the new record's.

The buffer must also meet the following:

- An OKAY response to a non-bufferable write (``AWCACHE`` = 0000) means the data is persistent.
- Responses for one ID return in issue order, as AXI requires. The block relies on it for the durable
  watermark.
- It decodes at least 0x0000_0000 to 0x004F_FFFF, and its content survives ``rst_n`` and power loss.
- The addresses 0x0000_0010 to 0x0000_3FFF and 0x0000_8000 to 0x000F_FFFF are not used by the block.
- At a power loss, a write beat without its response is persisted whole or not at all. The tail record is one
  beat rewritten in place, and a torn one reads as a blank buffer and loses the journal.

6.2 RAID engine
---------------

The grant tag is 32 bits. The engine must copy it into the completion token of every child drive write of
the update, and the drive path must return exactly one token per child write, as many as the descriptor's
children field. Bits [31:21] of the token are ignored. A repeated token while the slot is still granted
would count down the slot wrongly, and is not detected. Tokens enter on ``cpl_valid`` and ``cpl_token``, at
most one per cycle and without a ready, so the chip must merge the drives' tokens upstream.

An update that overlaps an older one is granted only after the older one's last token and the durable write
of its retire marker. The engine must therefore return every token of a granted update without waiting for
a later grant. A slot stays in use from the descriptor until its marker is durable, and the drive latency
that the open entries cover at full rate is given in the Leeway-PLJ Parity-Log Journal Datasheet, section 9.
Longer token latency holds the ingress ready low and lowers the throughput, but does not affect the journal.

The engine must present as old data the bytes as they stand after every earlier accepted update, including
updates that are accepted but not yet granted (R2-1). For example, if update A writes beats 0 to 3 of stripe
8 and is accepted but not granted, an update B to beats 2 to 5 of stripe 8 must carry as its old beats 2 and
3 the new data of A. The block keeps only the deltas, not the data, and does not check this. A delta formed
against stale data would give wrong parity when both records are replayed.

After every core reset the ingress stays closed until the host starts a replay. The engine must then take
every replayed record from its slice's ``raid_rp_*`` port, apply the delta to parity, perform the child writes
with the tag given in beat 0, and return their tokens. It must finish a presented record without waiting for a
later presentation. The engine must take replayed records without waiting for a grant, because a record that
waits on ``raid_rp_*`` holds one of the slice's two record buffers. New updates are accepted once the status
register shows the ingress open.

6.3 Host
--------

The host reaches the block over the register ring, with at most one packet on the ring at a time. After
every ``rst_n`` it must start the replay by writing 1 to bit 0 of the top's control register, and it can
follow progress in the status register. A fatal write error or a replay read error leaves the ingress closed
until the next ``rst_n``.

====================
7 Supply and IR drop
====================

The static IR-drop limit is 3% per rail, shared equally with 1.5% to each level, because the drop of the
top's grid and the drop inside a slice add. Over the slices the top's only supply layer is TopMetal2, whose
straps join the slices' TopMetal1 straps through vias. TopMetal1 straps in the channels and margins tie the
TopMetal2 straps down to the strip. The chip grid must deliver the supply at the top's TopMetal2 pins within
its own budget.

The static drop of each level, computed at the power of the sustained workload and with ideal supplies on
the level's own pins, is given below.

=============  ===================================  ================  =======  =======  ===
Level          Supply pins                          Joined by         VDD      VSS      Run
=============  ===================================  ================  =======  =======  ===
``plj_slice``  17 TopMetal1 straps per rail         the top, from     0.040%   0.047%   R48
                                                    TopMetal2
``plj_top``    34 TopMetal2 straps per rail (102    the chip          0.050%   0.058%   R50
               pin shapes)
Limit, each                                                           1.5%     1.5%
=============  ===================================  ================  =======  =======  ===

The slice's Liberty views carry no power data, so the top's analysis draws no slice current through the
top's grid, and the drop inside each slice is left to the slice's own share. The top's figures are
therefore estimates that cover its own cells.

The power of each view at the typical corner with the activity of the sustained workload (the span of
``test=workload``'s 4 KiB stream over which the bench measures the throughput) is given below, as the
sign-off power run measures it (release 1.8: run R48 for the slices, run R50 for the tops). A top's figure
adds each slice's figure from its own run to the top's own cells. These are estimates, from activity without cell delays and at the typical
corner alone. Every view is below its target (13.6, 13.9, 95.0 and 97.0 mW). Release 1.4's figures were
taken over the workload's first part, 44 mixed updates with slow tokens.

==================  ============  ============  ============
View                Own cells     With slices   Release 1.4
==================  ============  ============  ============
``plj_slice``       12.29 mW                      16.98 mW
``plj_slice`` ECO   12.51 mW                     17.18 mW
``plj_top``         38.92 mW       88.09 mW        112.38 mW
``plj_top`` ECO     40.15 mW      90.20 mW       114.37 mW
==================  ============  ============  ============

======
8 Scan
======

8.1 Shift mode
--------------

In scan shift the tester drives one 20 MHz clock (``scan_clk``) onto ``clk``, ``dma_clk`` and ``ring_clk``,
and holds ``test_mode`` and ``scan_en`` at 1. The three resets must be held released at 1, because in test
mode they reach the flops straight from their pins. Input and output timing is given in section 4.3, and
capture is not timed. In functional mode ``test_mode`` and ``scan_en`` must be 0.

8.2 Chains
----------

Flops are swapped for scan flops after the floorplan and stitched by placement at each level. The block has
the 20 chains below. Bits 19:4 of ``scan_in`` and ``scan_out`` go straight to the slices' chains, without a
top flop between.

================================  =========  ======  ====================================  =======
``scan_in`` / ``scan_out`` bit    Level      Flops   Clocks in chain order                 Lockup
                                                                                           latches
================================  =========  ======  ====================================  =======
0, 1, 2                           top        1,162   ``clk``                               0
3                                 top        1,162   ``clk``, ``dma_clk``, ``ring_clk``    2
4i + 4, 4i + 5, 4i + 6            slice i    1,196   ``clk``                               0
4i + 7                            slice i    1,195   ``clk``, ``ring_clk``                 1
================================  =========  ======  ====================================  =======

The top's chains hold 3,923 flops on ``clk``, 578 on ``dma_clk`` and 147 on ``ring_clk`` (run R13). A lockup
latch stands wherever a chain passes from one clock tree to the next. It is an ``sg13g2_dllrq_1`` with
``RESET_B`` tied high and gated by the clock of the flop before it, so that flop's new value passes on only
when its clock falls, half a cycle later. No chain ends on the first stage of a synchronizer.

Shift takes as many cycles as the longest chain, 1,196, which is 59.8 us per load at 50 ns.

8.3 Shift checks
----------------

``make scan-flush`` and ``make scan-flush-top`` shift a pattern through every chain of the routed netlists
of the slice and the top, and check that each chain returns it after exactly its length. The top's run
takes the slice netlist under each of the four instances and passed on all 20 chains (runs R13 and R22). The check
runs in simulation without cell delays, with 100 ps on every register output, so it proves connection and
order but not timing. Shift timing is covered by the shift mode of each level's timing and by the top's flat
timing (section 11).

================
9 Hand-off views
================

9.1 Slice views at the top
--------------------------

At the top the slices are the hardened block. The top's netlist, LEF, Liberty and SPEF hold each slice as one
instance of ``plj_slice``, and the top was built and timed with the slice's LEF and the Liberty view of each
corner. The frozen top's views were made with the frozen slice's views in ``build/plj_slice/views``, and
the ECO top's views with the ECO slice's views in ``build/plj_slice_eco/views``. Each corner of the top's
views records the SHA-256 of the slice Liberty and LEF that it read.

9.2 Collected views
-------------------

``make handoff`` writes the views of both levels from their routed databases as they stand, without
rebuilding a layout, and collects them into ``build/handoff/``. The frozen design goes into ``frozen/`` and
the design after the late kit update into ``eco/``.
Each of ``frozen/plj_slice``, ``frozen/plj_top``, ``eco/plj_slice`` and ``eco/plj_top`` holds the files below,
where NAME is the level.

==================================================  =====================================================
File                                                Contents
==================================================  =====================================================
NAME.gds                                            layout
NAME.v                                              netlist of the routed layout
NAME.lef                                            abstract, written with the slow corner
NAME_pins.txt                                       every signal pin with its side, index along the side
                                                    from west or south, layer, and x and y in um
NAME_slow.lib, NAME_typ.lib, NAME_fast.lib          timing model of each corner
NAME_slow.spef, NAME_typ.spef, NAME_fast.spef       parasitics of each corner
NAME_func.sdc, NAME_shift.sdc                       stand-alone constraints of each mode
NAME_sdc_check.txt                                  worst slacks of the routed layout under these
                                                    constraints and under the project's own
==================================================  =====================================================

Each Liberty view is written in a session that holds its corner alone, from the functional constraints
without their driving cells. With several corners loaded every view would take the slow corner's
clock-to-output, which hides hold misses at the top. The driver is left out because it would be counted
into every arc of the view.

The folder also holds ``manifest.txt`` and ``README.md``. The manifest lists the SHA-256 of every file, the
commit (marked dirty when the work tree has changes), the run and the time of collection. It also lists,
for each corner of each top, the slice Liberty and LEF that the top read. The views are built, not
committed. The target fails and writes no manifest when a view is missing or empty, or when a top's corner
was made with slice views other than those handed off beside it.

On the layouts of release 1.4 (run R36), ``make handoff`` collected 52 files for the four designs, and the
stand-alone constraints timed each design in both modes to the project's worst slack within 1 ps (run
R37), as they did on release 1.3's (runs R30 and R31).

9.3 Corners
-----------

The views are given at the corners below. The capacitance of the extraction is scaled as shown.

======  =============  =============  ===========
Corner  Cells          SRAMs          Capacitance
======  =============  =============  ===========
slow    1.08 V, 125 C  1.08 V, 125 C  x 1.12
typ     1.20 V, 25 C   1.20 V, 25 C   x 1.00
fast    1.32 V, -40 C  1.32 V, -55 C  x 0.88
======  =============  =============  ===========

In ``eco/`` the cells and wires are those of the updated kit (section 10), and the parasitics are extracted
from the final DEF in the way that sign-off extracts them.

9.4 Stand-alone constraints
---------------------------

The constraints of each mode are derived by ``scripts/handoff_sdc`` from the project's constraints for the
routed layout, with the clock tree built and the test controls held as in sign-off. The clock arrival that
the port budgets count from is written in as a number. Inputs take the late arrival at the slow corner for
their maximum and the early arrival at the fast corner for their minimum. Outputs take the arrival that the
worst output path of each clock sees, with its clock reconvergence credit. Setup is therefore checked at the
slow corner and hold at the fast one.

The script times the routed layout under both sets of constraints and fails unless each mode's worst setup
and hold slack agree within 1 ps. A path bounded by a data delay that ignores clock latency (resets, scan
ports, crossings between clocks) can be timed more loosely by up to the clock arrival, and the comparison
shows this only where such a path has the worst slack. The typical corner is not compared.

==================
10 Late kit update
==================

10.1 Update
-----------

The foundry's late update of the kit bans eight cells (section 10.2) and raises the wire capacitance on
Metal1 to Metal5 by 10%. ``scripts/kit_update.py`` applies it at build time to a copy of the installed kit in
``build/kit``, and the installed kit is never changed. The banned cells are removed from the cell LEF and
from the Liberty of every corner. The capacitance of Metal1 to Metal5 is raised by 10% in the technology
LEF, in the RC settings of the router and in the extraction rules. The script then checks the copy against
the installed kit.

The update is taken as an ECO on the routed database of each level. Every stage runs on the updated kit's
cells and wires, and the frozen RTL and scripts still rebuild the frozen database.

10.2 What changed
-----------------

The ECO swaps each banned cell in place, keeping its instance name. It then routes the changed nets again,
repairs hold, slew and load with every frozen cell locked, routes again and finishes with fill, supply
connections and antenna checks. At the slice a downsizing stage between the first route and the repair
sizes logic cells down in place where setup slack allows, which keeps the ECO slice inside the
utilization window (52.09%). At the top the repair may also size cells and add buffers for setup, and it
runs a second time on the extraction of the routed repair. Hold repair keeps the frozen flow's margins of
0.05 ns, and 0.1 ns at the SRAM inputs. The banned cells and their replacements are listed below with the
counts of each run. The columns marked R30 are the ECO of release 1.3, counted from its logs; the slice's
ECO is release 1.2's (R26).

==========================  ====================================  ======  ======  ======  ======
Banned cell                 Replacement                           Slice   Slice   Top     Top
                                                                  R09     R30     R10     R30
==========================  ====================================  ======  ======  ======  ======
``sg13g2_xnor2_1``          ``sg13g2_xor2_1``, inversion carried  1,562   1,562   3,021   3,391
                            forward
``sg13g2_dlygate4sd1_1``    ``sg13g2_buf_1``, then hold repair    33      33      124     373
``sg13g2_dlygate4sd2_1``    same                                  9       10      156     557
``sg13g2_dlygate4sd3_1``    same                                  4       4       594     815
``sg13g2_mux4_1``           three ``sg13g2_mux2_1``               0       0       0       0
``sg13g2_ebufn_2``, 4, 8    none, the RTL has no tri-state        0       0       0       0
                            driver
Total before the ECO                                              1,608   1,609   3,895   5,136
Total after the ECO                                               0       0       0       0
==========================  ====================================  ======  ======  ======  ======

The inversion of each ``sg13g2_xnor2_1`` is carried forward through the XOR and CRC trees, where two
inversions cancel, and is righted only where an inverted net leaves the trees. At the slice, a gate whose
inverted output leaves the trees alone is righted at a buffer that only such gates read (made an inverter
in place), at an inverter's input nearby, or by one inverter that every such gate reading the same net
shares; an inverter of its own on the input with the most setup slack is the last resort, and the only
way used at the top. The delay cells came from hold repair, at the top mostly on scan shift paths, and the
ECO's hold repair restores that hold with buffers. The cells added, sized and moved are listed below.

=======================================  ======  ======  ======  ======
Change                                   Slice   Slice   Top     Top
                                         R09     R30     R10     R30
=======================================  ======  ======  ======  ======
Inverters added                          773     362     540     931
Buffers made inverters in place          0       9       0       0
Buffers added by repair                  415     335     1,974   2,580
Cells downsized in place                 0       1,101   0       0
Cells resized by repair                  0       0       10      35
Frozen cells moved or removed            0       0       0       0
=======================================  ======  ======  ======  ======

A sized cell that no longer fits its place is given back its old size, and its path is buffered instead.
The slice's downsizing holds clock tree cells, registers, lockup latches, the cells at its ports (whose
gate and diffusion areas the top's antenna rules read from the abstract) and the drivers of SRAM inputs.

10.3 What was kept
------------------

The ECO keeps the following of each frozen level, which the frozen check of sign-off compares with the
frozen database:

- ports, and the logic at every register, SRAM and port
- clock tree
- placement of every frozen cell and SRAM
- pins and pin order
- outline

The frozen check passed with no exception on the slice (run R09) and on the top (run R10). The ECO slice
therefore has the frozen slice's outline and pins, and the top takes it in place of the frozen one with the
same constraints. The frozen check passed again in the ECO levels' whole sign-off runs of runs R26 and R30.

10.4 Result
-----------

The slack of each ECO at the raised capacitance is given below. The R09 and R10 figures are sign-off's, and
the R30 and R35 figures are the ECO flow's own timing on the sign-off extraction. The whole sign-off runs
of run R30 read setup +0.200 ns and hold +0.078 ns for the slice, and setup +0.122 ns and hold +0.075 ns for
the top of release 1.3, over both modes; those of run R35 read setup +0.346 ns and hold +0.121 ns for the
top of release 1.4. Those of run R43 read setup +0.345 ns and hold +0.099 ns for the ECO slice, and those
of run R45 setup +0.304 ns and hold +0.056 ns for the ECO top of release 1.6. Those of run R48 read setup
+0.246 ns and hold +0.091 ns for the ECO slice, and setup +0.359 ns and hold +0.100 ns for the ECO top of
release 1.7; those of run R50 setup +0.341 ns and hold +0.097 ns for the ECO top of release 1.8.

=======================================  ==========  ==========  ==========  ==========  ==========
Figure                                   Slice R09   Slice R30   Top R10     Top R30     Top R35
=======================================  ==========  ==========  ==========  ==========  ==========
Setup slack, func, slow corner           +0.277 ns   +0.200 ns   +0.523 ns   +0.122 ns   +0.345 ns
Hold slack, func, fast corner            +0.088 ns   +0.079 ns   +0.087 ns   +0.076 ns   +0.120 ns
Hold slack, shift, fast corner           +0.105 ns   +0.107 ns   +0.084 ns   +0.028 ns   +0.120 ns
Slew, load and fanout violations         0           0           0           0           0
=======================================  ==========  ==========  ==========  ==========  ==========

The ECO top keeps the frozen clock trees. From release 1.4 its flow repeats the skew check of section 3.3
on its own extraction: the worst slice pin pair reads 0.119 ns against 0.211 ns (run R35). Its flat
timing, which times the slices' own paths under the top's trees, passes (runs R30 and R35). DRC and LVS of
the ECO layouts passed in their whole sign-off runs (runs R30 and R35); the kit's extra DRC rules passed on
the ECO tops of release 1.2 (run R27) and release 1.3 (run R32). None of these was run in R09 or R10.

============
11 Estimates
============

The figures below rest on an abstract or on a model of the typical corner alone, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Figure
     - Rests on
     - Cross-check
   * - Timing of the top, both modes, every corner
     - the slice's Liberty view of each corner, written from the slice's functional constraints
     - flat timing of the top with the slices' netlists and parasitics, worst shift-mode register hold +0.069 ns at the fast corner (run R22)
   * - Static IR drop of the top
     - the slice's views, which carry no power, with the drop inside each slice left to its own share
     - none
   * - Power of the slice (16.98 mW, run R22)
     - activity of ``test=workload`` without cell delays, at the typical corner
     - none
   * - Typical-corner views of both levels
     - the typical corner alone
     - not compared with anything
   * - Clock arrivals in the stand-alone constraints
     - one routed layout, slow corner for setup and fast corner for hold
     - worst slacks against the project's constraints within 1 ps (section 9.4)

=============================
12 What the chip must provide
=============================

The chip must provide the items below.

===============================  ==========================================================================
Item                             Requirement
===============================  ==========================================================================
NV buffer                        AXI4 slave with persistent OKAY, in-order responses, reset by ``rst_n``
RAID engine                      stripe-owner routing, old-data rule, tag copied into every token
Drive path                       exactly one token per child write, one per cycle at most
Host                             replay start after every ``rst_n``, one ring packet at a time
Clocks                           ``clk``, ``dma_clk`` and ``ring_clk``, asynchronous (section 3.1)
Resets                           ``rst_n``, ``dma_rst_n`` and ``ring_rst_n``, active low, released with the
                                 clocks running
Test                             one shift clock on every clock port with matched delays, ``test_mode``
                                 and ``scan_en`` at 1, resets held released
Supply                           VDD and VSS at the TopMetal2 pins, within the chip's own drop budget
Floorplan                        the pin edges of section 2.2 faced by their partners
===============================  ==========================================================================
