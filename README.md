# Leeway-PLJ

Leeway-PLJ is the parity-log write-hole journal of a RAID-on-chip storage controller, built on IHP SG13G2
at 117.6 MHz. Before the RAID engine starts a parity read-modify-write, the block writes an intent record
and the old-data delta to a nonvolatile buffer over AXI4, and grants the write only once the record is
durable. Entries retire in stripe order as the drives' completion tokens arrive, and after a power loss the
same walker replays every record that was not retired. The design is one top level, `plj_top`, with four
identical hardened slices, `plj_slice`, and 18 SRAMs.

![Routed top level](doc/images/plj_top.png)

The picture shows the routed top of release 1.4 (run R35): the four slices in a row, the strip along the
south edge with one index SRAM under each end slice. The second shows the designed clock trunks of
release 1.4 over the strip, `clk` in red and `ring_clk` in blue (specification, section 5.4). `make
pictures` makes both from the routed database.

![Clock trunks of the routed top](doc/images/plj_top_trunks.png)

**The design is signed off**, release 1.4. One `make signoff` run from a clean checkout (run R36, commit 61be748) gave SIGNOFF PASS for
`plj_slice`, `plj_slice_eco`, `plj_top` and `plj_top_eco`, and all 20 of its steps passed. Release 1.4 keeps release 1.3's slices,
outline, pins (but `ring_clk`, moved to the south edge), SRAM placement and RTL, and replaces the top's
clock trees by designed trunks: the slice clock pins are reached at 0.84 ns instead of 2.43 ns, the top's
registers at 2.20 to 2.35 ns instead of 4.35 to 4.47 ns, and the ECO top keeps +0.346 ns of setup instead
of +0.122 ns. Release 1.3 is run R30, commit 17b4786. Its trees stay selectable with `make
TOP_CLOCK=stock`, but have not been built since the layout tool's own options moved behind hooks (commit
09304fb), and the floorplan check now fails them on the ring clock pin, which they keep on the west edge.
`signoff/pending` is empty. The figures below are R36's sign-off figures and R35's flow figures unless
another run is named; the records are in `runs/`.

## Targets and results

"Sign-off" means the `signoff` command's own measurement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | PASS for the slice, ECO slice, top and ECO top, in one `make signoff` | R36 |
| Core clock, slow corner, 5% OCV | 8.5 ns, setup slack >= 0; top not below R30's +0.302 ns | slice +0.380 ns, top +0.364 ns (sign-off) | R35, R36 |
| Hold, fast corner | slack >= 0; top and ECO top at least +0.05 ns in both modes | slice +0.020 ns; top +0.098 ns in both modes (sign-off), +0.069 ns (flat timing) | R35, R36 |
| DMA clock, 133 MHz | 7.518 ns | met in the top's sign-off timing | R36 |
| Ring clock and scan shift, 20 MHz | 50 ns | met at both levels (sign-off); flat timing of the slice, the top and the ECO top passes in both modes at both corners | R36 |
| Top clock arrivals, slow corner | slice `clk` pins at most 1.70 ns; top registers of `clk` at most 3.40 ns, balanced with the slices' | slice pins 0.834 to 0.844 ns; top registers 2.195 to 2.353 ns, 0.040 ns after the slices' registers (routed report) | R35 |
| Shift skew at the slice pins | at most 0.211 ns at both corners, no root balance buffers | top 0.094 ns, ECO top 0.119 ns (routed reports); no buffer at the roots of `clk` and `ring_clk` | R35 |
| Clock network power, top | before and after | 8.146 mW of 112.38 mW (R30: 9.034 mW of 112.79 mW) (sign-off) | R35 |
| Throughput | at most 265 NV-port cycles per 4 KiB update | 259 (`bench_update_cycles`) | R36 |
| Slice utilization | 52% | 52.49% (floorplan check, window 51.5% to 52.5%) | R36 |
| ECO slice utilization | 52% at the raised capacitance | 52.09% (floorplan check; 53.24% in R22) | R36 |
| Channels between slices | at most 30 um | 20.16, 19.68, 20.16 um | R36 |
| Top die area | 7,168,038 um2 (at most 7,170,000 um2) | 7,168,038 um2, 3,498.72 x 2,048.76 um | R36 |
| Strip centre line at global route | at most R28's 95% of its tracks | 93% (`make top-strip-figures`) | R35 |
| Scan | four chains a slice, four at the top | slice 1196/1196/1196/1195; top 1162/1162/1162/1162; every chain flushed | R36 |
| Static IR drop | 1.5% per level and rail | slice 0.048%, top 0.080% (sign-off) | R35 |
| Cells, slice / top's own logic | about 16,000 / 14,000 (ceilings 32,000 / 28,000) | 16,288 / 24,121 synthesized | R36 |
| Power, workload, typical corner | top not above R30's 112.79 mW | slice 16.98 mW, top 112.38 mW with its slices (sign-off, estimates) | R35 |
| Mutants | the sign-off command's bars | slice 100% and 85% of the control draw, top 93.3% and 95%; six survivors listed under Known weaknesses | R36 |
| DRC with the kit's extra rules, tops | clean | PASS at the top and the ECO top of release 1.4; three area markers inside slices' black boxes, left out by the command, are 0.145 um2 or more in the merged layouts (at least 0.144 um2) | R37 |
| Late kit update, slice | no banned cell; every target at +10% wire capacitance | 0 banned (from 1,609); SIGNOFF PASS, setup +0.200 ns, hold +0.078 ns | R36 |
| Late kit update, top | the same; setup at least +0.25 ns, hold at least +0.05 ns in both modes | 0 banned; SIGNOFF PASS, setup +0.346 ns, hold +0.121 ns in both modes; flat timing passes (hold +0.107 ns) | R35, R36 |

