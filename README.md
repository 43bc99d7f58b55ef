# Leeway-PLJ

Leeway-PLJ is the parity-log write-hole journal of a RAID-on-chip storage controller, built on IHP SG13G2
at 117.6 MHz. Before the RAID engine starts a parity read-modify-write, the block writes an intent record
and the old-data delta to a nonvolatile buffer over AXI4, and grants the write only once the record is
durable. Entries retire in stripe order as the drives' completion tokens arrive, and after a power loss the
same walker replays every record that was not retired. The design is one top level, `plj_top`, with four
identical hardened slices, `plj_slice`, and 18 SRAMs.

![Routed top level](doc/images/plj_top.png)

The picture shows the routed top of release 1.8 (run R50; made by `make pictures`): the four slices in a row, the strip along the
south edge with one index SRAM under each end slice. The second shows the designed clock trunks over the
strip, `clk` in red and `ring_clk` in blue (specification, section 5.4). `make pictures` makes both from the
routed database.

![Clock trunks of the routed top](doc/images/plj_top_trunks.png)

**Release 1.8 is signed off.** One `make signoff` run from a clean checkout (run R51, commit f2a6def)
gave SIGNOFF PASS for `plj_slice`, `plj_slice_eco`, `plj_top` and `plj_top_eco`, with power and static
drop at the sustained workload, and every project check passed. The pending list is empty.

Release 1.8 keeps the kit's recommended rule TM2.bR at the top: a TopMetal2 line wider than 5.0 um that
runs beside another for more than 50 um keeps 5.0 um from it. The top's 6 um VDD and VSS straps stand
5 um apart in each pair, and every level's sign-off configuration runs an own deck for the rule
(`signoff/decks/topmetal2_space.drc`), which finds no marker at any level. The slices are release 1.7's;
the top and the ECO top were laid out again (R50).

Release 1.7 takes the power figure, and the static drop at that power, over the sustained workload: the
span of the workload run's 4 KiB stream over which the bench measures the throughput, not the mixed
updates of its first part. Release 1.6's slice drew 14.78 mW there, against its target of 13.6 mW. The
slice's ingress and replay port registers and its delta register, which loaded on every `clk` edge, now
load only behind clock gates, and every level meets its power target over the sustained workload. The
slice and the top were laid out again (R48): the slice keeps its wires 0.3 um off the SRAMs' Metal1 edges,
the top's routed repair takes a second round on its own routes and aims the index SRAMs' clocks 0.7 ns
ahead, and the ECO top repairs setup to 0.35 ns. The interface and datasheet were corrected on the jobs
ahead of their W beats, a ring access repeated as the core leaves reset and tail records after a marker's
final error. Release 1.6 is run R46, commit b99517e. The figures below are sign-off figures of run R48
unless another run is named; the records are in `runs/`. Release 1.8's top figures are those of run R50.

## Targets and results

