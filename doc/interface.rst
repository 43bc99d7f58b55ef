.. =============================================================================
.. interface.rst : ports, registers and transfer rules
.. =============================================================================

####################
Leeway-PLJ Interface
####################

This document gives what is seen at the ports and registers of ``plj_top`` and ``plj_slice``. Parameter
names, the journal protocol and the NV journal format are those of the Leeway-PLJ Parity-Log Journal
Datasheet. Every signal is active high unless its name ends in ``_n``. A valid/ready transfer takes place at
a rising edge where both are 1, and valid and data are held until then.

==================
1 Ports of plj_top
==================

Slice i uses bits [128i+127:128i] of ``raid_in_data`` and ``raid_rp_data``, bits [16i+15:16i] of
``raid_gnt_id``, bits [32i+31:32i] of ``raid_gnt_tag`` and bit i of the four-bit buses. The top's ports are
listed below.

===================  ===  =====  ========  ===============================================================
Port                 Dir  Width  Clock     Description
===================  ===  =====  ========  ===============================================================
``clk``              in   1                core clock
``rst_n``            in   1                core reset
``dma_clk``          in   1                pass-through clock
``dma_rst_n``        in   1                pass-through reset
``ring_clk``         in   1                ring clock
``ring_rst_n``       in   1                ring reset
``test_mode``        in   1                scan test mode, bypasses the reset synchronizers
``scan_en``          in   1                scan shift enable
``scan_in``          in   20     scan_clk  [3:0] top chains, [4i+7:4i+4] slice i chains
``scan_out``         out  20     scan_clk  same split, 0 in the RTL
``raid_in_valid``    in   4      clk       ingress beat valid
``raid_in_ready``    out  4      clk       ingress beat accepted
``raid_in_data``     in   512    clk       ingress beat
``raid_gnt_valid``   out  4      clk       grant or reject, one-cycle pulse without ready
``raid_gnt_reject``  out  4      clk       1 = descriptor rejected
``raid_gnt_id``      out  64     clk       the update's id, echoed
``raid_gnt_tag``     out  128    clk       grant tag, 0 on a reject
``raid_rp_valid``    out  4      clk       replay beat valid
``raid_rp_ready``    in   4      clk       replay beat accepted
``raid_rp_data``     out  512    clk       replay beat
``raid_rp_last``     out  4      clk       last beat of a replayed record
``cpl_valid``        in   1      clk       token valid, no ready
``cpl_token``        in   32     clk       completion token
``nv_awvalid``       out  1      clk       AXI write address valid
``nv_awready``       in   1      clk       AXI write address ready
``nv_awid``          out  4      clk       always 0
``nv_awaddr``        out  32     clk       byte address
``nv_awlen``         out  8      clk       beats minus one
``nv_awsize``        out  3      clk       always 3'b100 (16 bytes)
``nv_awburst``       out  2      clk       always 2'b01 (INCR)
``nv_awcache``       out  4      clk       always 4'b0000 (non-bufferable)
``nv_awprot``        out  3      clk       always 0
``nv_wvalid``        out  1      clk       write data valid
``nv_wready``        in   1      clk       write data ready
``nv_wdata``         out  128    clk       write data
``nv_wstrb``         out  16     clk       always all ones
``nv_wlast``         out  1      clk       last beat of a burst
``nv_bvalid``        in   1      clk       write response valid
``nv_bready``        out  1      clk       write response ready
``nv_bid``           in   4      clk       ignored
``nv_bresp``         in   2      clk       write response
``nv_arvalid``       out  1      clk       AXI read address valid
``nv_arready``       in   1      clk       AXI read address ready
``nv_arid``          out  4      clk       always 0
``nv_araddr``        out  32     clk       byte address
``nv_arlen``         out  8      clk       beats minus one
``nv_arsize``        out  3      clk       always 3'b100
``nv_arburst``       out  2      clk       always 2'b01
``nv_arcache``       out  4      clk       always 0
``nv_arprot``        out  3      clk       always 0
``nv_rvalid``        in   1      clk       read data valid
``nv_rready``        out  1      clk       read data ready
``nv_rid``           in   4      clk       ignored
``nv_rdata``         in   128    clk       read data
``nv_rresp``         in   2      clk       read response
``nv_rlast``         in   1      clk       last beat of a burst
``dma_in_data``      in   256    dma_clk   pass-through data
``dma_in_side``      in   32     dma_clk   pass-through sideband
``dma_out_data``     out  256    dma_clk   ``dma_in_data`` two stages later
``dma_out_side``     out  32     dma_clk   ``dma_in_side`` two stages later
``ring_in_valid``    in   1      ring_clk  ring packet valid
``ring_in_data``     in   48     ring_clk  ring packet
``ring_out_valid``   out  1      ring_clk  ring packet valid
``ring_out_data``    out  48     ring_clk  ring packet
===================  ===  =====  ========  ===============================================================

