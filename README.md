# Leeway-PLJ

Leeway-PLJ is the parity-log write-hole journal of a RAID-on-chip storage controller, built on IHP SG13G2
at 117.6 MHz. Before the RAID engine starts a parity read-modify-write, the block writes an intent record
and the old-data delta to a nonvolatile buffer over AXI4, and grants the write only once the record is
durable. Entries retire in stripe order as the drives' completion tokens arrive, and after a power loss the
same walker replays every record that was not retired. The design is one top level, `plj_top`, with four
identical hardened slices, `plj_slice`, and 18 SRAMs.

![Routed top level](doc/images/plj_top.png)

The picture shows the routed top (run R11): the four slices in a row, the strip along the south edge with
the two index SRAMs at its centre. `make pictures` makes it from the routed database.

**The design is not signed off.** The slice's whole sign-off run and the top's are listed below with
their open items; `signoff/pending` holds each miss with its figure.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. "Sign-off" means the `signoff`
command's own measurement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, slice | 8.5 ns, setup slack >= 0 | +0.365 ns (sign-off) | R07 |
| Core clock, slow corner, 5% OCV, top | 8.5 ns, setup slack >= 0 | +0.807 ns (sign-off) | R11 |
| Hold, fast corner, slice / top | slack >= 0 | +0.019 / +0.090 ns (sign-off) | R07, R11 |
| DMA clock, 133 MHz | 7.518 ns | met in the top's sign-off timing | R11 |
| Ring clock and shift mode, 20 MHz | 50 ns | met at both levels (sign-off); flat top shift hold -0.34 ns inside the slices' ring nodes | R07, R11 |
| Throughput | at most 265 NV-port cycles per 4 KiB update | 259 (`bench_update_cycles`, sign-off bench) | R07 |
| Slice utilization | 52% | 52.5% routed (project check) | R07 |
| Channels between slices | at most 30 um | 20.16, 19.68, 20.16 um | R11 |
| Scan | four chains a slice, four at the top | 1196/1196/1196/1195 a slice; top 1962/1961/578/147; every chain flushed | R07, R11 |
| Static IR drop, slice | 1.5% per level | VDD 0.02%, VSS 0.05% (sign-off) | R07 |
| Static IR drop, top | 1.5% per level | VSS 2.2% at the south edge (open) | R12 |
| Cells, slice / top's own logic | about 16,000 / 14,000 (ceilings 32,000 / 28,000) | 16,288 / 24,292 cells synthesized | R07, R12 |
| Late kit update, slice | no banned cell; every target at +10% wire capacitance | 0 banned (from 1,608); setup +0.277 ns, hold +0.088 ns | R09 |
| Late kit update, top | the same | 0 banned (from 3,895); setup +0.522 ns, hold +0.087 ns (sign-off groups) | R10 |

## Status

Closed: the RTL at full size with its specification, protocol models and testbench; constraints for both
modes; both levels placed, clock-treed, routed and streamed to GDS; the slice's whole sign-off
(SIGNOFF PASS, run R07); the late kit update as an ECO on the slice.

Open (each in `signoff/pending` with its figure, records R10 to R12): the top's whole sign-off, where the
static VSS drop reads 2.2% against 1.5%, LVS and levels passed on a second run, and DRC and mutants
were not yet confirmed; the flat timing check's shift-mode hold miss
inside the slices' ring nodes under one test clock (-0.34 ns, run by the project's own script); the ECO
levels' whole sign-off runs (their timing, layout and frozen groups pass, R09 and R10).

RTL freeze is declared at commit 829f9b7. The outlines frozen with it are the slice's core of
840 x 1,519.56 um (die 849.6 x 1,527.12 um) and the top's die of 3,498.72 x 2,294.46 um. A later RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.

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
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |
| `make model` | the two Murphi protocol models (outside CI) |
| `make xcheck`, `make scan-flush`, `make flat-timing-top` | the project's own checks |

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