"Sign-off" means the `signoff` command's own measurement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS for all four in one clean `make signoff`; every project check passed | R51 |
| Power, sustained workload, typical corner | slice at most 13.6 mW, ECO slice 13.9 mW, top with slices 95.0 mW, ECO top 97.0 mW (goals of sign-off) | slice 12.29 mW, ECO slice 12.51 mW (R48), top 88.09 mW, ECO top 90.20 mW (R50) (sign-off, estimates; release 1.6 over the same span: slice 14.78 mW, top 98.07 mW) | R48, R50 |
| Core clock, slow corner, 5% OCV | 8.5 ns, setup slack >= 0; each level within 0.05 ns of release 1.4, that is at least slice +0.330, ECO slice +0.150, top +0.314, ECO top +0.296 ns | slice +0.567 ns, ECO slice +0.246 ns (R48), top +0.439 ns, ECO top +0.341 ns (R50) (sign-off) | R48, R50 |
| Hold, fast corner | slack >= 0; top and ECO top at least +0.05 ns in both modes | slice +0.050 ns, ECO slice +0.091 ns (R48), top +0.076 ns, ECO top +0.097 ns (R50) (sign-off) | R48, R50 |
| DMA clock, 133 MHz | 7.518 ns | met in the top's sign-off timing | R50 |
| Ring clock and scan shift, 20 MHz | 50 ns | met at both levels (sign-off) | R48, R50 |
| Top clock arrivals, slow corner | slice `clk` pins at most 1.70 ns; top registers of `clk` at most 3.40 ns, balanced with the slices' | slice pins 0.854 ns on average; top registers 2.158 to 2.425 ns, 0.050 ns after the slices' registers (routed report; release 1.7: 0.081 ns) | R50 |
| Shift skew at the slice pins | at most 0.211 ns at both corners, no root balance buffers | top 0.118 ns, ECO top 0.134 ns (routed reports) | R50 |
| Throughput | at most 265 NV-port cycles per 4 KiB update, sustained with the open tables full | 259.5 (`bench_update_cycles`, records 160 to 319 of the workload's sustained part) | R48 |
| Retire marker wait | a few microseconds from a slot's last token (1,000 cycles in the bench) | every marker of the workload within 1,000 cycles | R48 |
| Slice utilization | 52% | 51.84% (floorplan check, window 51.5% to 52.5%) | R48 |
| ECO slice utilization | 52% at the raised capacitance | 51.94% (floorplan check) | R48 |
| Channels between slices | at most 30 um | 20.16, 19.68, 20.16 um | R36 |
| Top die area | 7,168,038 um2 (at most 7,170,000 um2) | 7,168,038 um2, 3,498.72 x 2,048.76 um | R50 |
| Scan | four chains a slice, four at the top | slice 1198/1197/1197/1197; top 1211/1211/1211/1210 | R50 |
| Static IR drop | 1.5% per level and rail | slice 0.047%, ECO slice 0.042% (R48), top 0.058%, ECO top 0.070% (R50) (sign-off, at the sustained workload's power) | R48, R50 |
| Mutants | the sign-off command's bars | slice 93.3% and 80% of the control draw, top 93.3% and 95% (bars 85% and 70%); survivors listed under Known weaknesses | R50 |
| Equivalence of the synthesized top | every compare point proved | `make top-equivalence`: 3,470 of 3,470 compare points proved; the sign-off command's rtl check passes at both tops | R51 |
| TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR) | no marker | no marker at any level (own deck in each sign-off run) | R50 |
| DRC with the kit's extra rules, tops | clean | clean at the top and the ECO top (density not checked) | R50 |
| Late kit update | no banned cell; every target at +10% wire capacitance | 0 banned at both ECO levels; every target met | R48 |

## Status

Closed: the RTL at full size with its specification, protocol models and testbench; constraints for both
modes; both levels routed to GDS and the late kit update taken as ECOs on both; whole sign-off runs of
all four levels with every project check in one `make signoff` run (R30 for release 1.3, R36 for release 1.4, R46 for release 1.6, R49 for release 1.7, R51 for release 1.8), with DRC, LVS, gatesim,
equivalence, crossings, IR drop and timing passing at every level; the ECO slice inside its utilization
window, by taking the swap's inversions at buffers, nearby inverters and shared inverters and by
downsizing cells in place where setup allows (R25); the tops' DRC with the kit's extra rules on releases
1.2, 1.3, 1.4, 1.5, 1.6, 1.7 and 1.8 (R24, R27, R32, R37, R41, R47, R49, R50); a top with a 132-row strip and one index SRAM under each end slice, derived, reviewed and
routed (R28) after a stacked arrangement missed at 148 rows (R29); designed clock trunks for the top's
`clk` and `ring_clk`, derived and reviewed (specification, section 5.4; design review R5-1 to R5-7), tried
in fourteen trials (R33, R34) and adopted as release 1.4 (R35, R36); the hand-off views of all four designs
(`make handoff`, R37 for release 1.4, R41 for release 1.5 and R47 for release 1.6).
Release 1.5: a power budget by unit and a clock gating plan (specification, section 10; design review
R6-1 to R6-8), the slice's gates and the top's counter gates built and signed off (R38, R39), the top's
synthesized netlist proved equal to its RTL (`make top-equivalence`), the layout tool's corner options
behind the hooks of `tools/`, and one top design in the make files.
Release 1.6: the ring node, the write-retry count and the walker's retire markers mended, each fault with
a testbench check that failed on release 1.5's RTL, the workload run extended to the sustained state with
the open tables full, the interface, datasheet and integration notes corrected to the RTL, and all four
levels laid out again (R42); the walker's retired and marker-pending vectors behind clock gates and the
tops laid out again with them (R45), and all four levels run through one clean `make signoff` (R46).
Release 1.7: power and static drop judged at the sustained workload, the slice's ingress and replay port
registers and its delta register behind clock gates, and all four levels laid out again (R48).
Release 1.8: the top's TopMetal2 straps 5 um apart in each pair, for the kit's recommended rule TM2.bR,
an own deck for that rule in every level's sign-off configuration, and the top and the ECO top laid out
again (R50).

## Known weaknesses

- The kit's DRC deck, as the sign-off command runs it on the tops, runs the recommended rule TM2.bR but
  reports no marker of it on a top that breaks it 34 times (release 1.7's top, R50). The own deck
  `signoff/decks/topmetal2_space.drc` stands in for that rule at every level. A check of TopMetal2 against
  its own wide part in KLayout's flat mode, the form in which the kit's deck writes the rule, finds nothing
  on the own deck's test layout either; that this is why the sign-off's run reports nothing is inferred,
  not traced.
- TopMetal1 and TopMetal2 cover 16.2% and 19.9% of the top's die (R50's GDS), below the kit's minimum
  global density of 25% for each (rules TM1.c and TM2.c). Density is not checked at any level; the chip's
  fill must make up the difference.
- The ECO top of release 1.8 took its setup repair to its 0.35 ns margin by buffering: three sizing rounds
  left +0.319 ns, and the buffering step added 3,552 cells, so its cell area is 696,095 um2 against
  release 1.7's 671,435 um2 (R50). Its sign-off setup is +0.341 ns against a target of +0.296 ns.
- Release 1.7's slice has a shallower clock tree than release 1.6's (its registers of `clk` at 1.343 ns
  against 1.756 ns, routed, slow corner), while the clock to output of its ports fell by about 0.1 ns only.
  The top balances its registers with the slices' registers, so the paths from the slices' outputs into the
  top lost about 0.3 ns; the top closed with a second routed repair round and the index SRAMs aimed 0.7 ns
  ahead (R48).
- The gates of `u_commit`'s request fields, each open-table entry's `count_q` and the delta CRC state
  would have saved a further 1.4 mW at the slice, but their enables open on `rst_n`, which put the core
  reset on 24 gate enables, and the trial slice missed its setup target (+0.139 ns, R48); they stay ungated.
- The top's routed repair takes the wires off nets that the router ran far around (extracted wire over
  300 fF and over three times what the pins' half perimeter needs) and routes them again (R45). It does not
  check that the new route is shorter; the sign-off slack is the check. A 2-pin net of 1,068 um with 239 fF,
  under the first bound, bound the top of commit 343f04c (R48); the second repair round routed it again only
  because it sized the net's driver.
- Run R40's branch `r40-attempt` holds four flow changes that release 1.6 does not take: the ECO slice's
  downsizing checks only the worst path below its margin (commit 53d950e) and keeps 0.10 ns (58f59e7); a
  top clock gate may take its early clock from any column's head (0d857fe); the top's delay sections are
  sized before the gates load them (f11b5f0). Release 1.6 splits a wide clock net into buffers of at most
  eight loads (R45), which the branch's commit c0e3c04 did with one buffer.
- The power targets were set from release 1.4's figures over the workload's first part (specification,
  section 10.2) and are judged over the sustained workload; the first part is no longer measured.
- A ring node answers an access that waits on a core in reset only after the core has been seen in reset
  for seven `ring_clk` edges (Interface, section 9), and its withdrawal window assumes `clk` at least twice
  as fast as `ring_clk`. A core reset asserted right at a register access's clock edge is an asynchronous
  event in the core's own domain and is not analysed further.
- The sign-off command's equivalence item at the top still rests compare points on random cycles; the
  project's `make top-equivalence` proves the synthesized top in full, not the routed one.
- Release 1.4's trunks raise the top's static drop from 0.062% to 0.080% of the supply (limit 1.5%) and
  its cell area by 14,941 um2 (R35); the global router dropped the double-width rule on two delay-section
  nets behind the trunk (R35).

The sign-off command draws its mutants from the RTL. Its bars pass at both levels (85% of all drawn
mutants and 70% of the control draw are needed). The survivors are listed below with their reasons; the
tests added for release 1.6's survivors came with commit b6ab33d (`test_retire_order`, `test_overlap`).
Release 1.7's RTL with the slice's port gates drew the same survivors at both levels (R48, and again in
R50's whole runs); the top's survivors 5 and 104 moved by eleven lines with the replay port's gate.

| Level, mutant | Module and line | Change | Why no bench run catches it |
|---|---|---|---|
| top 5 | `plj_replay_out`, line 139 | `entry_pending` stuck at 0 | The register holds a record's end pulse while the open table cannot take it, and no input sequence at the top's ports brings that case about (specification, section 3.6). |
| top 7 | `plj_ring_node`, line 71 | `withdrawn` stuck at 0 in slice 0's node | The mutant only answers later a read that the core served as it left reset; slice 0's registers are read-only, so a made write cannot be told from one not made, and the interface gives no access time. |
| top 104 | `plj_replay_out`, line 82 | `port_head` not reset (control draw) | Equivalent: `port_head` is rewritten on every clock and read only with `port_valid`, which is reset. |
| slice 11 | `plj_slice_regs`, line 41 | the saturation compare `counter[index] != 32'hFFFF_FFFF` stuck at 1 in a counter gate's enable | The counter then wraps instead of stopping at its maximum, which differs only after 2^32 - 1 events of one kind; no run reaches that count. |
| slice 29 | `plj_open_table`, line 316 | bit 5 of entry 5's `last_q` inverted | A weakness of the bench: its runs never decide an overlap on slot 5 by bit 5 of the stored last byte (reasoned from the survival, not traced). |
| slice 95 | `plj_delta_buffer`, line 243 | the present match of buffer 1 stuck at 0 (control draw) | A weakness of the bench: no run presents a replayed record from the slice's second record buffer while the first is free (reasoned from the survival, not traced). |
| slice 97 | `plj_slice_commit`, line 80 | the load condition `~seq_req_valid & request_valid` of `seq_req_id` stuck at 1 (control draw) | The identifier is then reloaded while a request waits, with the same value: no grant is made while a request waits. |
| slice 98 | `plj_open_table`, line 236 | `\|free_slots` stuck at 1 in `alloc_fire` (control draw) | The ingress asks for an allocation only after `accept_ok`, which requires a free slot, and nothing takes a slot between the two. |
| slice 99 | `plj_open_table`, line 329 | the children count of entry 12 not reset (control draw) | Equivalent: the count is written when the entry is allocated, before any read, and read only for a valid entry. |

The protocol's own limits (tokens without a child number, a four-bit epoch, an uncorrectable index read
for a marker) are in the specification, section 3.6.

The smaller top of release 1.3 had less in hand than release 1.2's: its clock trees were about 1.1 ns
longer to the top's registers, the slice-pin shift skew was 0.240 ns and the ECO top kept +0.122 ns of
setup. Release 1.4's trunks take those figures back beyond release 1.2's (0.094 ns of skew, +0.346 ns at
the ECO top); the strip's centre line still runs at 93% of its tracks at global route (95% in R28).

RTL freeze is declared at commit 829f9b7. The outlines frozen with it are the slice's die of
849.6 x 1,527.12 um (core 840 x 1,519.56 um) and the top's die of 3,498.72 x 2,294.46 um; the top's
outline becomes 3,498.72 x 2,048.76 um with release 1.3, with the RTL unchanged. A later RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.

## Release 1.8

Release 1.8 is the slices of release 1.7 and the top and ECO top of run R50 (commit 98f852d). The top's
TopMetal2 supply straps, 6 um wide at a 60 um pitch, stand 5 um apart in each VDD and VSS pair, as the
kit's recommended rule TM2.bR asks beside a TopMetal2 line over 5 um wide that runs alongside another for
more than 50 um. Every level's sign-off configuration runs the own deck
`signoff/decks/topmetal2_space.drc` for that rule, and `make test-checks` holds it to a bad and a good
layout. Against release 1.7 (sign-off figures):

| Figure | Release 1.7 (R48) | Release 1.8 (R50) |
|---|---|---|
| Space between the TopMetal2 straps of a pair | 4 um | 5 um |
| TM2.bR markers, top / ECO top (own deck) | 34 on the top (R50) | 0 / 0 |
| Power, top / ECO top with slices | 87.96 / 90.29 mW | 88.09 / 90.20 mW |
| Setup, top / ECO top | +0.468 / +0.359 ns | +0.439 / +0.341 ns |
| Hold, top / ECO top | +0.100 / +0.100 ns | +0.076 / +0.097 ns |
| Static drop, top / ECO top | 0.058% / 0.061% | 0.058% / 0.070% |
| Top registers of `clk` after the slices' (routed report) | +0.081 ns | +0.050 ns |
| Shift skew at the slice pins, top / ECO top | 0.117 / 0.115 ns | 0.118 / 0.134 ns |
| Cell area, top / ECO top | 657,183 / 671,435 um2 | 656,936 / 696,095 um2 |

The top's placement differs from release 1.7's for the same netlist, since its grid database differs
(flow setup at placement +0.186 ns against +0.366 ns); the stages after it are unchanged. The slices' whole runs
on commit 98f852d passed with their recorded figures, and the tops' whole runs with `--record` wrote the
new rows of `runs/signoff.csv`. The clean `make signoff` of commit f2a6def rebuilt all four layouts byte
for byte as run R50 built them and passed every step (R51); both tops passed the kit's extra DRC rules (R50's build; density
was not checked), and continuous integration passed 11 of 11 steps on commit f2a6def with an empty HOME.
The release runs (`--release`) and `make handoff` were not run
for release 1.8. Run R50 records the markers on release 1.7's top, the new layouts and the whole runs;
run R51 the clean `make signoff`.