====================
2 Ports of plj_slice
====================

The slice's ports toward the engine carry the same rules as slice i's share of the top's ``raid_*`` ports,
and are listed below.

===================  ===  =====  ========  ===============================================
Port                 Dir  Width  Clock     Description
===================  ===  =====  ========  ===============================================
``clk``              in   1                core clock
``rst_n``            in   1                core reset
``ring_clk``         in   1                ring clock
``ring_rst_n``       in   1                ring reset
``test_mode``        in   1                scan test mode
``scan_en``          in   1                scan shift enable
``scan_in``          in   4      scan_clk  chain inputs
``scan_out``         out  4      scan_clk  chain outputs, 0 in the RTL
``raid_in_valid``    in   1      clk       ingress beat valid
``raid_in_ready``    out  1      clk       ingress beat accepted
``raid_in_data``     in   128    clk       ingress beat
``raid_gnt_valid``   out  1      clk       grant or reject pulse
``raid_gnt_reject``  out  1      clk       1 = reject
``raid_gnt_id``      out  16     clk       echoed id
``raid_gnt_tag``     out  32     clk       grant tag
``raid_rp_valid``    out  1      clk       replay beat valid
``raid_rp_ready``    in   1      clk       replay beat accepted
``raid_rp_data``     out  128    clk       replay beat
``raid_rp_last``     out  1      clk       last beat of a replayed record
``ring_in_valid``    in   1      ring_clk  from the previous node (west)
``ring_in_data``     in   48     ring_clk
``ring_out_valid``   out  1      ring_clk  to the next node (east)
``ring_out_data``    out  48     ring_clk
===================  ===  =====  ========  ===============================================

The ports toward the top are all on ``clk``. Every output among them is driven by a register, and every
input except ``seq_data_ready`` is registered at the slice port before use. ``seq_data_ready``, like
``raid_rp_ready`` toward the engine, is used in the cycle it arrives. The ports are listed below.

=====================  ===  =====  ====================================================================
Port                   Dir  Width  Description
=====================  ===  =====  ====================================================================
``slice_id``           in   2      static slice index, tied at the top
``seq_open``           in   1      1 = the ingress may open (replay done, no fatal error)
``seq_req_valid``      out  1      sequencer request, held until ``seq_ack_valid``
``seq_req_replay``     out  1      1 = replayed record, index entry only, no NV write
``seq_req_slot``       out  5      slot
``seq_req_desc``       out  56     descriptor bits [55:0]
``seq_req_id``         out  16     id
``seq_req_crc``        out  32     data CRC
``seq_ack_valid``      in   1      pulse, request taken
``seq_ack_index``      in   9      index entry
``seq_ack_gen``        in   1      generation
``seq_ack_epoch``      in   4      epoch
``seq_rd_valid``       in   1      pulse, stream the record held for ``seq_rd_slot``
``seq_rd_slot``        in   5      slot
``seq_data_valid``     out  1      delta beat valid
``seq_data_ready``     in   1      delta beat accepted
``seq_data``           out  128    delta beat
``seq_data_last``      out  1      last delta beat of the record
``seq_durable_valid``  in   1      pulse, the record of ``seq_durable_slot`` is durable
``seq_durable_slot``   in   5      slot
``cpl_free_valid``     in   1      free request from the tracker
``cpl_free_slot``      in   5      slot to check
``cpl_free_index``     in   9      token's index entry
``cpl_free_gen``       in   1      token's generation
``cpl_free_epoch``     in   4      token's epoch
``cpl_retire_valid``   out  1      retire notice
``cpl_retire_index``   out  9      index entry of the retired slot
``cpl_marker_done``    in   1      pulse to every slice, the marker of ``cpl_marker_index`` is durable
``cpl_marker_index``   in   9      index entry whose marker is durable
``rp_in_valid``        in   1      replay beat from the walker
``rp_in_ready``        out  1      replay beat accepted
``rp_in_data``         in   128    beat 0 in descriptor layout with the id in [79:64], then delta beats
``rp_in_last``         in   1      last beat
``rp_in_end_valid``    in   1      pulse after the last beat, with ``rp_in_keep``
``rp_in_keep``         in   1      1 = CRC good, enter the record, 0 = drop it
=====================  ===  =====  ====================================================================