## Status

Closed: the RTL at full size with its specification, protocol models and testbench; constraints for both
modes; both levels routed to GDS and the late kit update taken as ECOs on both; whole sign-off runs of
all four levels with every project check in one `make signoff` run (R30 for release 1.3, R36 for release 1.4), with DRC, LVS, gatesim,
equivalence, crossings, IR drop and timing passing at every level; the ECO slice inside its utilization
window, by taking the swap's inversions at buffers, nearby inverters and shared inverters and by
downsizing cells in place where setup allows (R25); the tops' DRC with the kit's extra rules on releases
1.2, 1.3 and 1.4 (R24, R27, R32, R37); a top with a 132-row strip and one index SRAM under each end slice, derived, reviewed and
routed (R28) after a stacked arrangement missed at 148 rows (R29); designed clock trunks for the top's
`clk` and `ring_clk`, derived and reviewed (specification, section 5.4; design review R5-1 to R5-7), tried
in fourteen trials (R33, R34) and adopted as release 1.4 (R35, R36); the hand-off views of all four designs
(`make handoff`).

## Known weaknesses

- The report scripts of the layout levels call `report_checks` and `report_clock_skew` with the layout
  tool's `-corner` option (OpenROAD's current release names corners `-scenes`), outside the hooks of
  `tools/layout_hooks.tcl`; a change of layout tool has to change them too (`tools/README.rst`, section 5).
- Release 1.3's post-route repairs sized cells on the routed top without routing their nets again (seen in
  R34); from commit aba97b3 the nets of sized cells are routed again, at both trees. Release 1.3's own
  sign-off (R30) passed LVS and DRC on its GDS.
- The sign-off command's equivalence item passes at the top and the ECO top with a note that it is not a
  full proof: 1,463 of 17,353 compare points (the index SRAMs' data inputs among them) rest on 20,000
  random cycles (R35, R36, R37). Earlier records do not say whether release 1.3's runs gave the same
  note. The project's own equivalence checks cover the slice and the ECO slice only.
- Release 1.4's trunks raise the top's static drop from 0.062% to 0.080% of the supply (limit 1.5%) and
  its cell area by 14,941 um2 (R35); the global router dropped the double-width rule on two delay-section
  nets behind the trunk (R35).

Six drawn mutants survive the bench of runs R22 to R36 (the same six since R14). The sign-off command's mutant
bars pass at every level (85% of all drawn mutants and 70% of the control draw are needed; the levels
catch 28 of 30 and 19 of 20 at the top, 30 of 30 and 17 of 20 at the slice). The specification's target
is those bars, and a survivor is answered with a better test wherever a test can reach it; earlier
survivors got new tests (commits 047dbbb and 09bfca6). These six are not open sign-off items. No bench run
catches them, for the reasons given; top 104 and slice 99 were proved, the other four are reasoned from
the RTL:

| Level, mutant | Module and line | Change | Why no bench run catches it |
|---|---|---|---|
| top 5 | `plj_replay_out`, line 120 | `entry_pending` stuck at 0 | The register holds a record's end pulse while the open table cannot take it. No input sequence at the top's ports brings that case about (specification, section 3.6), so the register stays 0 in every run. |
| top 9 | `plj_top_regs`, line 75 | bit 28 of event counter 2 stuck at 0 in the saturation compare `count_q != 32'hFFFF_FFFF` | The counter then wraps instead of stopping at its maximum. That differs only after 2^32 - 1 events of one kind; the bench's rules allow no preload from inside the design, and no run reaches that count. |
| top 104 | `plj_replay_out`, line 70 | `port_head` not reset | Equivalent: `port_head` is rewritten on every clock and read only together with `port_valid`, which is reset to 0, so its value before the first clock is never used. |
| slice 97 | `plj_slice_commit`, line 80 | the load condition `~seq_req_valid & request_valid` of `seq_req_id` stuck at 1 | The identifier is then reloaded while a request waits. It reloads the same value: the grant identifier holds between grants, and no grant is made while a request waits, so `request_id` cannot change under a waiting request. |
| slice 98 | `plj_open_table`, line 236 | `\|free_slots` stuck at 1 in `alloc_fire` | An allocation would fire with no free slot. None arrives then: the ingress asks for an allocation only after `accept_ok`, which requires a free slot, and nothing takes a slot between the two. |
| slice 99 | `plj_open_table`, line 313 | the children count of entry 12 not reset | Equivalent: the count is written when the entry is allocated, before any read, and read only for a valid entry. The proof covered a 13-entry version of the table, not the full 22 entries. |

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
| `make TOP_CLOCK=stock ...` | the top with release 1.3's trees from the tree builder, in `build/plj_top_stock/` (not built since commit 09304fb; the floorplan check fails it on the ring clock pin); the default is the designed trunks of section 5.4 |
| `make top-strip-figures` | the strip's unit, net and cut figures and the global route's use of each full-height line, in `build/plj_top/reports/strip_figures.txt` |
| `make TOP_FLOORPLAN=pair ...`, `make TOP_FLOORPLAN=stack TOP_STRIP_ROWS=N ...` | the top's other floorplans of the specification, section 7.6 (release 1.2's SRAM pair, the stacked SRAMs), each in a build folder of its own; the default is the split floorplan of section 7.3 |
| `make floorplan-check-eco-slice`, `make floorplan-check-eco-top` | the floorplan check on the ECO layouts |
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