## Release 1.7

Release 1.7 is the layouts of run R48 (commit 022fcb5), which replace release 1.6's (run R46, commit
b99517e) at all four levels. Its power figure and the static drop at that power are taken over the
sustained workload (specification, section 10.2). Its RTL puts the slice's ingress and replay port
registers and its delta register behind clock gates (specification, section 10.4, P12 to P14). Its flow
keeps the slice's wires 0.3 um off the SRAMs' Metal1 edges, lets the slice's global-route stage recover
power down to 0.25 ns of setup, gives the top's routed repair a second round on its own routes, aims the
index SRAMs' clocks 0.7 ns ahead, and repairs the ECO top's setup to 0.35 ns. Against release 1.6
(sign-off figures):

| Figure | Release 1.6 (R42, R45) | Release 1.7 (R48) |
|---|---|---|
| Power window | workload's first part | sustained workload |
| Power, slice / ECO slice | 12.69 / 12.91 mW (first part); slice 14.78 mW sustained | 12.29 / 12.51 mW |
| Power, top / ECO top with slices | 88.42 / 90.73 mW (first part); top 98.07 mW sustained | 87.96 / 90.29 mW |
| Setup, slice / ECO slice / top / ECO top | +0.538 / +0.345 / +0.335 / +0.304 ns | +0.567 / +0.246 / +0.468 / +0.359 ns |
| Hold, slice / ECO slice / top / ECO top | +0.083 / +0.099 / +0.052 / +0.056 ns | +0.050 / +0.091 / +0.100 / +0.100 ns |
| Utilization, slice / ECO slice | 51.73% / 52.09% | 51.84% / 51.94% |
| Slice registers of `clk`, routed, slow | 1.756 ns on average | 1.343 ns on average |
| Top registers of `clk` after the slices' (flow) | +0.048 ns | +0.081 ns |
| Top synthesis | 25,348 cells | 25,628 cells (ceiling 28,000) |

