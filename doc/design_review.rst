.. =============================================================================
.. design_review.rst : design review cases, fixes and coverage
.. =============================================================================

########################
Leeway-PLJ Design Review
########################

The specification was reviewed before any design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the hazards of the journal protocol. Only faults shown by a failing case are listed. The revised protocol
was reviewed again in the same way, which gave cases R2-1 to R2-6, and the protocol models gave cases PM-1
to PM-3. No requirement was eased. Rules J1 to J14 and the sections named are those of the Leeway-PLJ
Parity-Log Journal Datasheet.

==============
1 First review
==============

The cases of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - An update to stripe 8 is compared while slot 5 holds an older update to the same stripe, so match bit 5 is registered. The last token of slot 5 frees it on the next edge, before the new row is written. The new entry then waits on a slot that is gone, or on itself if it takes slot 5, and is never granted. The tail stops and every slice stalls.
     - serious
     - Match vector masked by every free while it is held, column clear wins over a row write, no entry waits on itself (J2). A free is now the release of a retiring slot by its marker-done (J12), and the masking applies to it.
     - open-table model, ``test=overlap`` with the last token on the compare, allocate and stall cycles, assertions in ``plj_open_table``
   * - DR-02
     - Two records from different slices are written with different AXI IDs. The later one is answered first and granted. Power fails with the earlier record torn, replay stops there, and the granted record is never replayed.
     - serious
     - Durable watermark over all earlier records, one AXI ID, non-bufferable writes (J3).
     - message model, ``test=power_loss``
   * - DR-03
     - The first burst of a record returns SLVERR and the second OKAY. A grant on the last B lets the engine write while the record lacks its intent beat. A read error during replay is taken as the torn end.
     - serious
     - Failed jobs rewritten whole at the same addresses, then a fatal error that closes the ingress. Replay reads retried and reported (J5).
     - ``test=nv_errors``
   * - DR-04
     - Entry 40 frees slot 3, which entry 45 then takes. A repeated token for entry 40, or one whose index bit was upset, still names slot 3 and frees entry 45 early. A token from before a reset does the same.
     - serious
     - Tag of slice, slot, index, generation and epoch checked against the granted slot, other tokens dropped and counted (J6).
     - ``test=tokens``, ``test=review_cases`` case 2
   * - DR-05
     - ``rst_n`` falls 100 beats into a 256-beat burst. The NV buffer, not reset, takes the next record's beats at the old addresses or returns the old B for the new record. Head and seq restart while unretired records remain.
     - serious
     - NV port reset by ``rst_n``, core reset treated as power loss, ingress closed until replay (J7).
     - ``test=reset_core``
   * - DR-06
     - Replayed records have no index entry or tag, and no token can retire them. A new record retires and moves the tail past them while the engine still repairs their stripes. A second power loss then skips them.
     - serious
     - Replayed records re-enter their slices with a slot, an index entry and a grant tag, and retire through tokens (J8).
     - message model, ``test=power_loss`` with the second power loss during the replayed drive writes
   * - DR-07
     - Updates to data chunks 0 and 1 of stripe 42 both cover bytes 0 to 4095. Compared by chunk they do not overlap, both are granted, and both read the same old parity, so one delta is lost.
     - moderate
     - Overlap by stripe and beat range, whatever the chunk (J1).
     - ``test=overlap`` with two data chunks of one stripe, the reference model's check of every grant against older overlapping entries
   * - DR-08
     - The slot count is kept in the slice, and the top never learns which token is the last. The tail stays put and the index fills after 511 more records.
     - moderate
     - Retire notice with the index entry at every last token, marker-pending and retired vectors in flops at the top (J9).
     - ``test=retire_order``
   * - DR-09
     - S1 and S2 placed back to back put Metal2 shapes 0.05 um apart (1,288 pairs under the 0.21 um rule) and Metal4 straps too close. The LEF does not show it, and only DRC on the GDS fails.
     - serious
     - 5 um gap under a hard placement blockage, kept for any two back edges (section 7.2).
     - slice DRC in R05 (passed), floorplan check of the gap and its blockage
   * - DR-10
     - Stages at a third and two thirds of the die fall over the index SRAMs. Their 576 flops then crowd the 139 um logic band with the AXI, replay and index buses, about 800 east-west wires for 576 tracks.
     - serious
     - Stage 1 west of the first index SRAM, stage 2 east of the second, middle segment over the SRAMs with a full cycle (section 7.4).
     - R06, pass-through banks beside the SRAMs and the routed top's setup
   * - DR-11
     - The slice bands summed to 1,554 um in a 1,540 um core, and the cell estimate gave 50.2% utilization instead of 52%. The fallback outlines were missing.
     - moderate
     - Outline derived from the band stack and the 52% target, again after synthesis, with fallback outlines (sections 7.1 and 7.5).
     - R04 and R05 (routed utilization), R07 (the slice's whole sign-off, in progress), floorplan check
   * - DR-12
     - Synthesis maps comparators, CRC and SEC-DED to ``sg13g2_xnor2_1`` and wide selects to ``sg13g2_mux4_1``, and hold repair may add delay cells. The ECO must rebuild each on the placed database, at the raised capacitance.
     - moderate
     - Not adopted as proposed (banning the cells from the first build), because the first release is closed on the installed kit and the ECO replaces banned instances. The 0.3 ns setup slack at freeze and an early ECO trial are kept (section 11).
     - R08 (trial counts and slack), R09 (slice ECO, no banned cell left)
   * - DR-13
     - The strip's Metal1 rails run east to west, parallel to the TopMetal2 straps, which cannot land on every rail. Most rows of the top stay unconnected.
     - moderate
     - TopMetal1 straps over the strip alone, joined to the rails and to TopMetal2 (section 10).
     - the top's grid check in the whole sign-off, not yet run

===============
2 Second review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Update A to beats 0 to 3 of stripe 8 is accepted but not granted, and update B to beats 2 to 5 of the same stripe follows. If the engine takes B's old data from the drives, without A, the delta of B is formed against stale bytes, and parity is wrong once both are applied or replayed.
     - moderate
     - Old-data rule on the engine (J4). The block keeps only the deltas, not the data, and cannot check it.
     - ``test=overlap``, ``test=review_cases`` case 1, whose reference model checks every replayed delta
   * - R2-2
     - The walker advances the tail and the sequencer reuses the entries and NV space behind it before the new tail record is durable. Power fails, the old tail record still points into space now holding new records, and replay reads them as the old ones.
     - serious
     - Entries released only on the OKAY of the tail record that passes them (J10).
     - ``test=review_cases`` case 2, with the tail-record write held and failing once
   * - R2-3
     - Replay ends at torn record 11 and discards record 12 behind it. A new record 11 of the same length takes the old one's place, and power fails again before a new record 12 is written. The next replay finds the old record 12 with a good header and the next seq, and replays a record that was never granted.
     - serious
     - Session in every record, new session written durably at each replay, replay ends where the session decreases (J11).
     - message model, ``test=review_cases`` case 3
   * - R2-4
     - Entry A retires and an overlapping entry B is granted, so the engine writes B's data. A's marker waited for the tail and was not yet written. Power fails, and replay applies A's delta again over B's data.
     - serious
     - Retiring guard (J12). The last token moves the slot to a retiring state, in which it still takes part in the overlap compare and keeps its wait column. The slot frees only when its marker is durable, so an overlapping successor is granted after that marker, whether it arrived before or after the last token. This replaces a per-slice marker barrier, which did not hold a successor that arrived after its predecessor's last token.
     - both models, ``test=retire_order``, ``test=review_cases`` case 4
   * - R2-5
     - The epoch is a register cleared by ``rst_n``, and after a core reset it restarts at the old value. A token from before the reset then matches a new entry with the same index and generation.
     - serious
     - Epoch taken from the persisted session, whose tail record returns OKAY before any record is presented (J13).
     - ``test=tokens`` with pre-reset tokens, ``test=reset_core``, ``test=review_cases`` case 5
   * - R2-6
     - A bit in the delta of a durable, granted record is upset in the NV buffer. Replay ends at its bad CRC and discards every later granted record.
     - serious
     - Header CRC and watermark in every record, look-ahead over later headers, skip and count the corrupted record (J14).
     - ``test=review_cases`` case 6, ``test=power_loss`` across the ring wrap

================================
3 Protocol model counterexamples
================================

The protocol models of the datasheet, section 3.7, found the three counterexamples below on the earlier
protocol. Each is closed in the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PM-1
     - Update 1 on the stripe of update 0 is held between compare and allocate when the last token of update 0 frees its slot. The free masks its match bit, so update 1 is granted before the marker of update 0 is durable.
     - serious
     - Retiring guard (J12), the same fix as R2-4.
     - both models, ``test=overlap`` with the last token on the compare, allocate and stall cycles
   * - PM-2
     - Record 0 never lands, so a replay ends there and discards record 1. A new record takes seq 0 and retires, and the tail record names the head (seq 1). After the next power loss, replay starts at seq 1 with no session to compare and replays record 1.
     - serious
     - The tail record names the newest retired record, whose session ends the next replay at the stale record (section 3.1).
     - message model, ``test=review_cases`` case 7
   * - PM-3
     - A match vector registered on the edge of a free keeps the freed slot's bit, and stage A writes the entry into that slot waiting on itself.
     - serious
     - The match vector is also masked with the free of its own edge (J2).
     - open-table model, ``test=overlap``

===========================
4 Review of a smaller strip
===========================

The smaller strip of the datasheet, section 7.6, was read against the budgets before any layout (cases
R3-1 to R3-5), and its derivation was then worked through by a reviewer who had no part in it, before
the first layout of a candidate (cases R4-1 to R4-11). R28 to R30 are the candidate runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - At 132 rows with the SRAM pair at the centre, the band above it is 292.62 um, about 1,150 tracks, and only Metal5 crosses the SRAMs, where the pass-through takes 288 of about 340 tracks. With the sequencer beside the SRAM pins the band's entry cut carries about 1,635 wires, 142% of its tracks.
     - serious
     - Arrangement A is not taken (section 7.6). Every attempt counts the wires across full-height cuts at global route with ``scripts/strip_figures.tcl``, which the release reads at 83% on its busiest cut.
     - derivation, section 7.6; R28 to R30, global route
   * - R3-2
     - Held out of the band, the walker, AXI master and sequencer take about 460,000 um2 in about 900,000 um2 beside the pair, 53% to 56%, above the slice's 52%, and their cut of about 1,214 nets exceeds the tracks left.
     - serious
     - The derivation judges each arrangement by the local utilization of the rows left to the units; the floorplan check reports the strip's utilization.
     - derivation, section 7.6; floorplan check of R28 to R30
   * - R3-3
     - Setup on global routes moved between -0.32 and +0.42 ns over runs with the same settings (R06), and the ring's long wires read up to 0.4 ns apart between estimate and extraction (R13).
     - moderate
     - Candidates are decided at global route on overflow, the congestion map and the cuts, and timed after detailed routing and extraction.
     - R28 to R30
   * - R3-4
     - The completion token's edge 5 has 4.0 ns in the top against the slices' 4.25 ns on ``cpl_*``, and edge 3 about 1.3 ns from the SRAM pins to the capture registers; both wires move with the SRAMs.
     - moderate
     - Section 7.6 works edges 2 to 5 for the farthest slice; the routed timing of each candidate that is routed is read for them.
     - R28, routed timing
   * - R3-5
     - The pin zones of the floorplan check are defined relative to the SRAMs, and the ring and DMA pins move with the strip.
     - minor
     - The check takes its zones from where the SRAMs stand (stacked, side by side); the split floorplan needs its own zones before it is adopted.
     - floorplan check, commit 2d1794e
   * - R4-1
     - The stack's west edge was counted at 96% with 4% for the Metal5 straps; the straps take 11%, clock, reset and scan add 20 to 55 wires, and the release's reference is 82% over the band, not 69%. The edge then runs at about 100%, and B needs 148 to 151 rows.
     - serious
     - Section 7.6 restated on one basis; B is attempted at 148 rows, where global route read the edge's channel at 109% and the band above the stack at 104%, up to 182% locally.
     - R29, global route
   * - R4-2
     - About 400 nets start on slice pins directly above the stack, where the upper SRAM blocks Metal2 and Metal4, and 182 tracks of band cannot take them.
     - moderate
     - Counted in the derivation; B fails there (R29's hot spot at the stack's west edge above the stack).
     - R29, congestion map
   * - R4-3
     - All 266 SRAM nets leave the channel by its west mouth: at 70 um that is 97% of its tracks, and 120% with the capture registers at the channel's centre.
     - moderate
     - Channel widened to 80.82 um (21 rows); capture registers under their DOUT pins. R29 still read 109% in the channel at the mouth.
     - R29, global route
   * - R4-4
     - A_DOUT allows 64 fF; central capture puts about ten bits per SRAM past it at the raised capacitance.
     - minor
     - Capture registers under their DOUT pins (section 7.6).
     - not reached: B was not routed
   * - R4-5
     - With the pass-through crossing every cut from the west edge to the first bank, the cuts inside the units' strip reach 73% to 79% before the units' own nets.
     - moderate
     - Every attempt is read at the die centre and the unit boundaries as well as at the SRAM edges.
     - R28 to R30, global route
   * - R4-6
     - The figure script counted only the band above the highest SRAM, which misses the channel and the Metal5 over stacked SRAMs.
     - moderate
     - The script counts full-height lines by zone and layer, with the straps and the SRAMs' blockage taken off the tracks.
     - ``scripts/strip_figures.tcl``, R28 to R30
   * - R4-7
     - Attempt 2 at 140 rows would run at 88% to 92% and miss the area by construction; attempt 3 with both banks west of the stack keeps the same demand.
     - moderate
     - Attempt 2 is B at its derived 148 rows; the third attempt is chosen from what limits the first two.
     - R29, R30
   * - R4-8
     - One SRAM under slice 0 and one under slice 3, pins north, leaves each column at 61% to 84% and the middle rows at about 50%, and was not judged.
     - moderate
     - Judged as arrangement D and taken as the first attempt.
     - R28
   * - R4-9
     - A and C were judged on tracks that left out the Metal5 over the SRAMs, which B counted.
     - minor
     - All arrangements on one basis in section 7.6; both still fail on utilization.
     - derivation, section 7.6
   * - R4-10
     - The token zone within 400 um west of the stack lay under the first bank.
     - minor
     - The zone is measured from the bank's west edge in the flow and the check.
     - floorplan of R29
   * - R4-11
     - The die area is 7,168,038 um2, edge 2 was not worked, and section 8.2 still places the tracker at the die centre.
     - minor
     - Figures corrected and edge 2 added in section 7.6; sections 7.3, 7.4 and 8.2 follow only an adopted outline.
     - derivation, section 7.6

=========================================
5 Review of the top's clock distribution
=========================================

The clock trunks of the datasheet, section 5.4, were worked through by a reviewer who had no part in them,
with the customer's requirements, the section, its calculation (``scripts/clock_figures.py``) and the
clock stage's scripts. The review came after the first trunk builds of run R33, not before them, and read
their flow reports as well as the derivation. Cases R5-1 to R5-7 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - With ``ring_clk`` on the south edge the floorplan check reads "1 of 100 not west: ring_clk (south)", and sections 7.3 and the integration notes still put it west.
     - serious
     - The move is written as the one pin exception in sections 5.4 and 7.3 and in the integration notes' pin table. The floorplan check gives ``ring_clk`` a group of its own beside the clock pins, and fails release 1.3's top on it.
     - floorplan check, seen to fail on a copy of the routed top with ``ring_clk`` on the west edge in R35, and every ``make signoff`` from R36
   * - R5-2
     - The routed top's registers of ``clk`` read 0.225 ns after the slices' registers, because the delay sections were sized on the placement estimate, which reads the builder's trees about 0.25 ns early, and the routed trim only raised the earliest column to the latest. The worst frozen path became top to slice at +0.332 ns.
     - moderate
     - Sections sized one growth (0.3 ns) short on the estimate, with the repairs' wire values, and completed on the extraction from the head of each section up to the slices' registers.
     - ``report_trunk_match`` in the routed report, R34
   * - R5-3
     - Without buffers at the root of ``dma_clk`` the pass-through's registers launch 1.1 ns before the shift-mode port reference, and the ECO top's shift hold on ``dma_out_*`` read +0.047 ns.
     - moderate
     - The root buffers of ``dma_clk`` are derived in section 5.4 from the shift-mode port budgets (about ten cells).
     - shift hold at the fast corner, R34
   * - R5-4
     - The ECO top read +0.128 ns of setup against +0.25 ns, on a path within one column and on top-to-slice paths, and section 5.4 derived no ECO margin.
     - moderate
     - R5-2's fix, and the ECO repairs setup to 0.30 ns (section 5.4).
     - ECO top's setup report and sign-off run, R34
   * - R5-5
     - The calculation read the register clock pin as 0 fF (a scan cell's test_cell group) and loaded each tree level with one pin, so the register trees came out at 10.8 pF and 0.16 ns early.
     - minor
     - Pins are read outside test_cell and levels carry their fanout; section 5.4 gives 21.6 pF and four delay cells.
     - calculation, section 5.4
   * - R5-6
     - The flow checked the slice pins against 0.30 ns, and not at all at the ECO top.
     - minor
     - The trunk top's routed report checks 0.211 ns, and the ECO top's shift report runs the same check.
     - routed reports of the top and ECO top, R34
   * - R5-7
     - ``TOP_CLOCK`` defaulted to the release 1.3 trees, so ``make signoff`` would judge the targets on the old clock.
     - minor
     - The trunks become the default once the candidate passes sign-off.
     - the default from commit 67692e9; clean ``make signoff``, R36

The last column of each table names the bench run, protocol model, flow run or check that covers the
case. Bench runs are ``test=`` names of the testbench, the models are those of the datasheet, section 3.7,
and R01 to R37 are the run records in ``runs/``.

==========================
6 Review of the power plan
==========================

The power chapter of the datasheet, sections 10.2 to 10.4, was worked through by a reviewer who had no
part in it, with the customer's requirements and the chapter, before any RTL change for it. The reviewer
recomputed the budget, the load rates, the savings, the areas and the utilization from the sign-off run of
release 1.4 (R36), its routed netlist and the RTL, and did not time the new enables or trees. Cases R6-1
to R6-8 are listed below, and the chapter was revised for each before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The plan gated the slice's replay port register. Its input ``rp_in_data[77]`` to ``port_data[77]`` is the slice's worst hold path at the fast corner (+0.020 ns, with a hold buffer already on it, and the next four paths are its neighbours), and one gate stage takes 0.077 ns at that corner.
     - moderate
     - The port register stays ungated, for the same reason as the other port registers (section 10.4).
     - slice hold at the fast corner, sign-off timing of release 1.5
   * - R6-2
     - The index read register ``read_code_q`` was left ungated as if it took the early SRAM clock; the routed top clocks it at 2.12 to 2.26 ns with the ordinary registers, and only the SRAM clock pins are early.
     - minor
     - Gated as P7 on its one load condition.
     - top power and timing, sign-off of release 1.5
   * - R6-3
     - The walker's registers were left ungated as one register a state, but ``record_desc_q``, ``record_seq_q`` and ``record_session_q`` load in one statement (120 registers), and so do three more groups (80, 64 and 64 registers).
     - minor
     - Gated as P8 to P11; the 13 registers that load alone stay ungated.
     - top power, sign-off of release 1.5
   * - R6-4
     - ``match_q`` was counted with the entry state that six events set and clear, but it is one 22-bit register loaded only in the compare and allocate stages; the entry state is 10 registers an entry, not 12.
     - minor
     - ``match_q`` gated as P4, and the counts corrected.
     - section 10.4
   * - R6-5
     - The clock share of a register, 0.77 uW, averaged in the 2,891 pins behind the existing gates, whose trees draw 0.116 mW; the free leaves draw 1.12 uW a pin, so each saving was about 0.74 uW a register too low.
     - minor
     - The shares are taken from the free leaves and the gated trees of each level (1.08 uW at the slice, 1.01 uW at the top), printed by ``scripts/power_budget.py`` from the routed netlist.
     - section 10.2
   * - R6-6
     - P1's enable went through the 22 index compares of the marker free, which read the gated index registers, into 22 clock-gating checks.
     - minor
     - The rows keep their clear logic, so the registered marker done alone opens the gates.
     - gating checks in sign-off timing, release 1.5
   * - R6-7
     - The load-rate table gave 0.294 for the delta buffer's ``pin_q``; the script prints 0.050 for the same run.
     - minor
     - Reprinted from the script.
     - section 10.3
   * - R6-8
     - The targets column gave no source and no check.
     - minor
     - The targets are release 1.5's, stated in section 10.4, and each level's sign-off configuration holds its target as a goal on the power figure.
     - the goals check of sign-off, release 1.5
