.. =============================================================================
.. specification.rst : Leeway-PLJ datasheet
.. =============================================================================

#######################################
Leeway-PLJ Parity-Log Journal Datasheet
#######################################

========
1 Design
========

Leeway-PLJ is the parity-log write-hole journal of a RAID-on-chip storage controller, built on IHP SG13G2.
Before the RAID engine starts a parity read-modify-write, the block writes an intent record and the delta
of the old and new data (old XOR new) to a nonvolatile (NV) buffer. The engine is granted its write only
once that record is durable. Every child drive write of the update returns a completion token, and when
the last one arrives the entry retires and a retire marker is written to the NV buffer. The entry's slot is
reused only after that marker is durable. After a power loss the block reads the journal back and presents
every record that was not retired to the engine again.

The block is one top level, ``plj_top``, holding four identical hardened slices, ``plj_slice``
(instances ``u_slice0`` to ``u_slice3``). Slice *i* owns the stripes whose number modulo 4 is *i*. The top
holds the commit sequencer, the AXI4 master to the NV buffer, the completion tracker, the journal index and
the walker that retires and replays entries. It also carries the host DMA bus from west to east through two
register stages on its own clock. A register ring on a 20 MHz clock threads the top and the slices. Ports,
registers and transfer rules are given in the Leeway-PLJ Interface document.

The design parameters below are held in ``rtl/plj_pkg.sv``.

================  =============  ==========================================================================
Parameter         Value          Meaning
================  =============  ==========================================================================
SLICES            4              slices
OPEN_ENTRIES      22             open entries per slice (20 to 32 allowed, set in section 9), slot width 5
INDEX_ENTRIES     512            journal index entries, index width 9, plus a generation bit
BEAT              128            data beat width in bits (16 bytes)
MAX_BEATS         256            delta beats per update (4 KiB)
RETRY_LIMIT       3              rewrites of a failed write job, or re-reads of a failed read, before the
                                 error is final
NV_TAIL_ADDR      0x0000_0000    tail record, one beat
NV_MARKER_BASE    0x0000_4000    retire markers, 1024 slots of 16 bytes
NV_RING_BASE      0x0010_0000    start of the journal ring
NV_RING_BYTES     0x0040_0000    size of the journal ring (4 MiB)
MAX_RECORD_BYTES  4128           largest record, 2 intent beats and 256 delta beats
================  =============  ==========================================================================

=====================
2 Units and pipelines
=====================

2.1 Slice
---------

The slice contains the following units.

====================  ===================================================================================
Unit                  Function
====================  ===================================================================================
``plj_ingress``       valid/ready ingress, descriptor checks, reject path
``plj_open_table``    open entries, overlap compare, 22 x 22 wait matrix, retiring guard, grant pick
``plj_delta``         XOR of each old and new beat pair, 128-bit parallel CRC-32C
``plj_delta_buffer``  two record buffers of 256 x 128 bits, each a pair of 256x64 SRAMs (bits 63:0 and
                      127:64)
``plj_slice_commit``  sequencer request, record stream to the top, durable notice, grant
``plj_replay_out``    presentation of replayed records to the engine
``plj_ring_node``     register ring node and its crossing into ``clk``
``plj_slice_regs``    slice registers
====================  ===================================================================================

An update arrives as a descriptor beat followed by 2L data beats, old beat 0, new beat 0, old beat 1 and so
on, where L is 1 to 256. The ingress checks the descriptor and passes it to the open table. Its two stages
work as follows. Stage C compares the update with every valid entry and registers the match vector. Stage A
takes a free slot and writes the entry with its wait row, which is the match vector after the masking of
rule J2 (section 3.2). Stage A stalls while no slot is free. The next descriptor can arrive no earlier than
three cycles later (after old beat 0 and new beat 0), and it always compares against the entry
just written.

Each old and new pair is combined by ``plj_delta`` into one delta beat, which is written to the filling
buffer at its beat address while the data CRC is accumulated. One buffer fills from the ingress while the
other drains to the NV port or holds a replayed record. When the last delta beat is written the record is
complete and ``plj_slice_commit`` asks the top's sequencer for an index entry. The buffer is freed when the
top reports the record durable. The grant follows once the record is durable and the entry's wait row is
empty. One pick per cycle serves grants and replay presentations, and a presentation goes first.

Every input from the top is registered at the slice port before use, except ``seq_data_ready``. That
ready, and ``raid_rp_ready`` from the engine, are used in the cycle they arrive, because a valid/ready
transfer takes place at the edge where both are 1, and a ready seen one cycle late would miss or repeat
beats. Both streams leave the delta buffer through a skid register, so the ready reaches only the output
stage.

2.2 Top
-------

The top contains the following units.

=====================  ==================================================================================
Unit                   Function
=====================  ==================================================================================
``plj_commit_seq``     round robin over the slices, sequence numbers, index and NV space allocation,
                       durable watermark
``plj_axi_master``     128-bit AXI4 master for records, retire markers, tail records and replay reads
``plj_cpl_tracker``    token port register, index read, SEC-DED, free request to the owning slice
``plj_journal_index``  512 entries of 128 bits, (128,120) SEC-DED, two 512x64 SRAMs, port arbitration
``plj_walker``         retired and marker-pending vectors, retire markers, tail record, replay
``plj_dma_pipe``       288-bit pass-through, two register stages on ``dma_clk``
``plj_ring_node``      register ring node and its crossing into ``clk``
``plj_top_regs``       top registers
=====================  ==================================================================================

The sequencer serves one slice request at a time in round-robin order. It assigns the index entry at the
head, the next sequence number, the NV address and the epoch, writes the index entry and acknowledges the
slice. A slice's request line stays high for one cycle after the acknowledge, so that slice is passed over
for three cycles after it is served. The sequencer then asks the slice to stream the record's delta beats,
and the AXI master writes the record. The record queue holds two new records from their acknowledge until
they are durable, and a new request waits while it is full. The durable watermark advances over records in
sequence order as their B responses return.

The index has one port. The completion tracker has first claim on it to keep the token pipeline from
stalling. The sequencer and the walker use the cycles the tracker leaves free. Per 4 KiB update the port
carries one sequencer write, one tracker read per child write (15 at most) and a few walker reads, which is
under 20 of the 265 cycles that the update takes at full rate (section 9).

==================
3 Journal protocol
==================

3.1 Normal operation
--------------------

An update goes through the following steps.

1. The ingress accepts the descriptor, and the open table allocates a slot with its wait row (section 2.1).
2. The delta beats fill a buffer and the data CRC is accumulated.
3. The slice requests the sequencer with its slot, descriptor, id and data CRC. The sequencer allocates an
   index entry, a sequence number (seq) and the NV address, writes the index entry, and returns the index,
   generation and epoch, which the slice keeps as the entry's tag. A slice's records take sequence numbers
   in the order in which its descriptors were accepted.
4. The top asks the slice for the record's delta beats and writes the record (section 4) as INCR bursts
   that are split at every 4 KiB boundary. Every write uses AXI ID 0 and AWCACHE 0000, which makes B responses
   return in issue order.
5. The record becomes durable when it and every earlier record have all their B responses OKAY. The top
   then notifies the owning slice, which frees the record's buffer.
6. The slice grants the update when the record is durable and its wait row is empty. The grant carries the
   tag, which the engine returns in every child write's token.
7. Every token is checked against the slot's tag. The last expected token moves the slot from the granted
   to the retiring state, and the slice sends a retire notice with the index entry to the top. A retiring
   slot matches no further token, but it stays valid for the overlap compare and keeps its column in the
   wait matrix.
8. The top sets the entry's marker-pending bit. The walker takes the first pending index at or after the
   index tail, wrapping at the end of the index, so the oldest retired entry goes first. It reads the
   entry's seq and session from the index, builds the retire marker and queues it, which clears the pending
   bit. The queue holds two markers until their responses, so a marker does not wait for the response to
   the one before it while records stream. On a marker's OKAY the walker marks the entry retired and
   broadcasts ``cpl_marker_done`` with the index entry to every slice.
9. The retiring slot whose index entry equals ``cpl_marker_index`` frees. Its valid bit and its column
   in every row clear on the same edge, and the slot can be allocated again.
10. The walker advances the index tail, one entry per cycle, over entries whose marker is durable. It then
    writes the tail record with the NV address and seq of the entry at the tail. On that write's OKAY the
    entries behind the new tail are released to the sequencer.

When the tail reaches the head, every entry has retired and there is no entry at the tail. The tail record
then names the newest retired record, which is the entry just before the tail, and the entries up to and
including it are released on the OKAY. Replay skips that record by its marker and takes its session, so a
stale record behind it fails the session check. A tail record naming the head would start the next replay
with no earlier session to compare against, and the protocol model showed that a later replay could then
pick up a record that an earlier replay had discarded (section 3.7). Before any entry has retired since the
replay, the tail record keeps the tail that the replay read.

The retired vector is kept toggle-coded. An entry's bit flips when its marker is durable, and the tail
advances while the bit at the tail differs from the tail's generation bit. The tail therefore passes an
entry without clearing its bit, and the bit reads as "retired and marker durable" in every generation.
An index entry is released to the sequencer only after the tail has passed it, so it is unique among the
live slots of all slices, and a marker-done frees at most one slot.

The write jobs are records, markers and tail records, and a record is split into bursts at 4 KiB boundaries.
The W beats of one job are never interleaved with another's. The next job is picked in this order: tail
record, then markers, then records, with rewrites ahead of new records. The order is decided when a job is
picked, and up to five jobs (three records at most) can be ahead of their W beats, four picked jobs and the
one whose last W beat waits for ``nv_wready``, so the W channel does not idle between jobs. At most one
tail-record write is outstanding. A tail that advances meanwhile is written after it.

3.2 Rules
---------

The rules below close the failing cases of the design review. Each is tagged with its case in the
Leeway-PLJ Design Review document.

J1 (DR-07)
   Two updates overlap when their stripes are equal and their beat ranges [offset, offset + len_m1] intersect,
   whichever data chunk they write, because both change the same parity bytes. An overlapping update is
   journaled at once, and its grant waits until every older overlapping entry has retired and its marker is
   durable (J12).

J2 (DR-01)
   The match vector held between stage C and stage A is masked by every free that happens while it is held,
   stall cycles and the free on the allocating edge included. A free here is the release of a retiring slot
   by its marker-done. A column clear wins over a row write on the same edge, and an entry never waits on its
   own slot. A wait bit may point only at a valid older entry, which an assertion in the RTL checks.

J3 (DR-02)
   A record is durable only when every B response of it and of every earlier record is OKAY.

J4 (R2-1)
   The engine must present as old data the bytes as they stand after every earlier accepted update, including
   updates that are accepted but not yet granted. The block does not check this.

J5 (DR-03)
   A write job that gets an error response is rewritten at the same addresses, up to RETRY_LIMIT times. Later
   records are still written but do not become durable. A read error during replay is retried in the same way
   and then reported, and it is never taken as the end of the journal.

J6 (DR-04)
   The grant tag holds slice, slot, index entry, generation and epoch. A slice acts on a token only when the
   slot is granted and its stored index, generation and epoch equal the token's. Any other token is dropped
   and counted. After an uncorrectable index read the token's own slice and slot fields route it, and the tag
   check decides.

J7 (DR-05)
   The NV buffer's AXI port is reset by ``rst_n``. Every core reset is treated as a power loss, and the
   ingress stays closed after it until a replay has run.

J8 (DR-06)
   Every replayed record re-enters its slice in NV order, takes a slot through the overlap check and a new
   index entry that points at its existing NV record, is presented with a grant tag and retires through the
   token path. The ingress opens only when every record has been entered.