The ECO scripts in `eco/` are the late kit update and run on release 1.7's layouts; no ECO or metal-only
patch of an earlier layout is left that the new layout does not need. The whole sign-off runs of all four
levels read SIGNOFF PASS (R48), and the clean `make signoff` of commit 223cc45 rebuilt all four layouts byte
for byte and passed every step (R49). Both tops passed the kit's extra DRC rules (R49; density was not
checked), and continuous integration passed 11 of 11 steps on commit 223cc45 with an empty HOME. The release
runs (`--release`) and `make handoff` were not run for release 1.7. Run R48 records the measurement of
release 1.6 over the sustained span, the trials at the slice and the top, and the whole runs of release 1.7.
Run R49 records the clean `make signoff` and the extra DRC.

## Release 1.6

Release 1.6 is the slices of run R42 (commit de83f8e) and the tops of run R45 (commit 76842a3), rebuilt
in the clean `make signoff` of run R46, which replace release 1.5's (run R39, commit 246a3aa) at all four
levels. Its RTL mends release 1.5's ring node, retry count and retire markers, and puts the walker's
retired and marker-pending vectors behind eight clock gates; its flow moves a cell at an SRAM's pins away
from the SRAM to clear the last router violations, lets the slice's global-route stage recover power down
to 0.15 ns of setup, joins the top's clock gates to near tree nets through buffers beside the nets'
drivers, and routes detoured nets of the routed top again. The workload run now has two parts: the mixed
updates on which the power targets were set, which give the power figure, and a sustained 4 KiB stream
that fills the open tables and gives the throughput figure. Against release 1.5 (sign-off figures):