=========
3 Ingress
=========

An update is one descriptor beat followed by 2L data beats in the order old beat 0, new beat 0, old beat 1,
new beat 1 and so on, where L = len_m1 + 1. The engine sends each update to the slice whose index is the
stripe modulo 4. The descriptor beat is laid out as follows.

==========  ==========  ====================================================================
Bits        Field       Meaning
==========  ==========  ====================================================================
[31:0]      stripe      stripe number
[35:32]     chunk       data chunk of the stripe, informational
[39:36]     children    child drive writes (tokens) expected, 1 to 15
[47:40]     offset      first 16-byte beat within the 4 KiB chunk, 0 to 255
[55:48]     len_m1      beats minus one, 0 to 255
[63:56]     reserved    ignored
[79:64]     id          engine's update id, echoed in the grant
[127:80]    reserved    ignored
==========  ==========  ====================================================================

A descriptor is rejected when stripe[1:0] differs from the slice index, children is 0, or offset + len_m1
exceeds 255. Its 2L data beats are still accepted and dropped. The slice then pulses ``raid_gnt_valid``
with ``raid_gnt_reject`` = 1, the id echoed and a tag of 0, and increments its rejected-descriptor counter.
No slot or buffer is used.

``raid_in_ready`` is 0 while the slice is in reset, and while the ingress is closed, which is from every
core reset until the replay completes and after a fatal write error. It is also 0 at a descriptor beat while
no slot or no buffer is free or the open-table pipeline is busy. Data beats can see ready low too, so a
testbench must not assume any ready pattern.

=================
4 Grants and tags
=================

A grant is a one-cycle pulse of ``raid_gnt_valid`` with ``raid_gnt_reject`` = 0, the update's id and its tag.
There is no ready. A slice issues at most one grant or reject per cycle. While ``raid_gnt_valid`` is 0,
``raid_gnt_id`` holds 0 or the id of a replayed record of that slice that is still open, and carries no
meaning. The grant for an update follows only
when its record is durable and every older overlapping update of the slice has retired with its marker
durable. The grant therefore follows the OKAY of every such predecessor's marker. The tag, also used by
tokens and replayed records, is laid out as follows.

=========  ==========  ================================================================
Bits       Field       Meaning
=========  ==========  ================================================================
[1:0]      slice       owning slice
[6:2]      slot        open-table slot
[15:7]     index       journal index entry
[16]       gen         generation, bit 9 of the index allocation count
[20:17]    epoch       low four bits of the session
[31:21]    zero        0 in grants and replayed records, ignored in tokens
=========  ==========  ================================================================

========
5 Tokens
========

Each child drive write returns exactly one token carrying the tag of its update. ``cpl_valid`` marks a token
for one cycle. Tokens arrive at most one per cycle, for any slice, and are never stalled.

The top reads the token's index entry and sends a free request to the slice named in the entry. If the entry
is uncorrectable, the request goes to the slice named in the token. The slice acts on it only when the slot
is granted and its stored index, generation and epoch equal the token's. Otherwise the token is dropped and
that slice's dropped-token counter increments. On a match the slot's remaining count decrements. When it
reaches 0 the slot leaves the granted state and matches no further token, which takes place at the sixth
rising edge of ``clk`` counted from the edge that samples the token. The slot is released for a new update
once the top reports its marker durable.

The top's index counters count only the tracker's reads for tokens. A single-bit error increments the
corrected counter and a double-bit error the uncorrectable counter. Reads of the index by the sequencer and
the walker are corrected in the same way but not counted.