J9 (DR-08)
   When the last token of a slot is checked, the slice sends a retire notice with the index entry. The top
   records it in a 512-bit marker-pending vector and, once the marker is durable, in a 512-bit retired
   vector. Both are kept in flops.

J10 (R2-2)
   Index entries, and the NV space of their records, are released to the sequencer only on the OKAY of the
   tail-record write that moves past them.

J11 (R2-3)
   Every record carries the session number. Each replay increments the session and writes it in the tail
   record, and replay ends at a record whose session is below the previous record's.

J12 (R2-4)
   A marker is written for every retirement. A retiring slot stays valid for the overlap compare and keeps
   its column in the wait matrix until its own marker is durable, and only then frees. A grant or a replay
   presentation needs a durable record and an empty wait row. An overlapping successor is therefore granted
   only after the markers of its predecessors are durable, whether it arrived before or after their last
   token.

J13 (R2-5)
   The epoch is the low four bits of the new session, and the tail record holding that session has returned
   OKAY before any replayed record is presented.

J14 (R2-6)
   Every record carries a header CRC and a watermark. A record whose data CRC fails is skipped and counted
   when a chain of valid headers with consecutive sequence numbers leads from it to a record whose watermark
   is above the failed seq. Otherwise it is the end of the journal.

3.3 Write errors
----------------

A B response of SLVERR or DECERR marks the whole job failed. For a record, the top asks the slice to stream it
again, and all its bursts are rewritten at the same addresses. A rewrite carries the watermark at its own
issue and the header CRC over it. Its other beats are those of the first attempt. The buffer stays held until
the record is durable. Markers and tail records are rewritten the same way. The write-retry counter counts
each rewrite.

The error is final at the first error response of the last rewrite that RETRY_LIMIT allows, without waiting
for the rest of that attempt's bursts. The top sets the fatal write error status bit, and the ingress of
every slice closes within three cycles of that response, and the sequencer acknowledges no new record. What
follows depends on the kind of job that failed:

- Record. Neither it nor any later record becomes durable or is granted. Records that were durable before it
  are still granted in turn, and markers and tail records are still written.
- Marker. No marker is issued after it. Markers already issued to the NV port are still completed. Records
  already acknowledged are still written and granted unless they wait on a retiring slot, which stays
  retiring. Every entry that retires from then on has no marker, so it is replayed after the next core reset
  (section 3.6). Tail records are still written.
- Tail record. No further tail record is written and no index entry is released. Markers and records
  already acknowledged are still written and granted.

Tokens are still checked. Only a core reset followed by a replay recovers. Granted records are safe, because
each was durable before its grant.

An uncorrectable index read for a marker leaves the walker without the seq and session to write. The walker
then sets the fatal write error status, closes the ingress in the same way and writes no marker. It still
broadcasts the marker-done for that index, so that no slot stays in the retiring state.

3.4 Core reset and power loss
-----------------------------

A core reset (``rst_n``) is handled as a power loss. Every core register clears, every handshake output to
the engine and the NV port is 0, and tokens that arrive during the reset are ignored. The NV buffer's port
is reset with it, and no burst or response crosses the reset. Head, sequence number and NV pointer are
restored only by replay. After every core reset the ingress is closed and the top waits in the
need-replay state.

3.5 Replay
----------

The host starts the replay by writing 1 to bit 0 of the top's control register. The write is ignored in any
state other than need-replay. Replay runs as follows.

1. The walker reads the tail record. A tail record whose CRC fails (a blank NV buffer) reads as tail address
   NV_RING_BASE, tail seq 0 and session 0.
2. The session is incremented and the epoch becomes its low four bits. The tail record is written with the
   same tail and the new session, and replay waits for its OKAY (rule J13). A final error of this write
   stops the replay.
3. Starting at the tail address and the tail seq, each record is taken in turn.

   a. Beats 0 and 1 are read. The journal ends at this record if the header CRC fails, the seq is not the
      expected one, the session is below the previous record's, the session is not below the new session,
      or the descriptor fails the ingress checks.
   b. The record's marker slot is read. A valid marker with the record's seq and session means the record
      was retired, and it is skipped.
   c. Otherwise beat 0 and the delta beats are streamed to the owning slice while the data CRC is computed.
      With a good CRC the slice enters the record through the open table and requests the sequencer with
      the replay flag set. The sequencer allocates an index entry that points at the existing record
      without writing NV. The record is durable at that acknowledge, and the slice gets no durable notice
      for it. The walker takes the next record only after the acknowledge.
   d. With a bad CRC the slice drops the buffered beats. The walker then reads only headers, from the next
      record address on, along a chain of valid headers with consecutive seq, until one has a watermark
      above the failed seq. If one is found, the failed record is counted, its seq is kept in a status
      register, and replay continues after it. If none is found, the journal ends.
   e. A read with an error response is retried up to RETRY_LIMIT times. An error inside a record that is
      being streamed to a slice ends the stream with keep 0, and the whole record is read and streamed
      again. After the last retry, replay stops with the replay read error status bit set, and the ingress
      stays closed until the next core reset.

   After each record that is replayed or skipped, the walker moves on to the next record address and the
   next seq.

4. At the end of the journal the sequencer's head takes the address and seq at which the journal ended,
   the index tail starts at the first replayed entry, and the ingress opens at every slice. A tail-record
   write is forced at this point. It names the first replayed record, or repeats the replay's tail when
   nothing was replayed. A final error after the new session's tail record is OKAY does not stop the walk.
   The ingress stays closed at its end.

Replay reads take one beat every two cycles, which keeps the read buffer to one register. Replayed records
are presented on the engine's replay port when their wait row is empty, the same rule as a grant, and
overlapping records are therefore presented in NV order. Markers of replayed records that retire are written
during replay. While replay runs, a tail-record write waits whenever the tail equals the head, because the
head is not yet known. The first new record follows the last valid one, and overwrites the torn end of the
journal.

3.6 Limitations
---------------

The design has the known weaknesses below.

- Tokens carry no child number. A duplicate token of an update with two or more child writes therefore
  counts the slot down twice, and can retire the record while a child write is still due.
- A corrupted record is recognized only when the watermark of a later record's header covers it. If a
  granted record is corrupted and no later header was issued, it is lost and the journal ends there.
- An uncorrectable index read for a marker makes the error final (section 3.3). No marker is written for
  that record, so it may be replayed after the next power loss although it had retired.
- After a marker's final error no marker is issued (section 3.3). Every entry that retires from then on,
  and every entry whose marker was not yet issued, is replayed after the next core reset although it had
  retired.
- The path of ``plj_replay_out`` that holds a record's end pulse while the open table cannot take it
  (``entry_pending``) cannot be reached from the top's ports. The bench cannot exercise it, and a mutant on
  it survives.
- The epoch has four bits, so a token held across 16 or more replays could match a slot again.

Six drawn mutants survive the bench, and are listed below as known weaknesses of the bench. The sign-off
mutant bars pass at every level with them (top 28 of 30 and 19 of 20, slice 30 of 30 and 17 of 20, run
R22). Top 104 and slice 99 were proved equivalent, slice 99 on a 13-entry version of the open table; the
other four are reasoned from the RTL.

=============  =====================  ===============================================  ==============================================
Mutant         Module, line           Change                                           Why no bench run catches it
=============  =====================  ===============================================  ==============================================
top 5          plj_replay_out, 120    ``entry_pending`` stuck at 0                     the held end pulse above is never needed from
                                                                                       the top's ports
top 9          plj_top_regs, 75       bit 28 of event counter 2 stuck at 0 in the      the counter wraps instead of saturating, which
                                      saturation compare                               shows only after 2^32 - 1 events, and the
                                                                                       bench may not preload it
top 104        plj_replay_out, 70     ``port_head`` not reset                          equivalent: rewritten every clock and read
                                                                                       only with the reset ``port_valid``
slice 97       plj_slice_commit, 80   load condition of ``seq_req_id`` stuck at 1      the grant identifier holds while a request
                                                                                       waits, so the reload takes the same value
slice 98       plj_open_table, 236    ``|free_slots`` stuck at 1 in ``alloc_fire``     an allocation arrives only after
                                                                                       ``accept_ok``, which needs a free slot
slice 99       plj_open_table, 313    children count of entry 12 not reset             equivalent: written at allocation before any
                                                                                       read
=============  =====================  ===============================================  ==============================================

3.7 Protocol models
-------------------

The ordering and replay protocol is model-checked in Murphi by ``make model``, which runs both models with
four threads and fails on any error, on a model that does not compile, or after 300 s. Each model is sized
at the smallest configuration at which requests collide. The models and their results are listed below.

=====================  ==================================================  ==================================
Model                  Size                                                Result
=====================  ==================================================  ==================================
``plj_messages.m``     2 slices of 2 slots, 3 updates, 4 index entries,    no error, 10,449,640 states in
                       3 sequence numbers, 4 epochs, RETRY_LIMIT 1, 2      127 s
                       write jobs outstanding, at most 2 faults drawn
                       from power losses, B errors, read errors and one
                       duplicate token
``plj_open_table.m``   2 slots, 3 updates on one stripe (the first and     no error, 164 states
                       second overlap, as do the second and third), one
                       duplicate token
=====================  ==================================================  ==================================

The message model covers the engine, the slices, the sequencer, the NV buffer, the drives and power loss.
It checks that every update holds one slot and every index entry names its owner, that an index entry is
not reused while it is owned or retiring, and that a token retires only the slot that owns it. It also
checks that no update is granted twice in a session, that no overlapping successor is granted before its
predecessor's marker is durable, that every granted record that has not retired is replayed, and that no
retired or discarded record is replayed. A state with no enabled rule other than the legal end states is a
deadlock.

The open-table model runs the pipeline one clock edge at a time, with durable notices, tokens and
marker-done pulses landing on any edge and stage A able to stall. It checks that a wait bit points only at
a valid older entry, that no entry waits on its own slot, that a retiring slot is valid and not granted,
that no slot is granted and freed on one edge, and that no entry is lost. Its liveness property requires
that every entry is granted and freed.

On the earlier protocol the models found the three counterexamples below, which are cases PM-1 to PM-3 of
the Leeway-PLJ Design Review. Each is closed in the design as built, and each is repeated by a bench run.

.. list-table::
   :header-rows: 1
   :widths: 50 32 18

   * - Counterexample
     - Closed by
     - Bench run
   * - Grant before an older marker was durable. The last token of update 0 freed its slot at once. That free masked the match bit of update 1, held between compare and allocate, and update 1 was granted before the marker of update 0 was durable (both models).
     - the retiring guard, which keeps the slot valid and its wait column until its marker is durable (J12)
     - ``test=overlap``, last token on the compare, allocate and stall cycles
   * - A discarded record replayed by a later replay. Record 0 never landed, so a replay ended there and discarded record 1. A new record took seq 0 and retired, and the tail record named the head (seq 1). The next replay started at seq 1 with no session to compare and replayed record 1 (message model).
     - the tail record names the newest retired record, whose session ends the next replay at the stale record (section 3.1)
     - ``test=review_cases``, case 7
   * - Self-wait from a free on the capture edge. A match vector registered on the edge of a free kept the freed slot's bit, and stage A wrote the entry into that slot waiting on itself (open-table model).
     - the match vector is also masked with the free of its own edge (J2)
     - ``test=overlap``