| Figure | Release 1.5 (R39) | Release 1.6 (R42, R45) |
|---|---|---|
| Throughput, cycles per 4 KiB update | 259 (11 updates a slice, tables never full) | 259.5 (sustained, tables full) |
| Power, slice / ECO slice | 12.58 / 12.76 mW | 12.69 / 12.91 mW |
| Power, top / ECO top with slices | 93.78 / 95.89 mW | 88.42 / 90.73 mW |
| Setup, slice / ECO slice / top / ECO top | +0.320 / +0.154 / +0.428 / +0.388 ns | +0.538 / +0.345 / +0.335 / +0.304 ns |
| Hold, slice / ECO slice / top / ECO top | +0.067 / +0.094 / +0.087 / +0.097 ns | +0.083 / +0.099 / +0.052 / +0.056 ns |
| Utilization, slice / ECO slice | 52.34% / 52.03% | 51.73% / 52.09% |
| Top synthesis | 24,109 cells | 25,348 cells (ceiling 28,000) |

The ECO scripts in `eco/` are the late kit update and run on release 1.6's layouts unchanged; no ECO or
metal-only patch of an earlier layout is left that the new layout does not need. The release runs
(`--release`) gave SIGNOFF PASS at all four levels, `make handoff RUN=R46` collected the views of all four
designs, and both tops passed the kit's extra DRC rules (R47; density was not checked). Run R42 records the slices' layouts and the trials behind them, run R43 the first clean `make signoff`,
run R44 the tops' rtl check on the unpacked queue fields, run R45 the vector gates and the tops' layouts,
run R46 the clean `make signoff` of the release and run R47 its release runs, hand-off views and extra
DRC.