Tokens presented while the top is in reset are ignored and counted nowhere. Once it has left reset, every
token either matches a granted slot or increments exactly one slice's dropped-token counter.

==================
6 Replayed records
==================

A replayed record appears on the slice's ``raid_rp_*`` port as a valid/ready stream of L + 1 beats, with
``raid_rp_last`` on the last. Beats 1 to L are the delta beats (old XOR new). Beat 0 is laid out as follows.

==========  ===============================================
Bits        Field
==========  ===============================================
[63:0]      descriptor bits [63:0] as stored in the record
[79:64]     id
[95:80]     zero
[127:96]    the new grant tag
==========  ===============================================

A replayed record is presented only when its wait row is empty, as for a grant. Its slot is granted at the
edge at which the open table picks it for presentation, whether or not beat 0 has been taken. When that is
edge n, ``raid_rp_valid`` is first 1 for beat 0 in the cycle after edge n + 2. The record retires through
tokens like any granted record. The engine must finish the child writes of a presented record without waiting
for a later presentation.

=========
7 NV port
=========

The NV port is an AXI4 master with 128-bit data and 32-bit addresses. Its fixed fields are given in
section 1. Every burst is INCR, at most 256 beats long, and never crosses a 4 KiB boundary. The W beats
follow the order of their AW transfers. Any response other than OKAY is an error.

The writes are jobs of three kinds. The W beats of a job are sent together, never interleaved with another
job's, and in the order of the AW transfers. Up to five jobs, three of them records at most, can have their AW
transfers issued ahead of their W beats: four picked jobs and the one whose last W beat waits for
``nv_wready``.

===========  ==================================================  ===========================
Job          Address and length                                  Data
===========  ==================================================  ===========================
Record       A, 2 + L beats, a new burst at each 4 KiB boundary  beat 0, beat 1, delta beats
Marker       NV_MARKER_BASE + (seq mod 1024) x 16, one beat      marker of the retired entry
Tail record  NV_TAIL_ADDR, one beat                              tail record
===========  ==================================================  ===========================

The next job is picked in this order: the pending tail record, then a marker, then a record, with rewrites
before new records. The order is decided when the job is picked. At most one tail-record write is
outstanding. A failed job is rewritten whole at the same addresses up to RETRY_LIMIT times, and the error
then becomes final as given in the datasheet, section 3.3. B responses return in issue order because every
write has ID 0 and is non-bufferable. The number of writes outstanding is not specified, and the NV buffer
may delay its responses.

Reads are made only during replay, of the tail record, record headers, marker slots and delta beats, split at
4 KiB boundaries. ``nv_rready`` is 0 in the cycle after each beat taken, so a read takes at least two cycles
per beat. A read that gets an error response on any beat is read again whole. ``nv_bready`` and ``nv_rready``
can be held low, and the NV buffer must not depend on either being 1.

While ``rst_n`` is asserted, ``nv_awvalid``, ``nv_wvalid``, ``nv_arvalid``, ``nv_bready`` and ``nv_rready``
are 0. The NV buffer's AXI port must be reset by the same ``rst_n``.

=================
8 Slice transfers
=================

The transfers between a slice and the top follow the rules below.

=====================  =============================================================================
Transfer               Rule
=====================  =============================================================================
Sequencer request      ``seq_req_*`` held until the ``seq_ack_valid`` pulse, which carries the tag
                       fields. ``seq_req_valid`` stays 1 for one cycle after the pulse, because the
                       slice registers the acknowledge, and the sequencer ignores that slice's request
                       for three cycles after the pulse. One request at a time per slice. Round robin
                       among the slices.
Record stream          after a ``seq_rd_valid`` pulse the slice streams the slot's delta beats on
                       ``seq_data_*`` (valid/ready), ``seq_data_last`` on the last. A record can be
                       streamed again for a rewrite.
Durable notice         ``seq_durable_valid`` pulse with the slot, in sequence order over all slices.
                       None is sent for a replayed record, which is durable at its acknowledge.
Free request           ``cpl_free_valid`` pulse with slot, index, generation and epoch
Retire notice          ``cpl_retire_valid`` pulse with the index, from the edge at which the last token
                       moves the slot to the retiring state