The models leave out the items below. The bench covers some of them.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Left out of the models
     - Bench run
   * - Index SEC-DED errors, and the marker-done after an uncorrectable entry
     - ``test=tokens``
   * - The tail-record write after every replay, which changes no outcome at these sizes and doubles the state count
     - ``test=review_cases``, case 7
   * - Ring wrap and marker-slot aliasing (one NV address per seq)
     - ``test=power_loss``
   * - Corruption of a durable record
     - ``test=review_cases``, case 6
   * - Generation wrap
     - ``test=review_cases``, case 2
   * - Epoch wrap
     - not covered
   * - Updates with several child writes, and their duplicate tokens
     - not covered (section 3.6)
   * - Liveness of the message model, whose liveness pass does not finish at this size
     - not covered, deadlock is checked

===================
4 NV journal format
===================

The NV buffer holds three regions, given by byte address on the AXI port.

============  ===========================  ===================================================
Region        Addresses                    Contents
============  ===========================  ===================================================
Tail record   0x0000_0000 to 0x0000_000F   one beat
Markers       0x0000_4000 to 0x0000_7FFF   1024 slots of one beat, slot = seq mod 1024
Journal ring  0x0010_0000 to 0x004F_FFFF   records, 16-byte aligned
============  ===========================  ===================================================

A record at address A has 2 + L beats. Its header is laid out as follows.

========  ===========  ==========================================================
Beat      Bits         Field
========  ===========  ==========================================================
0         [55:0]       descriptor bits [55:0]
0         [63:56]      zero
0         [95:64]      seq
0         [127:96]     session
1         [31:0]       watermark (every record with a lower seq was durable when
                       this record was issued)
1         [63:32]      data CRC over the L delta beats
1         [79:64]      id
1         [95:80]      zero
1         [127:96]     header CRC over beat 0 and bits [95:0] of beat 1
========  ===========  ==========================================================

Beats 2 to L + 1 are the delta beats in order. The next record starts at A + (2 + L) x 16. If fewer than
MAX_RECORD_BYTES remain between that address and the end of the ring, the next record starts at
NV_RING_BASE instead.

The tail record and the retire markers are single beats with the following layout.

=============  ========  ================================================
Record         Bits      Field
=============  ========  ================================================
Tail           [31:0]    NV address of the record named (section 3.1)
Tail           [63:32]   seq of the record named
Tail           [95:64]   session
Tail           [127:96]  CRC of bytes 0 to 11
Marker         [31:0]    0x5245_5449
Marker         [63:32]   seq
Marker         [95:64]   session
Marker         [127:96]  CRC of bytes 0 to 11
=============  ========  ================================================

A record is retired when its marker slot holds a marker with a good CRC and the record's own seq and session.
A replayed record keeps its original session in NV, and its marker carries that session too.

Every CRC is CRC-32C (reflected polynomial 0x82F63B78, initial value and final XOR 0xFFFFFFFF), taken over
bytes in address order. Byte 0 of a beat is bits [7:0], and the bit order is data[0], data[1] up to
data[127].

The ring holds 1,016 records of the largest size, while at most 512 are live, so NV space cannot run out
before the index does and no separate space count is kept. A marker slot is written again only after 1024
more sequence numbers, and by then the index has released its record. A record that can still be replayed
therefore never loses its marker.

==========================
5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has three functional clocks, all asynchronous to one another, and one test clock.

============  =================  ==========  ================  ======  ==================================
Clock         Ports              Period      Setup / hold      Mode    Logic
                                             uncertainty
============  =================  ==========  ================  ======  ==================================
``clk``       ``clk``            8.500 ns    0.250 / 0.050 ns  func    journal logic of slices and top
``dma_clk``   ``dma_clk``        7.518 ns    0.226 / 0.050 ns  func    pass-through, top only
``ring_clk``  ``ring_clk``       50.000 ns   1.500 / 0.050 ns  func    ring nodes
``scan_clk``  every clock port   50.000 ns   1.500 / 0.050 ns  shift   every flop
============  =================  ==========  ================  ======  ==================================

No clock is divided or multiplexed in the block. The only crossings are between ``ring_clk`` and ``clk``
inside each ring node. A packet addressed to a node is held stable while a request level crosses into ``clk``
through a two-flop synchronizer, and an acknowledge level returns the same way (a four-phase handshake).
Levels are used rather than toggles. A reset of either side clears only that side's own control. The held
access, the answer, the acknowledge and both synchronizers take no reset, so the data that one side samples
stays stable under a reset of the other. An access that the core makes as it leaves reset may be made a second
time before it is answered, and no register changes on the second access (Leeway-PLJ Interface, section 9).
The data paths of these crossings are bounded by a maximum delay with clock latency ignored, and their hold is
not checked. Clock groups are not used, because an asynchronous group removes these paths from analysis
altogether (A Concise Tutorial on Static Timing Analysis (6): Clock Groups and Other Clock Properties, section
2.2.3). The pass-through has no crossing.

5.2 Resets
----------

Each clock domain has its own active-low reset, asserted asynchronously and released through a two-flop
synchronizer (``plj_reset_sync``) at each level. A level leaves reset at the second rising edge of its clock
after the pin is released, and the first transfer it takes is sampled at the third. In silicon a
synchronizer can resolve a cycle late, and the top and a slice can leave reset up to two cycles apart.
Every handshake between them tolerates that. The effect of each reset alone is as follows.

==============  ================================================================================
Reset           Effect when asserted alone
==============  ================================================================================
``rst_n``       power loss (section 3.4), the journal state in NV is kept and replayed
``dma_rst_n``   both pass-through stages clear and ``dma_out_*`` is 0, the journal is unaffected
``ring_rst_n``  ring nodes clear and a packet on the ring is lost, the journal is unaffected
==============  ================================================================================

While ``rst_n`` is asserted, a ring node still answers a packet addressed to it, with the error bit set.

5.3 Modes and scan
------------------

The block has two modes. In the functional mode (``func``) the three clocks run as above. In scan shift
(``shift``) the tester drives one clock (``scan_clk``) onto every clock port, and ``test_mode`` and
``scan_en`` are held at 1. ``test_mode`` bypasses the reset synchronizers to give scan control of reset.
Capture is not timed.

Scan ports are declared in the RTL and tied off there, with ``scan_out`` driven 0. Flops are swapped for scan
flops after the floorplan and stitched by location after the first global placement, into four chains per
slice (about 950 flops each) and four at the top. ``scan_in[3:0]`` and ``scan_out[3:0]`` of the top are its
own chains, and bits [4i+7:4i+4] are slice i's. A chain that passes from one clock tree to another gets a
lockup latch, and no chain ends on the first stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1``
cells behind ``plj_clock_gate``, with ``scan_en`` on their test enable.

5.4 Top clock distribution
--------------------------

Release 1.3's trees were built by the tree builder from each port and balanced for scan shift by buffers at
their roots (section 8.4). At the slow corner its top registers of ``clk`` were clocked 4.353 to 4.472 ns after
the port and the slice ``clk`` pins at 2.43 ns, of which 1.57 ns were 14 buffers at the root of ``clk`` and
0.75 ns seven at the root of ``ring_clk``; the slice-pin shift skew was 0.240 ns (run R30). This section derives
the trunks that replace them. Its figures are calculated by ``scripts/clock_figures.py`` from the cells'
Liberty tables at each corner, the kit's wire values for Metal4 and Metal5 (capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one as sign-off scales it) and the floorplan's geometry. Latencies are late rising arrivals at the slow corner unless a corner is named.

Sinks
~~~~~

=====================================  ======  =============================================================
Sinks                                  Pins    Where, and what they need
=====================================  ======  =============================================================
Slice ``clk`` pins                     4       slices' south edges, x = 440.16, 1309.92, 2179.20 and
                                               3049.02 um, y = 498.96 um (a slice's west edge plus 420 um,
                                               period 869.76 um). Each slice adds its own insertion:
                                               1.401 ns slow and 0.556 ns fast to its registers, from the
                                               view's ``max_clock_tree_path`` arc.
Slice ``ring_clk`` pins                4       slices' west edges at y = 1,340.6 um, x = 20.66, 890.42,
                                               1,759.70 and 2,629.52 um, reached only up the 20 um channels
                                               west of each slice. Own insertion 1.322 ns slow, 0.537 ns fast.
Top registers of ``clk``               3,923   the whole strip. By unit (release 1.3): ``u_walker`` 1,957
                                               over x = 112 to 3,493 um, ``u_nv_port`` 1,096 over 243 to
                                               2,519 um, ``u_sequencer`` 179 and two clock gates with 133
                                               registers each near x = 1,810 um, ``u_regs`` 164 and the
                                               ring node's 36 at the west end, ``u_index`` 134, ``u_tracker``
                                               89 near x = 2,400 um. Balanced with the slices' registers.
Index SRAMs                            2       clock pins on the SRAMs' top edges, x = 406.5 and 3,080.8
                                               um, y = 191.2 um; clocked 0.5 ns before their neighbours
                                               (section 8.3).
Top registers of ``ring_clk``          147     the ring node at the west end (98) and its east part near
                                               x = 2,600 um (49).
Pass-through banks on ``dma_clk``      578     over the end SRAMs; no slice pin, no crossing.
=====================================  ======  =============================================================

Ports
~~~~~

``clk`` stays on the south edge at x = 1,613.76 um, 131 um west of the middle of the slice ``clk`` pins.
``ring_clk`` moves from the west edge (y = 472 um in release 1.3) to the south edge, as far from the middle of
the slice ``ring_clk`` pins (x = 1,325.1 um) as ``clk`` is from its own, on the first free track of the two
mirror places (x = 1,194 or 1,456 um). The first lies among the NV pins, so it stands at about 1,456 um. From
the west edge the ring trunk would need 1,452 um of feed against ``clk``'s 476 um, and the calculation then
puts the ring pins 0.202 ns after the ``clk`` pins at the slow corner, with a shift skew of 0.292 ns, unless
``clk``'s trunk is delayed to match. The port's place is therefore the cause, and ``ring_clk`` is the one pin
that leaves the west-edge group of section 7.3 (the floorplan check gives it a group of its own). ``dma_clk``
and the resets stay where they are.

Trunks
~~~~~~

The four slice pins of each clock are evenly spaced, so a binary tree along the strip reaches them with
matched wire: a root midway between the four pins, a branch midway between each pair (869.5 um from the
root) and a leaf under each pin (434.9 um from its branch). Both trunks run along a spine at y = 345.1 um,
midway between the index SRAMs' top edge and the slices' bottom edge, where every node stands in rows clear
of the SRAMs. Each trunk has the same four stages: port buffer, root and branch of ``sg13g2_buf_16``, and a
leaf, eight cells. Its nets take Metal4 and Metal5 only, at double width and double spacing (rule
``clock_trunk``), and repair leaves trunk cells and nets alone. A leaf drives its slice pin and nothing
else: 154 um up to a ``clk`` pin, 995 um up the channel to a ``ring_clk`` pin. The ``ring_clk`` leaves are
``sg13g2_buf_16``; the ``clk`` leaves are ``sg13g2_buf_4``, the cell whose stage into its short wire takes
as long as the ``ring_clk`` leaf's into the channel, at both corners (below). Each trunk crosses the strip's
centre line once, with one wire of three Metal5 tracks, against 1,734 horizontal tracks there.