## Release 1.5

Release 1.5 is the layouts of run R39 (commit 246a3aa), from a clean `make signoff`, which replace
release 1.4's (run R36, commit 61be748) at all four levels. The slice holds its wait matrix, event counters,
replay entry fields and `match_q` behind 29 clock gates, and the top its event counters behind five
(specification, section 10.4). Every gate in front of registers with an asynchronous reset also opens while
`rst_n` is asserted. The slice's global-route stage offers setup slack above 0.5 ns back to power and area (on the adopted slice the step was taken back, as it saved no area).
Against release 1.4 (sign-off figures):

| Figure | Release 1.4 (R36) | Release 1.5 |
|---|---|---|
| Power, slice / ECO slice | 16.98 / 17.18 mW | 12.58 / 12.76 mW |
| Power, top / ECO top with slices | 112.38 / 114.37 mW | 93.78 / 95.89 mW |
| Setup, slice / ECO slice / top / ECO top | +0.380 / +0.200 / +0.364 / +0.346 ns | +0.320 / +0.154 / +0.428 / +0.388 ns |
| Hold, slice / ECO slice / top / ECO top | +0.020 / +0.078 / +0.098 / +0.121 ns | +0.067 / +0.094 / +0.087 / +0.097 ns |
| Utilization, slice / ECO slice | 52.49% / 52.09% | 52.34% / 52.03% |
| Top registers of `clk` after the slices' (flow) | +0.040 ns | +0.090 ns |

The slice's setup of +0.320 ns is 0.010 ns below the target of +0.330 ns (release 1.4 less
0.05 ns); its worst path, from the input `slice_id[1]` to the ring node's output register, reads 0.1 ns
lower at sign-off than in the flow's routed report. Release 1.6 meets that target (+0.538 ns, R42). Three attempts have been made
(R38, R40): a larger recovery margin, a larger setup repair margin at global route, and a bound 0.2 ns
tighter on the clk-to-ring_clk paths for the global-route repairs. The last met the slice's target (+0.360
ns at sign-off, 52.36% utilization), but the ECO top built on that slice read +0.267 ns in its own timing,
below its target of +0.296 ns, and no clean `make signoff` of it could be run; it stays on branch
`r40-attempt`. The tops' release runs (`--release`) passed (R38), and the slices' passed in the clean clone of R39 (R41), where `make handoff RUN=R41` collected the views of all four designs; the stand-alone SDC gave each design the project's worst slacks within 1 ps. Both tops passed the kit's extra DRC rules (R41); density was not checked. Run R38 records the trials and fixes that led here, run R40 the attempt on the slice's setup target and R41 the release runs.