Marker done            ``cpl_marker_done`` pulse with ``cpl_marker_index`` to every slice, one per
                       retire notice, in any order. The slice whose retiring slot holds that index
                       entry frees the slot, and the other slices ignore the pulse.
Replay input           ``rp_in_*`` valid/ready stream of L + 1 beats, then one ``rp_in_end_valid``
                       pulse with ``rp_in_keep``
=====================  =============================================================================

===============
9 Register ring
===============

A ring packet is 48 bits wide and is laid out as follows.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
[47]       response    0 = request, 1 = response
[46]       write       1 = write, 0 = read
[45:43]    node        0 = top, 1 to 4 = slice 0 to 3
[42]       error       1 = the node's core logic was in reset
[41:40]    zero
[39:32]    address     register address
[31:0]     data        write data, or read data in a response
=========  ==========  ========================================================

A packet is one cycle of ``ring_in_valid``. It passes from ``ring_in`` to the top node, slices 0 to 3 and the
top's return register to ``ring_out``, one ``ring_clk`` register stage per node. A node forwards a response,
or a request for another node, unchanged. A request for the node is held while the access is made in the
``clk`` domain and is then forwarded as a response carrying the read value, or the written data for a write.
The node sees its core logic in reset two ``ring_clk`` edges after ``rst_n`` is asserted, and it counts the
edges at which it holds a request while it sees the core in reset. If the core leaves reset before the count
reaches seven, the access is made as usual. An access that the core makes as it leaves reset may be made a
second time before it is answered. No register changes on the second access. At seven the response leaves at
the next edge with error = 1 and data 0. A request that arrives while the core is in reset is therefore
answered at the eighth ``ring_clk`` edge after it is taken, and one that is held when the core enters reset at
the tenth edge after ``rst_n`` is asserted. An access that the core made before its reset is answered with its
value. A write answered with error = 1 was not made. A ring reset alone leaves the core's state as seen by the
node, so the first request after it is served as usual. A request for node 5, 6 or 7 returns unchanged with
response = 0.

The host must have at most one packet on the ring, and sends the next after the previous one has returned on
``ring_out``. Unknown addresses read 0, and writes to them or to read-only registers are ignored. The time an
access takes is not specified.

============
10 Registers
============

Counters are 32 bits and saturate at 0xFFFF_FFFF. Every register that is not a constant is cleared by
``rst_n``. The top's registers (node 0) are listed below.

=======  ==================  ======  ==================================================================
Address  Name                Access  Contents
=======  ==================  ======  ==================================================================
0x00     id                  RO      0x504C_4A31
0x01     control             W       1 in bit 0 starts the replay in the need-replay state, reads 0
0x02     status              RO      bit 0 ingress open, bit 1 replay busy, bit 2 fatal write error,
                                     bit 3 replay read error, bit 4 need replay
0x03     index_uncorrected   RO      uncorrectable index reads by the tracker
0x04     index_corrected     RO      corrected index reads by the tracker
0x05     head_tail           RO      [9:0] head {gen, index}, [25:16] tail {gen, index}
0x06     next_seq            RO      seq of the next new record
0x07     session             RO      current session
0x08     write_retries       RO      rewrites of records, markers and tail records
0x09     replayed            RO      records entered in slices by the replay
0x0A     corrupt_skipped     RO      corrupted records skipped by the replay
0x0B     last_corrupt_seq    RO      seq of the last corrupted record skipped
0x0C     index_inject        RW      [1:0] flip data bits 0 and 1 of the next index entry written,
                                     cleared when applied, reads the bits still pending
=======  ==================  ======  ==================================================================

After ``rst_n`` the status reads 0x10. Starting the replay clears bit 4 and sets bit 1. At the end of the
journal bit 1 clears and bit 0 sets. A replay read error clears bit 1 and sets bit 3. A fatal write error, or
an uncorrectable index read for a marker, sets bit 2 and clears bit 0. During a replay only a final error of
the new session's own tail record stops the replay at once and clears bit 1. Once that tail record is OKAY,
such an error does not stop the walk. Every later record is still read and entered, and is presented once its
wait row is empty. Bit 1 stays set until the end of the journal, so the status reads 0x06 and then 0x04. Bits
2 and 3 hold until ``rst_n``. After a replay read error of the tail record, the session register's value is
free. A flip of one bit by 0x0C gives a corrected entry and a flip of both an uncorrectable one.