Beside each leaf whose column holds registers of its clock, a column driver (``sg13g2_buf_4``) on the
branch's net feeds a delay section of ``sg13g2_buf_2`` cells and a tap (``sg13g2_buf_16``). Registers and
clock gates go to the column of the nearest leaf, and the tree builder builds each column's tree under its
tap (clusters of at most eight, skew 0.15 ns, slew 0.15 ns) and the pass-through's tree from its port. The
delay section's length sets the column's registers level with the slices' registers of that clock, the
pins' arrival plus the view's insertion. The builder makes a fuller column's tree deeper, so each section
is built cell by cell after the trees, on the placement estimate with the repairs' wire values, to one
growth (0.3 ns) short of that aim: the estimate read the builder's trees 0.23 to 0.25 ns earlier than the
routed extraction in runs R33 c to e, while the trunks moved by 0.05 ns. On the routed top's extraction
each column takes further cells at the head of its section, ahead of everything that it clocks, until it
is level with the slices' registers within half a cell. The calculation below takes three cells for the
fullest ``clk`` column (1,314 registers, a four-level tree) and six for the ring node's.

A clock gate's registers come a gate and a tree after the column, so each gate takes its clock from a
column's tree net that brings its registers 0.1 ns before the ungated ones, and on the routed top it takes
further cells ahead of its clock buffer if its registers still come out early. The gate is offered the
eight tree nets with room under the fanout limit, within 800 um of it, whose arrival best fits that aim,
and its clock buffer stands beside the driver of the net that it joins, so that the buffer, and not the
delay section, drives the wire to the gate. The index SRAMs take theirs
0.5 ns before their neighbours, as before, from a column's nets, aimed 0.4 ns ahead on the placement
estimate. The port, root, branch and leaf nets take
no other load, and no buffer is added at the root of ``clk`` or ``ring_clk``.

The pass-through's tree is the builder's and needs about 1.2 ns at the slow corner, against about 2.2 ns for
the registers of ``clk``. In shift every port's budget counts from the test clock's mean arrival at the
registers, which those of ``clk`` make, so the pass-through's outputs would launch 1.1 ns early and lose their
hold in shift (run R33 read +0.047 ns at the ECO top without them). Buffers at the root of ``dma_clk`` bring
its registers up to those of ``clk``, as in release 1.3, one cell at a time on the placement estimate.

Four more rules came from the routed candidates of runs R33 and R34. The index SRAMs' clock is set 0.3 ns
ahead of their neighbours on the placement estimate, since the routed top found the 0.5 ns aimed there
grown to 0.7 ns and the SRAMs' data inputs short (run R34 j). Each trunk net is routed at most 10% (and
20 um) longer than its pins' half perimeter, so that the global router takes no detour that the
calculation does not see. Slew is repaired with 60% in hand at global route and on the routed extraction,
since the read port's long nets from the walker to the slices came out with 2 ns of slew on small drivers
(run R34 l). On the routed extraction setup is then repaired to 0.40 ns, by sizing within a cell's
footprint and by buffers only, and every net of a sized or added cell is routed again (run R34 n).

Matching for scan shift
~~~~~~~~~~~~~~~~~~~~~~~

In shift one test clock drives every port, and a slice's two pins must lie within 0.211 ns of each other, late
against early, at both corners. The two trunks are the same by construction up to their leaves: the same cells and stages,
the same feed (476 um, the port 131 um from the root plus 345 um up) and the same branches and branch loads.
Only the leaf stage differs, by the channel's 841 um of wire, and no buffer at a root makes up for it. The extraction from the DEF, which the ECO and
sign-off read, takes the layers' own resistance whatever the rule's width (886 ohm against 249 ohm from the
flow's extraction on a 1,050 um leaf of ``ring_clk``, run R33), so the calculation takes it too. With
``sg13g2_buf_16`` leaves on both trunks the channel puts the ``ring_clk`` pins 0.081 ns (slow) and 0.048 ns
(fast) after the ``clk`` pins, and the skew is 0.170 ns and 0.090 ns. The ``clk`` leaf is therefore the
smaller cell that matches the ``ring_clk`` leaf's stage, which the calculation gives as ``sg13g2_buf_4``
(0.196 ns against 0.218 ns at the slow corner, 0.081 ns against 0.105 ns at the fast one, wire included):
``sg13g2_buf_8`` leaves 0.070 ns, ``sg13g2_buf_2`` tracks worse between the corners (+0.012 ns and +0.023
ns) and ``sg13g2_buf_1`` overshoots. The ``ring_clk`` pins then follow the ``clk`` pins by 0.022 ns (slow)
and 0.024 ns (fast), and with 5% variation on every stage, since no stage is common to the two pins, the
skew is 0.114 ns (slow) and 0.067 ns (fast). A router's length match of the ``clk`` leaves to the
``ring_clk`` leaves was tried in run R33 g: it reached 400 to 700 um of the 1,000 um, unevenly, and is not
used.

Calculated figures
~~~~~~~~~~~~~~~~~~

The calculation gives the figures below against the release's targets.

==============================================  ==============  ==============  ==========================
Figure                                          Slow            Fast            Target (release 1.4)
==============================================  ==============  ==============  ==========================
Slice ``clk`` pins                              0.911 ns        0.417 ns        at most 1.70 ns
Slice ``ring_clk`` pins                         0.933 ns        0.442 ns
Top registers of ``clk`` (three delay cells)    2.303 ns        1.121 ns        at most 3.40 ns
Slices' registers of ``clk`` (pin + view)       2.312 ns        0.973 ns        balanced with the top's
Top less slices' registers                      -0.009 ns       +0.148 ns
Top ``ring_clk`` registers less the slices'     +0.020 ns       +0.095 ns
Slice-pin shift skew                            0.114 ns        0.067 ns        at most 0.211 ns
==============================================  ==============  ==============  ==========================

The calculation also gives the trunks' wire and power:

======================================  ==================================================================
Figure                                  Calculated
======================================  ==================================================================
Trunk wire                              4,570 um (``clk``) and 7,936 um (``ring_clk``)
Switched capacitance of the trunks      757 fF (``clk``), 1,232 fF (``ring_clk``)
Trunks' power at 1.2 V                  0.128 mW at 117.6 MHz (``clk``), 0.035 mW at 20 MHz (``ring_clk``)
Register trees of ``clk`` (estimate)    21.6 pF, 3.65 mW of switching
======================================  ==================================================================

The top's registers are set level with the slices' rather than skewed. Between them, run R30 read +1.336 ns of
setup from the slices to the top's registers and +0.589 ns the other way with the top's registers 0.58 ns
later than the slices'. Level trees move about 0.6 ns from the first to the second, and both keep over
0.7 ns. The routed report checks the slice pins against 0.211 ns in shift mode at both corners, at the top and
at the ECO top, and the ECO repairs setup to 0.30 ns, the release's +0.25 ns and 0.05 ns for the new nets'
routes. The register trees' wire and the cells' internal power are not in the calculation. The sign-off power
run gives the measured clock network power at the workload in its breakdown: 9.03 mW of 112.79 mW in run R30.

==========
6 Memories
==========

Every SRAM is used through a wrapper that ties the BIST inputs inactive, ``A_DLY`` to 1 and the bit mask to
all ones. The memories are listed below.

================  =====================================  ===============  =====  ==================
Memory            Macro                                  Size (um)        Count  Slow-corner access
================  =====================================  ===============  =====  ==================
Delta buffers     ``RM_IHPSG13_1P_256x64_c2_bm_bist``    784.48 x 118.78  16     5.3 ns
Journal index     ``RM_IHPSG13_1P_512x64_c2_bm_bist``    784.48 x 191.34  2      6.6 ns
================  =====================================  ===============  =====  ==================

The wrappers are ``plj_sram_256x64`` and ``plj_sram_512x64``. Read data is registered right at the SRAM
pins. The index stores 120 data bits per entry under a (128,120) SEC-DED code, with the fields below.

============  ============================================
Bits          Field
============  ============================================
[1:0]         slice
[6:2]         slot
[7]           replay
[11:8]        epoch
[43:12]       seq
[75:44]       session
[97:76]       NV address in 16-byte units
[105:98]      len_m1
[119:106]     zero
============  ============================================

A single-bit error is corrected and a double-bit error is detected. Only the tracker's reads for tokens
are counted, in the corrected and uncorrectable counters. After an uncorrectable read for a token, the
token's own fields route it (rule J6). An uncorrectable read for a marker is a fatal error (section 3.3).

===========
7 Floorplan
===========

7.1 Slice outline
-----------------

The slice outline follows from the synthesized slice and the 52% utilization target. Utilization is the
standard-cell area (no fill, decap or tap cells) over the core area less the SRAM footprints. The inputs
to the derivation are listed below.

=====================  ===========  =================================================
Quantity               Value        Source
=====================  ===========  =================================================
Standard cells         16,304       synthesis of the committed slice
Cell area              350,963 um2  same synthesis, before scan
Scan flop swap         69,397 um2   scan flops less the flops they replace
Cell area with scan    420,360 um2  sum of the two above
SRAM footprint         372,722 um2  4 x 784.48 x 118.78
=====================  ===========  =================================================

The rows needed are (cell area / 0.52 + 372,722) / (840 x 3.78). The first outline took the cell area with
scan plus an estimated 17.5% for the clock tree and repair. The routed slice grew only 12.8% from the scan
netlist, so the core was cut to 404 rows. Repair was then held 15% under the slew and load limits (R05),
and the core was cut again to 402 rows. The steps are listed below.

=====================================================  ====  ============  ===========  =============
Step                                                   Rows  Cell area     Utilization  Source
=====================================================  ====  ============  ===========  =============
Scan netlist plus 17.5%                                416   493,923 um2   52.1%        estimate
First routed slice                                     416   474,123 um2   50.0%        R04
Core cut to 404 rows                                   404                 51.9%        R05
Repair under the limits, core cut to 402 rows          402   474,291 um2   52.5%        R09, frozen
After the late kit update                              402   481,231 um2   53.3%        R09, ECO
=====================================================  ====  ============  ===========  =============

The slice is built on the outline below.

==========  ===================  =========================================================
Quantity    Value                Derivation
==========  ===================  =========================================================
Core        840 x 1,519.56 um    402 rows of 3.78 um
Die         849.6 x 1,527.12 um  core, 4.8 um margins east and west, 3.78 um north and south
South band  41.58 um             11 rows, port registers toward the top
SRAM zone   784.48 um            the quarter-turned SRAMs (section 7.2)
North band  693.50 um            1,519.56 - 41.58 - 784.48
==========  ===================  =========================================================

The south band holds the port registers toward the top, and the north band the ingress, XOR, CRC, open
table and control. The routed slice is shown below, north up.

.. image:: images/plj_slice.png
   :alt: routed plj_slice

7.2 Slice placement
-------------------

The four delta-buffer SRAMs are turned a quarter turn. Each stands 118.78 um wide and 784.48 um tall with
its pin edge vertical. From west to east the zone holds S0, band B0, S1, a 5 um gap, S2, band B1 and S3.
S0 and S1 face band B0, which holds buffer 0, and S2 and S3 face band B1, which holds buffer 1. The SRAMs take
4 x 118.78 + 5 = 480.12 um of the width, which leaves (840 - 480.12) / 2 = 179.94 um for each band.

S1 and S2 stand 5 um apart under a hard placement blockage (DR-09). The SRAM layout has Metal2 within
0.025 um of its back edge, and two abutted copies break the Metal2 and Metal4 spacing rules. The LEF view does
not show this, and only DRC on the GDS would find it.

Data flows from the engine's pins on the north edge through the north band, into the bands and out of the
south edge to the top. The bands run north to south, and east-west traffic crosses the SRAMs on Metal5.
The pins to the top are spread along the south edge. ``ring_in_*`` is on the west edge and ``ring_out_*`` on
the east edge, and the ring hops across each channel.

7.3 Top outline and south strip
-------------------------------

The four slices stand in a row at the north of the top, and a south strip below them holds the top's own
logic and the two index SRAMs. The edge margins are as wide as the 20 um channels, so that the supply
straps of the channels repeat in the margins. The slices are placed on the 0.48 um site grid, which makes
the channels 20.16, 19.68 and 20.16 um wide, within the 30 um limit.

The strip is 132 rows, derived in section 7.6. One index SRAM stands on the south edge under slice 0 and
the other under slice 3, so that the walker, the AXI master and the sequencer keep the middle of the
strip together and no SRAM blocks the wires between them. Up to release 1.2 the strip was 197 rows
(744.66 um), sized for the wires over an SRAM pair at the die centre. The outline is given below.

===============  ========================  ============================================================
Quantity         Value                     Derivation
===============  ========================  ============================================================
Width            3,498.72 um               20 + 4 x 849.6 + 3 x 20 + 20 (margins, slices, channels),
                                           rounded up to the 0.48 um site
Strip            498.96 um                 132 rows (section 7.6)
North band       22.68 um                  six rows over the slices for the RAID port buffers
Height           2,048.76 um               498.96 + 1,527.12 + 22.68 (strip, slice, north band)
Die area         7,168,038 um2             against 8,027,670 um2 up to release 1.2
Index SRAMs      20.00, 2,694.24 um        x of each on the south edge, mirrored with their pins north
===============  ========================  ============================================================

The routed top fills 44.7% of the strip's rows less the SRAMs and their keep-outs (floorplan check, run
R28). ``clk``, ``rst_n`` and ``cpl_*`` enter on the south edge within 300 um of the die centre, next to
the tracker, scan east of them up to the east SRAM, and the ``nv_*`` pins west of them from the west
SRAM, next to the AXI master. The index port spreads between its two SRAMs. The ring enters on the west edge above the pass-through's
inputs, passes the top node and slices 0 to 3 in order, and returns west along the strip. From release 1.4
``ring_clk`` alone enters on the south edge, on Metal2 at x = 1,457.28 um, where the ring trunk's root is
fed like that of ``clk`` (section 5.4). Every pin is
fixed before the power grid is built, because the grid keeps its vias clear of fixed pins only. Over the
SRAMs the Metal5 straps are spaced 48 um apart to leave tracks for the wires that cross them. The routed
top is shown below, north up.