## Release 1.4

Release 1.4 is the routed layouts of run R36 (commit 61be748), which replace those of release 1.3
(run R30, commit 17b4786) at the top and the ECO top; the slices and the ECO slice are release 1.3's. The
top's `clk` and `ring_clk` are distributed by designed trunks (specification, section 5.4), built by
`flow/plj_top/clock_trunk.tcl` and selected by `TOP_CLOCK=trunk`, the default; `ring_clk` moves to the
south edge (integration notes, section 2.2). Against release 1.3 (R30 against R35, sign-off figures):

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Top setup / hold | +0.302 / +0.063 ns | +0.364 / +0.098 ns |
| ECO top setup / hold | +0.122 / +0.075 ns | +0.346 / +0.121 ns |
| Slice-pin shift skew (flow) | 0.240 ns | 0.094 ns |
| Slice `clk` pins / top registers of `clk` (flow) | 2.43 / 4.35 to 4.47 ns | 0.84 / 2.20 to 2.35 ns |
| Clock network power / top power | 9.034 / 112.79 mW | 8.146 / 112.38 mW |
| Static drop, top | 0.062% | 0.080% |
| Cell area, top | 641,630 um2 | 656,571 um2 |
| Centre line at global route | 95% | 93% |

The sign-off command's release runs gave SIGNOFF PASS for all four configurations on these layouts, the
hand-off views were collected from them, and the tops' DRC with the kit's extra rules passed (run R37).
`make handoff`, after `make signoff`, collects the views into `build/handoff/`.

## Release 1.3

Release 1.3 is the routed layouts of run R30 (commit 17b4786), which replace those of release 1.2 (run
R26, commit 2d1794e). The slices and the ECO slice are release 1.2's; the top and the ECO top have the new
outline: 3,498.72 x 2,048.76 um, with the pins of every edge moved (integration notes, section 2.2). The
sign-off command's release runs gave SIGNOFF PASS for all four configurations on these layouts, and the
hand-off views were collected from them (run R31). `make handoff`, after `make signoff`, collects the
views into `build/handoff/`: GDS, netlist, LEF, pin list, Liberty and SPEF at three corners and the
stand-alone SDC of each mode for the frozen and ECO slice and top, with a manifest of SHA-256 sums, the
commit and the run. The integration notes are in `doc/integration.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
mutant and coverage checks at both levels, the slice flow through placement with its equivalence check,
the floorplan check, early sign-off at both levels and the project's own checks with their failing cases.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (about 20 minutes) |
| `make slice` | `plj_slice` from synthesis to GDS and views, in `build/plj_slice/` |
| `make top-gds` | `plj_top` from synthesis to GDS, in `build/plj_top/` |
| `make kit-update`, `make eco-slice`, `make eco-top` | the late kit update and the ECO at each level |
| `make signoff` | every level to GDS, ECOs included, the sign-off command and the project's checks |
| `make handoff` | GDS, LEF, pin lists, Liberty, netlists, SPEF and stand-alone SDC of all four designs, with a manifest, in `build/handoff/` |
| `make drc-extra-top`, `make drc-extra-top_eco` | a top's DRC with the kit's extra rules alone, which its whole run leaves out (about 35 minutes) |
| `make top-strip-figures` | the strip's unit, net and cut figures and the global route's use of each full-height line, in `build/plj_top/reports/strip_figures.txt` |
| `make floorplan-check-eco-slice`, `make floorplan-check-eco-top` | the floorplan check on the ECO layouts |
| `make slice-equivalence`, `make top-equivalence` | the equivalence tool's proof of the slice's stitched netlist and of the top's synthesized netlist against the RTL, SRAMs and slices as black boxes (`make signoff` runs both, CI the top's) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make xcheck`, `make scan-flush`, `make scan-flush-top`, `make flat-timing`, `make flat-timing-top`, `make flat-timing-eco-top`, `make slice-check` | the project's own checks |

The project needs the sign-off command `signoff`, the open tools of the machine (OpenROAD, KLayout,
Verilator, Yosys, rumur for `make model`) and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts of each level |
| `eco/` | the late kit update taken as an ECO on each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
