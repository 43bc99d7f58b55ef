.. =============================================================================
.. integration.rst : chip integration notes for Leeway-PLJ
.. =============================================================================

############################
Leeway-PLJ Integration Notes
############################

================
1 Design in chip
================

The controller carries one instance of ``plj_top``. It connects to the RAID engine on its north edge, to the
NV buffer and the drive completion path on its south edge, to the host DMA bus on its west and east edges,
and to the register ring on its west edge. Its outline is derived in the Leeway-PLJ Parity-Log Journal
Datasheet, section 7.3, port timing is given in section 8.1 of the same document, and the transfer rules in
the Leeway-PLJ Interface document.

===========
2 NV buffer
===========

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

=============
3 RAID engine
=============

3.1 Tokens
----------

The grant tag is 32 bits. The engine must copy it into the completion token of every child drive write of
the update, and the drive path must return exactly one token per child write, as many as the descriptor's
children field. Bits [31:21] of the token are ignored. A repeated token while the slot is still granted
would count down the slot wrongly, and is not detected. Tokens enter on ``cpl_valid`` and ``cpl_token``, at
most one per cycle and without a ready, so the chip must merge the drives' tokens upstream.

An update that overlaps an older one is granted only after the older one's last token and the durable write
of its retire marker. The engine must therefore return every token of a granted update without waiting for a
later grant. A slot stays in use from the descriptor until its marker is durable, and the drive latency that
the open entries cover at full rate is given in the datasheet, section 9. Longer token latency holds the
ingress ready low and lowers the throughput, but does not affect the journal.

3.2 Old data of overlapping updates
-----------------------------------

The engine must present as old data the bytes as they stand after every earlier accepted update, including
updates that are accepted but not yet granted (R2-1). For example, if update A writes beats 0 to 3 of stripe
8 and is accepted but not granted, an update B to beats 2 to 5 of stripe 8 must carry as its old beats 2 and
3 the new data of A. The block keeps only the deltas, not the data, and does not check this. A delta formed
against stale data would give wrong parity when both records are replayed.

3.3 Replay
----------

After every core reset the ingress stays closed until the host starts a replay. The engine must then take
every replayed record from its slice's ``raid_rp_*`` port, apply the delta to parity, perform the child
writes with the tag given in beat 0, and return their tokens. It must finish a presented record without
waiting for a later presentation. New updates are accepted once the status register shows the ingress open.

======
4 Host
======

The host reaches the block over the register ring, with at most one packet on the ring at a time. After
every ``rst_n`` it must start the replay by writing 1 to bit 0 of the top's control register, and it can
follow progress in the status register. A fatal write error or a replay read error leaves the ingress closed
until the next ``rst_n``.

===========
5 Pin sides
===========

The ports are placed on the die edges below, which the chip floorplan must face. The pin order of each
level is part of the hand-off views (section 8).

========================================  =======================================================  ==============
Ports                                     Edge                                                     Layer
========================================  =======================================================  ==============
``raid_*``                                north, each pin right above the slice pin that it feeds  Metal2
``nv_*``                                  south, west of the index SRAMs, the read channels        Metal2
                                          nearest the west corner and the write data nearest the
                                          SRAMs
``cpl_*``, ``clk``, ``rst_n``             south, in the 60 um gap between the index SRAMs          Metal2, Metal4
``scan_*``, ``test_mode``                 south, east of the index SRAMs                           Metal2, Metal4
``dma_in_*``                              west, low on the edge beside the first pass-through      Metal3, Metal5
                                          stage
``dma_clk``, ``dma_rst_n``, ``ring_*``    west, above ``dma_in_*``                                 Metal3, Metal5
``dma_out_*``                             east, low on the edge beside the second pass-through     Metal3, Metal5
                                          stage
========================================  =======================================================  ==============

===================
6 Clocks and resets
===================

The chip must provide three free-running clocks, ``clk``, ``dma_clk`` and ``ring_clk``, with no required
phase relation and the periods of the datasheet, section 5.1. Each has its own active-low reset, which may be
asserted asynchronously and is released inside the block through a two-flop synchronizer at each level. Each
reset may be asserted alone. A DMA or ring reset leaves the journal running, and a core reset must be
followed by a replay (section 4). The block contains no clock mux or divider.

======
7 Scan
======

In scan shift the tester drives one clock, at the ring clock's period, onto ``clk``, ``dma_clk`` and
``ring_clk`` and holds ``test_mode`` and ``scan_en`` at 1. ``test_mode`` then takes the resets straight from
their pins. The block has 20 chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` for the top and bits [4i+7:4i+4]
for slice i. ``scan_out`` is 0 in the RTL and is driven once the chains are stitched in the layout. In
functional mode ``test_mode`` and ``scan_en`` must be 0.

================
8 Hand-off views
================

``plj_slice`` is hardened once and placed four times. ``make handoff`` collects the views of both levels
into ``build/handoff/frozen/`` for the frozen design and ``build/handoff/eco/`` for the design after the
late kit update. The views are built, not committed, and the target fails when any of them is missing.
The views of each folder are listed below.

=====================================  ==============================  ==========================
View                                   ``frozen/``                     ``eco/``
=====================================  ==============================  ==========================
GDS                                    both levels                     both levels
Abstract (LEF)                         ``plj_slice``                   ``plj_slice``
Liberty, slow, typical and fast        ``plj_slice``                   ``plj_slice``
Netlist                                both levels                     both levels
SPEF                                   ``plj_slice`` at every corner,
                                       ``plj_top`` slow and fast
SDC, functional and shift modes        both levels
Pin order                              both levels
=====================================  ==============================  ==========================

The slice's pins to the top are spread along its south edge, ``ring_in_*`` is on its west edge and
``ring_out_*`` on its east edge. The ECO keeps the outline, pins and pin order of the frozen slice (R09), so
the top takes the ECO slice in place of the frozen one, with the same constraints. The top's ECO is in
progress, so the ``eco/`` views of ``plj_top`` are not yet built and ``make handoff`` does not yet pass.

=======
9 Power
=======

The top's supply pins are on TopMetal2. The block's static IR-drop limit of 3% per rail is shared equally
between the top and the slices. The chip grid must deliver the supply at the TopMetal2 pins within its own
budget.

=============================
10 What the chip must provide
=============================

The chip must provide the items below.

===============================  ==========================================================================
Item                             Requirement
===============================  ==========================================================================
NV buffer                        AXI4 slave with persistent OKAY, in-order responses, reset by ``rst_n``
RAID engine                      stripe-owner routing, old-data rule, tag copied into every token
Drive path                       exactly one token per child write, one per cycle at most
Host                             replay start after every ``rst_n``, one ring packet at a time
Clocks                           ``clk``, ``dma_clk`` and ``ring_clk``, asynchronous
Resets                           ``rst_n``, ``dma_rst_n`` and ``ring_rst_n``, active low
Test                             one shift clock on every clock port, ``test_mode``, ``scan_en``
===============================  ==========================================================================