.. image:: images/plj_top.png
   :alt: routed plj_top

7.4 Pass-through stages
-----------------------

Stage 1 of the pass-through is a bank of 200 x 206 um over the east end of the west index SRAM (x = 604.5
to 804.5 um, y = 206.34 to 412.68 um), and stage 2 a bank of the same size over the west end of the east
SRAM (x = 2,694.24 to 2,894.24 um). Each bank stands next to its edge pins, which are level with it on
the west and east edges. The middle segment crosses the units' rows rather than an SRAM, so repair buffers
it like the two end segments. The wire budget of each segment follows from the 3.0 ns port delays.

====================  ==================  =================================
Segment               Length              Time available at the slow corner
====================  ==================  =================================
West pins to stage 1  0.60 to 0.81 mm     7.518 - 0.226 - 3.0 = 4.29 ns
Stage 1 to stage 2    1.89 to 2.29 mm     7.518 - 0.226 = 7.29 ns
Stage 2 to east pins  0.60 to 0.81 mm     4.29 ns
====================  ==================  =================================

The lengths are measured from the bank edges. The routed top meets setup on every path, the pass-through
included (R28). In the floorplan of release 1.2 one ``sg13g2_buf_8`` per bit drove the middle segment over
the SRAM pair unbuffered; section 7.6 and run R28 give why that no longer holds.

7.5 Fallback
------------

If the quarter-turned SRAMs fail grid connection or pin access, they are placed upright and stacked in the
slice, with 40 um side channels for the north-south traffic. The slice is then about 865 um wide
(784.48 + 2 x 40) and the top about 3,600 um with the same channels and margins. Any two SRAM back edges keep
the 5 um gap. The routed slice passed the grid and macro checks with the quarter-turned SRAMs (R04), so the
fallback is not used.

7.6 A smaller strip
-------------------

The strip of section 7.3 is sized by the wires that cross the band above the index SRAMs, not by its cells,
which fill 26.9% of its rows (floorplan check, R22). This section derives a strip of at most 132 rows
(498.96 um), for a die of 3,498.72 x 2,048.76 um (7,168,038 um2, 1,962 um2 under the target, so no
rounding may add a row), with the slices, channels, margins and north band unchanged. The figures below
were measured on the placed top of run R22 by ``scripts/strip_figures.tcl``, which gives each cell the
unit of its registers (registers keep their hierarchical names, and the unnamed logic takes the label of
the cells it shares nets with).

==================================  ============  ==================================================
Figure                              Value         Note
==================================  ============  ==================================================
Walker, AXI master, sequencer       421,869 um2   230,516 + 147,904 + 43,449, placed
Index port, tracker                 31,830 um2    24,304 + 7,526
Registers, ring node, other logic   43,600 um2    about, with the clock and reset buffers
Pass-through banks                  48,882 um2    two banks of 200 x 206 um
Growth from placement to routing    12%           621,635 um2 routed against 555,197 placed (R22)
Walker to AXI master                925 nets
AXI master to sequencer             571 nets
Sequencer to walker                 298 nets
Each slice to the three units       about 444     about 153, 139 and 132 nets, and 21 to the tracker
Index port to the three units       620 nets      363, 159 and 98
Index port to the two SRAMs         266 nets      all SRAM pins on one long edge, Metal2
Clock, reset, scan and test         20 to 55      wires across any long cut
East-west tracks                    3.93 per um   Metal3 and Metal5 after their adjustments
East-west tracks over an SRAM       1.80 per um   Metal5 alone, less 11% for its 2 um straps
Busiest cut, released top           1,736 wires   x = 1,296 um, over the band's 2,116 tracks: 82%
==================================  ============  ==================================================

Each arrangement is judged on one basis: the local utilization of the rows left to the walker, the AXI
master, the sequencer, the index port and the tracker (about 497,000 um2 placed), and the demand on each
full-height cut against its tracks, every net class included. The released top runs at 82% on its
busiest cut, which routes clean, and run R06 overflowed at about 128%.

A. The SRAM pair stays at the die centre and the units are held beside it. The rows beside the pair, less
   the stage banks, are about 807,000 um2: 62% placed, 69% routed. A is not supported.
B. The SRAMs are stacked at the east end, pins facing each other across an 80 um channel, the first
   pass-through bank west of the stack and the second east of it. The units keep about 1,149,000 um2
   west of it (43% placed). The stack's west edge carries slice 3 to the units (444), slice 2's pins east
   of the edge (52), the pass-through (288), the ring's return (49), the SRAM nets through the channel
   (266) and 30 clock, reset and scan wires, about 1,130 wires, in about 1,125 tracks (688 of Metal5 over
   the two SRAMs, the channel and the band above): about 100%. About 400 of those nets start on slice pins
   right above the stack, where the upper SRAM blocks Metal2 and Metal4. At 82% the edge needs 148 to
   151 rows (7.38 to 7.42 million um2). B does not reach the target.
C. The SRAM pair stands side by side at the east end. The units keep about 852,000 um2 (58% placed), and
   the pair's west edge carries about 1,450 wires in 1,520 tracks (95%). C is not supported.