Each slice's registers (node i + 1) are listed below.

=======  ==================  ======  ==================================================================
Address  Name                Access  Contents
=======  ==================  ======  ==================================================================
0x00     slice_id            RO      slice index, 0 to 3
0x01     open_valid          RO      slots allocated and not yet freed, retiring slots included
0x02     rejected            RO      rejected descriptors
0x03     dropped_tokens      RO      dropped tokens
0x04     journaled           RO      new records made durable (replayed records not included)
0x05     grants              RO      grants issued (rejects not included)
0x06     replay_presented    RO      replayed records presented, counted at the last beat
=======  ==================  ======  ==================================================================

===============
11 Pass-through
===============

``dma_out_data`` and ``dma_out_side`` equal ``dma_in_data`` and ``dma_in_side`` delayed by exactly two
rising edges of ``dma_clk``. There is no handshake.

=====================
12 Requests that meet
=====================

The outcome where two requests meet on one address or resource is given below. Where the order is free, a
testbench must accept either.

==============================  ==========================================================================
Case                            Outcome
==============================  ==========================================================================
Overlapping updates, one slice  both are journaled. The later is granted after the earlier has retired and
                                its marker is durable, so overlapping updates are granted in acceptance
                                order.
Non-overlapping updates         the grant order is free
Old data of an overlap          the engine must follow the old-data rule J4, the block does not check it
Free during compare or stall    the new entry does not wait on the freed slot
Free on the allocating edge     the column clear wins, and the new row has no bit for that slot
Choice of slot                  which free slot an update takes is free
Token and index user            the token wins and keeps its 6-edge latency, the sequencer and the walker
                                wait for a free cycle
Grant and reject together       one waits a cycle, the order is free
Token before its grant          dropped and counted when its sixth edge (section 5) comes before the edge
                                at which ``raid_gnt_valid`` rises, or for a replayed record no later than
                                the edge of its pick (section 6)
Token for a reused slot         dropped and counted, no live slot changes
Retire notices together         all are taken in the same cycle
Several pending markers         written oldest first from the index tail (Datasheet, section 3.1), each
                                broadcast to every slice when durable
Write jobs due together         tail record first, then marker, then record
B error on record N             later records are written but none becomes durable until the rewrite of N
                                returns OKAY
Counter read as it changes      the value may or may not include that event
Control write in traffic        ignored unless the top is in the need-replay state
Second start of replay          ignored
index_inject in traffic         applies to the next index entry written after the write takes effect,
                                which may be a replayed record's
Ring access in core reset       answered with error = 1 and data 0
Update over replayed record     waits for the replayed record to retire and its marker to be durable, as
                                for any overlap
Replayed records, one slice     overlapping ones are presented in NV order, others in any order
Markers and replay reads        the order between them is free
==============================  ==========================================================================

=========
13 Resets
=========

Each level leaves reset at the second rising edge of its clock after the reset pin is released. The first
transfer it takes, the access in the first cycle after the reset, is the one sampled at the third edge. No
port accepts a transfer while the logic behind it is in reset. The behaviour of each reset alone at the
ports is given below.

==============  ================================================  ======================================
Reset           Ports while asserted                              After release
==============  ================================================  ======================================
``rst_n``       ``raid_in_ready``, ``raid_gnt_valid``,            ingress closed, status 0x10, tokens
                ``raid_rp_valid`` and the AXI handshakes of       tag checked, a replay must be started
                section 7 are 0, tokens are ignored, ring         over the ring
                requests get error responses
``dma_rst_n``   ``dma_out_*`` is 0                                ``dma_in_*`` sampled at the third edge
                                                                  is on ``dma_out_*`` after the fourth
``ring_rst_n``  ``ring_out_valid`` is 0, a packet on the ring is  a packet sampled at the third edge is
                lost                                              carried
==============  ================================================  ======================================

A reset of one domain leaves the others running. A core reset does not disturb the pass-through or the ring
nodes' ring-side logic, and a DMA or ring reset does not disturb the journal.