D. One SRAM stands on the south edge under slice 0 and the other under slice 3, pins north, and each
   pass-through bank stands above its SRAM, next to its edge pins. The middle rows, x 814 to 2,684 um,
   are about 916,000 um2 (54% placed with every unit there, about 47% once the ring node, the registers
   and each end slice's own port logic take the rows above the SRAMs). A line over the west SRAM carries
   the pass-through (288), half of slice 0's nets (222), the ring (100), half of the SRAM's nets (63) and
   30 more, about 700 wires in about 1,490 tracks (47%); the east column is lighter. The die centre
   carries the pass-through, both SRAMs' nets to the index port and the slice buses in 1,961 tracks.
   Each SRAM's nets run up to about 1 mm to the index port, and edges 2 and 4 of the completion path
   (section 8.2) each carry about 1.35 mm in a cycle.

D is the only arrangement that the derivation supports at 132 rows, at a local utilization near the
slice's 52%. B is the fallback at 148 rows. The attempts are therefore:

1. D at 132 rows.
2. B at 148 rows, the height that its stack edge needs.
3. A third chosen from the first two by what limits them, at placement and global route.

Each is judged at global route by its overflow, the congestion map, the wires across full-height cuts at
the SRAM edges, the die centre and the unit boundaries, and its static drop. Timing is judged after
detailed routing and extraction, because setup on global routes moved by up to 0.74 ns between runs of the
same settings (R06) and the ring's long wires read up to 0.4 ns apart between estimate and extraction
(R13).

The completion path keeps its six edges. Edge 2, from the token register to the SRAM address pins, has
8.25 - 0.5 (early SRAM clock) - 0.97 (address setup) = 6.8 ns; edge 3, from the SRAM pins to the capture
registers, about 1.3 ns, so the capture registers stand under their DOUT pins (the bit pitch is 12.2 um)
and edge 4 carries the captured bits to the decoder; edge 5 runs from the index port to the far slice in
the 4.0 ns that the top keeps (8.5 - 0.25 - 4.25) against the slices' 4.25 ns on ``cpl_*``. The RAID pins
follow the north edge down. In D the AXI port runs along the south edge from the west SRAM to 300 um
west of the die centre, the clock, reset and tokens enter within 295 um of the die centre, scan takes the
south edge from there to the east SRAM, and the pass-through's pins and the ring stand on the west and
east edges above the SRAMs, level with the banks. The floorplan check takes its pin zones from where the
SRAMs stand. Sections 7.3, 7.4 and 8.2 are rewritten for the outline that is adopted.

================
8 Timing budgets
================

8.1 Ports
---------

Each interface has the required port delays below, against ``clk`` unless stated. They leave the internal
budgets shown, which are the period less the setup uncertainty and the port delay. Every port is driven by
``sg13g2_buf_4`` and loaded with 20 fF.

===========================  ==========  ===========  ============  ===================
Ports                        Clock       Input delay  Output delay  Left inside the block
===========================  ==========  ===========  ============  ===================
``raid_*``                   clk         3.8 ns       3.8 ns        4.45 ns
``cpl_*``                    clk         3.4 ns                     4.85 ns
``nv_*``                     clk         4.3 ns       4.3 ns        3.95 ns
``dma_in_*``, ``dma_out_*``  dma_clk     3.0 ns       3.0 ns        4.29 ns
``ring_*``                   ring_clk    20 ns        20 ns         28.5 ns
``scan_*``, ``test_mode``    scan_clk    20 ns        20 ns         28.5 ns
===========================  ==========  ===========  ============  ===================

The AXI port is given one figure, which is applied to its inputs as well. Scan ports take the ring's budget.

8.2 Completion path
-------------------

A token must free its slot within 7 cycles when nothing contends, ports and the index read included. For
the last token this is the move of the slot out of the granted state, after which no token matches it, and
the slot's reuse then waits only for its marker. The path takes 6 edges, counted from the token at the pins.

====  ======================================================================  ==========================
Edge  Event                                                                   Place
====  ======================================================================  ==========================
1     token captured at the port register                                     top, by the ``cpl_`` pins
2     index address captured by the SRAM, the tracker winning arbitration     top
3     index read data captured at the SRAM pins                               top
4     SEC-DED corrected, slice and slot decoded, registered                   top
5     free request captured at the slice port register                        slice south band
6     tag checked, slot counted down or moved to retiring, retire notice      slice
====  ======================================================================  ==========================

Edge 5 is the longest wire, from the tracker at the die centre to the far end of slice 0 or slice 3, about
1.7 mm in one cycle, 8.25 ns once the 0.25 ns setup uncertainty is taken off the 8.5 ns period. The
seventh edge is spare.

8.3 SRAM paths
--------------

With 5% derate the index read takes 6.93 ns of those 8.25 ns, leaving about 1.3 ns for the wire to the
capture register and its setup. The SEC-DED decode takes the next cycle. The delta-buffer read takes
5.57 ns and leaves about 2.7 ns. SRAM inputs need up to 1.05 ns of hold at the slow corner and 0.41 ns at the
fast one. The SRAM clock pins are therefore taken from a point of the tree about 0.5 ns earlier than the
registers around them. This adds that margin to the read paths and takes it off the input hold. The address
side gives up the same 0.5 ns, which it can spare because only the arbitration mux lies before the index
address pins. At the top the index read registers sit on the column trees, some of them earlier than the
registers' mean, so the index SRAMs are aimed further ahead (section 8.4).

The cells are timed at 1.08 V and 125 C (slow) and 1.32 V and -40 C (fast), and the SRAMs' fast model is
characterized at -55 C. The fast corner uses that model with the cells' -40 C library. Placed timing is
judged at the slow corner with scan flops, clock gates, 5% OCV and the uncertainties of section 5.1, and hold
also at the fast corner.

8.4 Clock trees
---------------

The clock trees as built are listed below. Latencies are late arrivals at the slow corner unless a
corner is named, as the top's routed report reads them (a register's clock pin, the SRAM's ``A_CLK`` and
the slice pins).

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Tree
     - As built
     - Run
   * - Slice ``clk``
     - The SRAM clock pins are taken 0.43 to 0.48 ns ahead of the registers. SRAM input hold is left at +0.43 ns (slow) and +0.11 ns (fast), and the read path at +2.08 ns.
     - R04
   * - Slice ``ring_clk``
     - Ten buffers at the root bring its latency up to that of ``clk``. Under the single test clock of scan shift the small ring tree otherwise ran 0.8 ns ahead of the core tree and failed hold.
     - R04
   * - Top ``clk`` (release 1.4)
     - The designed trunk of section 5.4: port buffer, root, two branches and four ``sg13g2_buf_4`` leaves on Metal4 and Metal5, with column drivers, delay sections and taps feeding the tree builder's column trees. The slice ``clk`` pins are reached at 0.834 to 0.844 ns (0.300 to 0.302 ns early at the fast corner), the top's registers at 2.195 to 2.353 ns (mean 2.279 ns), 0.040 ns after the slices' registers (pin plus the view's 1.401 ns). 735 cells and 103,163 um of routed wire, against 622 cells and 107,241 um in release 1.3. No buffer at the root.
     - R35
   * - Top index SRAMs
     - Clocked from a column's nets, aimed 0.7 ns ahead of their neighbours on the placement estimate: 1.385 and 1.705 ns at the slow corner on the routed top, against a mean of 2.260 ns for the registers of ``clk`` (release 1.7, run R48: 1.398 and 1.520 ns against 2.306 ns). Aimed 0.5 ns ahead, the high SRAM stood 0.13 ns ahead of the read register that bound the top's setup (run R48).
     - R50
   * - Top clock gates
     - Each gate's clock buffer beside the driver of the column net that it joins, aimed 0.1 ns before the ungated registers and trimmed on the routed top: 17 gates, whose registers come from 0.05 ns before to 0.13 ns after the ungated ones.
     - R45
   * - Top ``ring_clk`` (release 1.4)
     - The second trunk, the same stages as ``clk``'s with ``sg13g2_buf_16`` leaves up the channels west of each slice, from the port on the south edge. The slice pins are reached at 0.819 to 0.848 ns (0.296 to 0.306 ns early at the fast corner), the ring registers at 2.242 to 2.263 ns. The slice-pin shift skew is at most 0.094 ns (0.119 ns at the ECO top) against 0.211 ns. 56 cells, 13,192 um. No buffer at the root.
     - R35
   * - Top ``dma_clk``
     - The tree builder's tree from its port, with buffers at the root that bring its registers (2.066 to 2.265 ns) up to those of ``clk`` for scan shift. 112 cells, 20,648 um.
     - R35
   * - Top ``clk``, ``ring_clk``, ``dma_clk`` (release 1.3, built by commit cca6d77 and earlier)
     - The tree builder's trees, balanced for scan shift by buffers at the roots: 14 on ``clk``, 7 on ``ring_clk``, 22 on ``dma_clk``. Slice pins at 2.43 ns, the top's registers of ``clk`` at 4.353 to 4.472 ns, shift skew 0.240 ns.
     - R30

In the functional mode the three clocks are asynchronous, so the delay added at the root of the
pass-through tree affects no other path.

8.5 Open table
--------------

The compare in stage C fans a 30-bit stripe (stripe bits [31:2], the low two being the slice index) and two
8-bit bounds out to every entry and returns the match vector in one cycle. It is the main timing risk of the
slice, and its slack must also absorb the raised wire capacitance of the kit update (section 11).

=======================
9 Throughput and sizing
=======================

The NV write port carries one beat per cycle and limits the throughput. For a 4 KiB update with every slice
busy, the port carries the beats and bursts below.

==============================  =====  ===========
Item                            Beats  Bursts
==============================  =====  ===========
Intent beats                    2
Delta beats                     256
Record (4,128 bytes)            258    2 or 3
Retire marker                   1      1
Tail record, at most            1      1
Total                           260    5 at most
==============================  =====  ===========

A record of 4,128 bytes always crosses one 4 KiB boundary and crosses two when it starts in the last 16 bytes
of a page. Allowing one idle W cycle for each burst gives at most 265 cycles per update, which is the goal.
The measured figure is ``update_cycles``, which ``test=workload`` prints. It is taken in the run's sustained
part, 80 updates a slice with tokens 1 to 3 cycles after each grant, from the part's record 160 to its last
(319), by which the open tables are full of retiring slots. A marker's AW must follow its slot's last token
within 1,000 cycles, which the run checks for every record of both parts. Each slice's ingress takes 513
cycles per update (one descriptor and 512 data beats), so four slices offer one update about every 128 cycles
and do not limit the rate.

An open entry is held from its descriptor until its marker is durable. At the port's best rate of 260
cycles per update, the 88 open entries of the four slices turn over in 88 x 260 x 8.5 ns = 194 us, which is
the drive latency they cover less the few microseconds of journaling and the marker write. An index entry is
held until the tail record passes it, and the 512 entries cover 1.13 ms. The open table limits first.

OPEN_ENTRIES was set from trial synthesis of the slice to come nearest the estimate of 16,000 cells per
slice. The trials are listed below as flat synthesis cell counts.

============  ==============================  ===============================
Open entries  Slice RTL as first written      Slice RTL with the project's
                                              synthesis script
============  ==============================  ===============================
32            20,981 (6,202 registers)
28                                            19,014
24            17,165                          17,012
22                                            16,097
20            15,071
============  ==============================  ===============================

22 entries come nearest 16,000 cells. The drive latency covered falls in proportion to the entries, from
283 us with 32. The outline of section 7.1 rests on a later synthesis of the committed slice. The slice's
locked ceiling is 32,000 cells.

The top's own logic, without the slices, synthesizes to 24,243 cells as built (R03), against an estimate
of 14,000 (576 pass-through flops included) and a locked ceiling of 28,000. The walker alone takes about
11,000, for its two 512-bit vectors with their decoders and the replay data path. The top's strip and die
therefore grew (section 7.3). The units of the first trial (R01) are listed below.

=====================  ======
Unit                   Cells
=====================  ======
``plj_walker``         11,195
``plj_axi_master``      6,052
``plj_commit_seq``      2,505
``plj_journal_index``   1,355
``plj_top_regs``          837
``plj_dma_pipe``          576
``plj_ring_node``         511
``plj_cpl_tracker``       201
rest of ``plj_top``       922
Total                  24,154
=====================  ======

========
10 Power
========

10.1 Power grid and IR drop
---------------------------

The slice grid uses the Metal1 rails and straps on Metal5 and TopMetal1, and its supply pins are on
TopMetal1. The quarter-turned SRAMs have their Metal4 supply straps running east to west, and are reached from
TopMetal1 through stacked vias. Slice signals use Metal1 to Metal5.

The top routes signals up to TopMetal1, and its grid reaches the slice pins from TopMetal2 straps. The
strip's Metal1 rails run east to west, parallel to TopMetal2, which cannot land on every rail. TopMetal1
straps over the strip alone join the rails and the index SRAMs to TopMetal2 (DR-13). TopMetal2 is
the only top power layer over the slices. Its straps are 6 um wide, in pairs of one VDD and one VSS strap
5 um apart at a 60 um pitch: the kit's recommended rule TM2.bR asks 5 um beside a TopMetal2 line over
5 um wide that runs alongside another for more than 50 um, and each level's sign-off runs that rule as an
own deck.

The static IR-drop limit of 3% per rail is shared equally, 1.5% to each level, because the drop of the top's
grid and the drop inside a slice add. Static IR drop is computed at the power of section 10.2, with the
activity of the sustained workload.

10.2 Budget at the workload
---------------------------

Power is judged by the sign-off power run at the typical corner, on the routed netlist with its extracted
parasitics and the activity of the sustained workload: the stream of 4 KiB updates of ``test=workload``
from the first W beat of its record 160 to that of its last record, the span over which the bench
measures the throughput (``sustained_start_ns`` to ``sustained_end_ns``, 351 us at 8.5 ns). The targets of
section 10.4 were set from release 1.4's figures over the workload's first part, 44 mixed updates with slow
tokens: 112.38 mW at the top with its four slices, and 16.98 mW for each slice (run R36). The budget below splits
each level's own cells by kind. A register that loads takes a new value on at least 5% of the cycles of
its clock, a register that holds is clocked on every cycle and takes a new value less often, and a
register behind a gate is clocked only when its gate is enabled. The clock network is every cell whose
output carries a clock, the gates included. At the top the slices count as blocks of 16.98 mW each.

======================  ============  ============  ==========
Kind                    Slice (mW)    Top (mW)      Share top
======================  ============  ============  ==========
Clock network           3.67          8.15          18.3%
Registers that load     1.98          9.69          21.8%
Registers that hold     7.29          15.81         35.5%
Registers behind gate   1.01          0.02          0.1%
Combinational           1.33          10.80         24.3%
SRAMs                   1.70          0.01          0.0%
Level's own cells       16.98         44.47         100%
Four slices                           67.92
Total                   16.98         112.38
======================  ============  ============  ==========

The units of each level draw as follows. The level's own cells are the clock network and the glue logic
outside the units.

=====================  ==========  =====  =====================  ==========  =====
Slice unit             Power (mW)  Flops  Top unit               Power (mW)  Flops
=====================  ==========  =====  =====================  ==========  =====
Clock network, glue    5.17        59     Clock network, glue    19.00       55
``u_open_table``       3.84        2,486  ``u_walker``           9.57        1,957
``u_delta_buffer``     2.82        1,115  ``u_dma_pipe``         6.87        576
``u_delta``            1.28        292    ``u_nv_port``          6.02        1,096
``u_replay_out``       1.02        203    ``u_sequencer``        0.87        445
``u_ingress``          1.00        170    ``u_regs``             0.82        164
``u_regs``             0.79        160    ``u_index``            0.64        136
``u_commit``           0.79        167    ``u_tracker``          0.40        89
``u_ring_node``        0.26        132    ``u_ring_node``        0.25        132
=====================  ==========  =====  =====================  ==========  =====

A scan register (``sg13g2_sdfrbpq_1``) that is clocked and holds draws 4.94 to 5.02 uW at the workload,
almost all of it in its clock pin. Behind a closed gate it draws 0.03 uW (the open table's ``id_q``, 352
registers, 0.010 mW). A gate (``sg13g2_slgcp_1``) draws 1.82 uW on average (57 gates, 0.104 mW). The
leaf cells of the slice's free-running trees, whose every load is a register's clock pin, draw 2.12 mW
for 1,893 pins (1.12 uW a pin), and the trees behind the slice's gates draw 0.116 mW for 2,891 pins
(0.04 uW a pin). At the top the free leaves draw 1.05 uW a pin (4.59 mW for 4,384 pins). A register
moved behind a gate is taken to save the difference, 1.08 uW at the slice and 1.01 uW at the top, since
the tree above the gate still runs. ``scripts/power_budget.py`` prints these shares from the routed
netlist.

10.3 Load rates
---------------

The load rate of a register is the fraction of its clock's cycles on which its output changes in the
workload's first part. A load of the value already held is not seen, so the rate is a lower bound, and a
group's rate is that of its busiest bit. The table lists each group of 100 uW or more at either level, as
``scripts/power_budget.py`` prints it from the sign-off run's power and activity files (run R36).

===========  ===============================================  =====  ==========  =========
Level        Register group                                   Flops  Load rate   Power (mW)
===========  ===============================================  =====  ==========  =========
Slice        ``u_open_table`` wait matrix ``cell_q``          462    0.0001      2.302
Slice        ``u_delta.delta_data``                           128    0.181       0.855
Slice        ``u_regs.counter``                               160    0.0007      0.790
Slice        ``u_ingress.port_data``                          128    0.181       0.783
Slice        ``u_replay_out.port_data``                       128    0           0.643
Slice        ``u_open_table`` entry ``count_q``               88     0.0003      0.429
Slice        ``u_commit.seq_req_desc``                        56     0.0006      0.273
Slice        ``u_delta_buffer`` stream ``out_q`` (gated)      256    0.090       0.242
Slice        ``u_delta.old_data`` (gated)                     128    0.135       0.225
Slice        ``u_delta_buffer`` SRAM ``pin_q`` (gated)        256    0.050       0.208
Slice        ``u_delta.crc_state``                            32     0.090       0.173
Slice        ``u_commit.raid_gnt_tag``                        32     0.0014      0.160
Slice        ``u_ring_node.core_data``                        32     0.0004      0.156
Slice        ``u_replay_out.head_stripe``                     30     0           0.151
Slice        ``u_commit.seq_req_crc``                         32     0.0006      0.130
Slice        ``u_open_table`` entry state, eight vectors      176    0.0004      0.848
Top          ``u_dma_pipe.u_stage1.q``, ``u_stage2.q``        576    0.410       6.873
Top          ``u_walker.pending_q``                           512    0.0001      2.527
Top          ``u_walker.retired_q``                           512    0.0001      2.515
Top          ``u_nv_port.delta_data_q``                       256    0.181       1.423
Top          ``u_nv_port.nv_wdata``                           128    0.359       1.304
Top          ``u_regs.count_q``                               160    0           0.799
Top          ``u_nv_port.read_beat_data``                     128    0           0.640
Top          ``u_index.read_code_q``                          128    0.0055      0.604
Top          ``u_walker.notice_index_q``                      72     0.0014      0.361
Top          ``u_nv_port.header_watermark_q``                 64     0.0013      0.315
Top          ``u_walker``, 23 further 16 to 56-bit registers  744    0.0027      3.63
===========  ===============================================  =====  ==========  =========

The datapath registers that take a new value on every beat (the NV port's ``delta_data_q`` and
``nv_wdata``, the DMA stages) work for their power and stay as they are. The slice's ``delta_data`` and its
two ``port_data`` registers were clocked on every edge, with a beat or without, and are behind gates (section
10.4, P12 to P14). The SRAMs are
enabled only on the cycles that access them (``A_MEN`` high on 19% and 16% of the cycles of the two delta
buffers), so no SRAM change is planned.

10.4 Clock gating plan
----------------------

Registers that hold are moved behind a gate of the clock-gate wrapper, whose latch takes the enable while
the clock is low and whose scan enable opens it in shift. A gate costs its own 1.82 uW and 30.8 um2, and
the tree builder gives it a tree level of its own, so a gate serves a group of at least 16 registers with
one enable. Where the enable is also the register's only load condition, the register's hold path goes,
and it loads on every edge of its gated clock. The groups are listed below with their expected saving,
which is the registers' own power less 0.03 uW each, plus the clock share of section 10.2 for each, less
the gates.

=====  ==============================================  =====  =====  ================================================  =======
Item   Group                                           Flops  Gates  Enable                                            Saving
=====  ==============================================  =====  =====  ================================================  =======
P1     Slice wait matrix, one gate a row               462    22     the row's allocation write, or a marker done      2.75 mW
P2     Slice event counters, one gate a counter        160    5      the counter's event, below saturation             0.95 mW
P3     Slice replay entry fields ``head_*``            66     1      a replay head beat in the port register           0.40 mW
P4     Slice open table ``match_q``                    22     1      the compare or the allocate stage valid           0.13 mW
P5     Top walker ``retired_q`` and ``pending_q``      1,024  8      a set, pick or flip in the vector's quarter       6.02 mW
P6     Top event counters, one gate a counter          160    5      the counter's event, below saturation             0.95 mW
P7     Top index read register ``read_code_q``         128    1      an index read issued on the cycle before          0.73 mW
P8     Top walker record header, beat 0 fields         120    1      beat 0 of a replayed record's header              0.72 mW
P9     Top walker record header, beat 1 fields         80     1      beat 1 of a replayed record's header              0.48 mW
P10    Top walker marker ``seq`` and ``session``       64     1      the marker's index entry read                     0.38 mW
P11    Top walker tail record ``addr`` and ``seq``     64     1      a replay tail request, or the tail's index read   0.37 mW
P12    Slice ingress ``port_data``                     128    1      an engine beat accepted                           0.26 mW
P13    Slice delta ``delta_data``                      128    1      a new beat of an update                           0.55 mW
P14    Slice replay ``port_data``                      128    1      a replay beat accepted                            0.64 mW
=====  ==============================================  =====  =====  ================================================  =======

P12 to P14 serve the sustained workload. Their savings were measured over it on a trial layout (run R48),
where the CRC's XOR trees and the SRAM inputs behind ``delta_data`` saved a further 0.97 mW, since they
no longer toggle between beats. Each of the three registers is read only in the cycle after its enable.

A marker free clears one column in every row, so P1's rows keep their hold and clear logic, and each gate
opens for its own allocation and for every registered marker done, whose index compare then need not reach
the gates. P5 has a gate for each quarter (128 entries) of each vector: the placer keeps each vector's
registers beside its own logic, 800 um apart in the first trial of run R45, so one gate for both would
spread its tree over both places. P8 to P11 are the walker's registers that load together in one state:
``record_desc_q``, ``record_seq_q`` and ``record_session_q`` (P8), ``record_watermark_q``, ``record_crc_q``
and ``record_id_q`` (P9), ``marker_seq_q`` and ``marker_session_q`` (P10), ``tail_addr_q`` and
``tail_seq_q`` (P11). The remaining groups stay ungated for the reasons below.

- ``u_commit``'s request registers (0.27 mW at the sustained workload), the delta CRC state (0.18 mW) and
  the open table's ``count_q`` (0.45 mW) have an asynchronous reset, so their gates would also open while
  ``rst_n`` is asserted. That puts the slice's core reset, which the flow times from the ``rst_n`` port
  through the test-mode reset bypass, on 24 gate enables, and with them the routed slice missed its setup
  target (+0.139 ns at sign-off, run R48). The grant registers (0.24 mW) drive the slice's ports, and the
  top's ``read_beat_data`` (0.64 mW) takes the NV port's read data, with their budgets of section 8.1 read
  at those registers.
- The open table's entry state (``count_q`` and the six flags ``valid_q``, ``acked_q``, ``durable_q``,
  ``retiring_q``, ``granted_q`` and ``replay_q``, 10 registers an entry, 1.06 mW) is set and cleared by
  different events, so a gate would serve 10 registers of one entry. ``pick_q`` (22 registers, 0.11 mW)
  takes the pick vector on every cycle, so its gate would open for each pick and for the cycle after it,
  which clears the vector. It stays with the entry state.
- The walker's 12 other 32-bit registers (``session``, ``ptr_q``, ``expect_q``, ``crc_q``,
  ``scan_ptr_q``, ``scan_expect_q``, ``skip_ptr_q``, ``last_session_q``, ``bad_session_q``,
  ``corrupt_seq``, ``group_any_q`` and ``tail_crc_q``, 1.90 mW together in run R42) each load in
  states of their own, so each would need a gate for one register.

The walker's marker queue (section 3.1, step 8) has a gate for each of its two slots (107 registers each),
which opens only when a marker is queued or queued again, as the sequencer's entries have. Ungated, the
slots drew 0.94 mW at the workload in the first layout of the queue (run R42).

Those groups are the next candidates if a later workload asks for more. The targets of release 1.5 are
20% below release 1.4 at the slice and 15% below it at the top with its slices, with the ECO levels held
to the figures below. The sign-off configuration of each level states its target as a goal on the power
figure, so sign-off checks it, over the sustained workload (section 10.2). The expected figures below
were worked out for release 1.5 over the workload's first part, on which the targets were set.

==================  ==============  ================  ===========
View                Release 1.4     Expected          Target
==================  ==============  ================  ===========
Slice               16.98 mW        12.75 mW          13.6 mW
ECO slice           17.18 mW        12.95 mW          13.9 mW
Top with slices     112.38 mW       85.84 mW          95.0 mW
ECO top             114.37 mW       87.84 mW          97.0 mW
==================  ==============  ================  ===========

The ECO levels are expected to save what the frozen levels save, since the ECO changes neither registers
nor gates.

The slice gains 29 gates (894 um2). P2, P3 and P4 lose their hold paths, estimated at one two-input gate
a counter or ``match_q`` bit (7.3 um2, since the enable merges into the next-state logic) and one 2:1
multiplexer a ``head_*`` bit (18.1 um2), 2,519 um2 together. P1 keeps its logic. Cell area is expected
to fall by about 1,630 um2, so the slice's utilization falls from 52.49% to about 52.31%, inside its
window of 51.5% to 52.5%, and the outline of section 7.1 stands. The top gains 26 gates (802 um2) and
loses the hold paths of P6 to P11 (about 9,400 um2), so its cell area falls by about 8,600 um2.

The slice's registers behind gates take their clock one gate later than the free registers, and the tree
builder balances gated against free branches only coarsely, so the slice's hold slack and its port
registers are watched at the first layout. The enables end at the gates, which the tree reaches earlier
than the registers, and sign-off times them as clock-gating checks against that earlier edge. At the top
the new gates sit under the column taps of section 5.4, and the flow builds their trees as it does for the
existing gates. The trunks to the slice clock pins and the shift matching are unchanged, but the top
registers' arrivals (2.195 to 2.353 ns in release 1.4) must stay within 3.40 ns and balanced with the
slices' registers, and the slices' insertion delay of their views can move with the new gates. Scan chains
keep every register, so the chains keep their lengths. A mutant that holds a gate's enable high keeps a
clock running and changes no value that the testbench can see, wherever the register keeps its own hold
logic (P1, P5).

10.5 Result
-----------

The slice holds its wait matrix, event counters, replay entry fields and ``match_q`` behind gates (P1 to
P4), and its ingress and replay port registers and its delta register (P12 to P14). The top holds its event counters (P6), the two slots of the walker's marker queue and the walker's
retired and marker-pending vectors (P5) behind gates, P5 with a gate for each quarter of each vector
(eight gates). Every gate in front of registers with an asynchronous reset also opens while ``rst_n`` is
asserted: in the netlist simulation from a random start whose reset synchronizer already read 0, stopped
counters never took their reset (run R38). P5 and P7 to P11 were built in run R38 in four arrangements
that missed the top's clock targets, and P8 to P10 in run R42 twice more. In R42 the record header's beats 0 and 1 with the marker's seq and session
(P8 to P10) left the routed top at -0.117 ns, after the gate of beat 0 had set the replay's longest paths
later, and beat 1 with the marker entry (P9, P10) stopped the top's global route on congestion, so both
were dropped. P5 was built in run R45, once each gate's clock buffer stood beside the tree net that it
joins (section 5.4); the routed top's registers of ``clk`` then lay at 2.483 to 2.785 ns, 0.048 ns after
the slices' registers, and with release 1.7's slices they lay at 2.192 to 2.536 ns, 0.081 ns after them
(run R48). On release 1.8's top they lie at 2.158 to 2.425 ns, 0.050 ns after them (run R50). The slice's global-route stage recovers power down to 0.25 ns of setup, which
keeps the routed slice inside its utilization window (section 7.1). The measured figures of the sign-off
power runs over the sustained workload (section 10.2) are given below (run R48 for the slices, run R50
for the tops of release 1.8), beside release 1.6 over the same span (run R48) and release 1.4 over the
first part (run R36). Release 1.6's top is given with
its own cells over the sustained span and each slice at the slice's 14.78 mW; its ECO levels were not
measured there.

==================  ==================  ==================  ===========  ===========
View                Release 1.4         Release 1.6         Measured     Target
                    (first part)        (sustained)         (sustained)
==================  ==================  ==================  ===========  ===========
Slice               16.98 mW            14.78 mW            12.29 mW       13.6 mW
ECO slice           17.18 mW            not measured        12.51 mW      13.9 mW
Top's own cells     44.47 mW            38.97 mW            38.92 mW
Top with slices     112.38 mW           98.07 mW            88.09 mW       95.0 mW
ECO top             114.37 mW           not measured        90.20 mW      97.0 mW
==================  ==================  ==================  ===========  ===========

Every level meets its target over the sustained workload. The ECO top's own cells draw 40.15 mW.

==================
11 Late kit update
==================

The first release is closed on the kit as installed. The foundry's later update, from its radiation
qualification, bans the cells below and raises wire capacitance by 10% on Metal1 to Metal5. A build-time
script applies both to a copy of the installed kit. The update is taken as an ECO on the frozen database of
each level, with outline, pins, SRAM placement and every frozen cell unchanged, so the frozen slice
abstract stays valid and the top takes the ECO slices in place of the frozen ones. The result must hold no
banned instance at either level and meet every target at the raised capacitance. Any RTL or test change
for the ECO would be a patch in ``eco/`` that the build applies to a copy, and the frozen RTL and scripts
still rebuild the frozen database.

11.1 Trial
----------

An ECO trial on the routed frozen slice counted the banned instances and timed the slice on both wire
models before any change (R08). The counts are listed below.

==========================  ==========  ===================================================
Banned cell                 Instances   Replacement in the ECO
==========================  ==========  ===================================================
``sg13g2_xnor2_1``          1,562       ``sg13g2_xor2_1`` in place, inversion carried on
``sg13g2_dlygate4sd1_1``    33          ``sg13g2_buf_1`` in place, then hold repair
``sg13g2_dlygate4sd2_1``    9           same
``sg13g2_dlygate4sd3_1``    4           same
``sg13g2_mux4_1``           0           three ``sg13g2_mux2_1``, not needed
``sg13g2_ebufn_2``, 4, 8    0           none, the RTL has no tri-state driver
==========================  ==========  ===================================================

The XNOR gates come from synthesis, mostly from the CRC trees and the stripe comparators of the open table.
The delay cells were added by hold repair, most of them on the paths from ``rp_in_data`` to the replay
output's port registers. The raised capacitance cost 0.087 ns of setup (+0.365 ns to +0.278 ns at the slow
corner), within the 0.3 ns that the frozen design keeps for it, and hold moved by at most 0.013 ns.

11.2 Method
-----------

The slice's ECO runs in six stages (``make eco-slice``), on the updated kit's cells and wires. The top's
runs in the same way without the downsizing stage.

1. Swap. Each delay cell becomes ``sg13g2_buf_1`` in its place. Each ``sg13g2_xnor2_1`` becomes an
   ``sg13g2_xor2_1`` of the same name and place, and its inversion is carried forward through the XOR and
   CRC trees, where two inversions cancel. Where an inverted net also feeds further XOR gates it is split
   first, and an inverter goes between the trees and the other loads. A gate whose inverted output leaves
   the trees alone is righted at one of its inputs, taken in this order at the slice:

   a. A buffer whose every load is such a gate becomes the inverter of the same drive, under its name
      and in its place; each inverter is narrower than its buffer, so nothing moves.
   b. An input that an inverter drives is taken from that inverter's input instead, where the inverter
      keeps another load, the source net stays within the fanout limit of 8, and the gate lies within
      10 um of the source net's pins, so that no driver sees a long new wire.
   c. Gates that read one net share one inverter on it, up to eight gates an inverter, the net with the
      most such gates first. Most such gates are the open table's comparators, which compare a value
      fanned out to several entries with each entry's register.
   d. Elsewhere an inverter goes on the input with the most setup slack.

   The new inverters are legalized with every other cell locked.
2. Route. The changed nets are routed again by incremental global and detailed routing.
3. Downsize (slice). On the routed result, extracted as sign-off does it, each logic cell whose setup
   slack allows takes a smaller size of its own kind, in place, keeping 0.1 ns of setup in hand. Clock
   tree cells, registers, lockup latches, cells at the slice's ports (whose gate and diffusion areas the
   top's antenna rules read from the abstract) and drivers of SRAM inputs are held. A frozen cell that
   would grow keeps its size; a cell on the worst path takes its size back until setup holds the margin,
   and so does the driver of any net over a slew, load or fanout limit. The stage writes its own report of
   every change (``reports/downsize.rpt``).
4. Repair. Hold is repaired with the frozen flow's margins (0.05 ns, 0.1 ns at the SRAM inputs), with the
   banned cells excluded and every frozen cell locked. A frozen cell that repair sizes keeps its place,
   and takes its old size back if it would grow.
5. Route. The repaired nets are routed again.
6. Finish. Fill cells, supply connections, router and antenna checks, and the final database, GDS and
   views.

The frozen check of the sign-off command then confirms that ports, logic, clock tree, placement, pins, pin
order and outline are those of the frozen design.

11.3 Result
-----------

The first slice ECO (R09) compared the frozen slice on the updated wires with the ECO result as below.

=======================================  ===========  ===========
Figure                                   Frozen       ECO
=======================================  ===========  ===========
Banned cells                             1,608        0
Setup slack, func, slow corner           +0.278 ns    +0.277 ns
Hold slack, func, fast corner            +0.014 ns    +0.088 ns
Hold slack, shift, fast corner           +0.092 ns    +0.105 ns
Cells added                                           1,188 (773 inverters, 415 buffers)
Cells replaced in place                               1,608
Cells removed or moved                                0
Nets routed again                                     4,786
=======================================  ===========  ===========

In R09 the slice ECO passed the sign-off groups for slack, electrical, clocks, placement, routing, antenna,
grid, macros and the frozen check, and the equivalence job proved the ECO netlist equal to the RTL; DRC
and LVS of the ECO GDS were not run then.

On the final layouts the ECO was taken on both levels in run R26 (release 1.2), inside one ``make
signoff``: it took 1,609 banned cells out of the slice and 4,077 out of the top, leaving none, and the
whole sign-off runs of ``plj_slice_eco`` and ``plj_top_eco`` gave SIGNOFF PASS, DRC, LVS and the frozen
check included, with setup +0.200 and +0.293 ns and hold +0.078 and +0.079 ns at +10% wire capacitance.
The slice's swap added 362 inverters (773 in R22) and its downsizing gave back 7,697 um2 on 1,101 cells,
so the ECO slice stands at 52.09% utilization, inside the window (53.24% in R22, run R25). On the top of
release 1.3 (run R30) the ECO took out 5,136 banned cells, and the whole sign-off run of ``plj_top_eco``
passed with setup +0.122 ns and hold +0.075 ns. On the top of release 1.4, with the clock trunks of
section 5.4, its whole sign-off run passed with setup +0.346 ns and hold +0.121 ns (run R35). The
Leeway-PLJ Integration Notes, section 10, give the counts and slacks of each run.

======================
12 Verification status
======================

The testbench is written from this document and the Leeway-PLJ Interface document. Its runs are listed
below.

=====================  ==========================================================================
Run                    Checks
=====================  ==========================================================================
``test=workload``      mixed updates, then a sustained 4 KiB stream that fills the open tables
                       (throughput figure, activity for power, marker wait)
``test=overlap``       overlapping updates, frees on every pipeline cycle (J1, J2, J4, J12)
``test=nv_errors``     error responses on records, markers, tail records and replay reads, two on
                       cycles running (J5)
``test=tokens``        duplicate, stale, flipped and pre-reset tokens, index errors (J6, J13)
``test=reset_core``    ``rst_n`` in a burst and with B pending, then replay (J7, J13)
``test=power_loss``    power loss at every protocol step, double power loss (J3, J8, J10, J11)
``test=retire_order``  out-of-order retirement, tail and markers, a marker across the index wrap (J9,
                       J12)
``test=resets_other``  ``dma_rst_n`` and ``ring_rst_n`` alone in traffic, first-cycle access, reads
                       at ring edges 3 to 6 after a ring reset
``test=ring_traffic``  register access during traffic, a core reset swept over a read, a read at the
                       second ring edge after a core reset
``test=review_cases``  cases 1 to 7: the second review (J4, J10 to J14) and a model counterexample
``test=random``        random traffic, seeds 1 and 2
=====================  ==========================================================================

The cell counts of section 9 are synthesis figures. The outlines of section 7, the clock trees of
section 8.4 and the ECO of section 11 are as built, and each measured figure names its run. The port budgets of
section 8.1, the SRAM path budgets of section 8.3 and the throughput of section 9 are derived from the
constraints, the SRAM timing models and the beat count. Run R51 (release 1.8) is one ``make signoff``
from a clean checkout; its verdicts and project checks are recorded with it and in the README. The
surviving mutants are listed in the README with their reasons.

The project's own equivalence checks prove the slice's stitched netlist and the top's synthesized netlist
equal to the RTL, with the SRAMs and, at the top, the four slices as black boxes compared at their pins
(``make slice-equivalence``, ``make top-equivalence``). The top's proof closes every compare point, the
index SRAMs' data inputs among them, which the sign-off command's comparison leaves to random cycles. Both
hold ``scan_en`` at 0 and leave out the scan outputs, so they judge neither scan mode, glitches nor clock
crossings, and they pass only when the equivalence tool exits 0 with every point proved. ``make signoff``
runs both.
