.. =============================================================================
.. R06_top_strip.rst : strip congestion of the top, cause and cure
.. =============================================================================

##########################################
R06 Strip congestion of ``plj_top``
##########################################

The top was first rebuilt on the views of the placed slice (849.6 x 1,580.04 um), and later on those of the
routed slice, with its clock tree, through placement, clock trees, routing, fill and GDS. On the floorplan of
R03 the real views overflowed as the stand-in did:

.. code-block:: text

   [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 611% near (1310.4, 158.4) um.
   Metal3    379541    259027    68.25%    9 / 0 / 35810
   Metal5    456550    337114    73.84%    9 / 0 / 37525
   place_func: setup WNS -1.625 ns at the slow corner with global-route parasitics

Vertical layers were below half their capacity, and the overflow was all east to west.

*********
Cause
*********

The SRAMs block Metal1 to Metal4, so the strip's east-west wires run on Metal3 and Metal5 in the band above
them, and on Metal5 alone over them. At the busiest cut of that band (x = 1,300 um) the global routes crossed
2,077 times. Metal3 and Metal5 give 3.9 tracks a micron after their adjustments, and the band above the SRAMs
was 259 um high, about 1,000 tracks.

Most of these wires are not buses from the slices. The walker, the AXI master and the sequencer exchange about
1,800 nets among themselves (walker to AXI master 843, sequencer to AXI master 604, walker to sequencer 371),
and the placer spread the three over 2.8 mm of the strip. Three further causes added to it. The repairs
buffered the 288 wires of the pass-through's middle segment through the band above the SRAMs, where the rows
are. Each TopMetal1 strap pair takes about a fifth of the Metal3 and Metal5 tracks in its column with its
vias to the Metal1 rails. The rails in the SRAM gap put such vias in the path of the clock, reset and token
pins.

The slice buses are not the cause. The 4:1 multiplexer of ``seq_data`` is already cut by placement into one
128-bit bus a segment, and ``seq_req_*`` likewise:

====================================  =========  ==========  ==========  ==========
Bus, nets crossing the cut            x = 880    x = 1,749   x = 2,200   x = 2,619
====================================  =========  ==========  ==========  ==========
``seq_data`` (slices to AXI master)   130        2           130         130
``seq_req_*`` (slices to sequencer)   111        4           111         111
``rp_in_data`` (walker to slices)     134        131         129         128
====================================  =========  ==========  ==========  ==========

A chain of OR gates from slice 3 to slice 0 would carry 128 wires a segment, the same, so no RTL change is
proposed for congestion.

*********
Cure
*********

Each change was judged at global route on the placed design. Overflow is the total over the adjusted
capacity, from the router's final report; WNS is setup at the slow corner on global routes.

===========================================================  =======  ========  ========
Floorplan                                                    Strip    Overflow  WNS (ns)
===========================================================  =======  ========  ========
R03 floorplan, real views                                    465 um   87,233    -1.625
Pins spread, pass-through banks beside the SRAMs             465 um   75,664    -2.802
Same                                                         620 um   6,730     +0.082
Same                                                         700 um   777       -0.801
TopMetal1 pitch doubled                                      700 um   605       -0.527
Gap rows removed, middle segment on Metal4 and Metal5        700 um   329       -0.179
TopMetal1 in the channels alone                              700 um   6         -0.612
Stock TopMetal1 pitch, gap rows and middle-segment layers    740 um   107       -0.493
Middle-segment drivers, repair on global routes              703 um   63        +0.332
SRAM Metal5 straps at 48 um                                  703 um   36        -0.377
Same                                                         741 um   8         +0.524
===========================================================  =======  ========  ========

The strip height is the cure; the rest takes off the last few percent. Regions for the units were tried first
and failed in detailed placement (DPL-0036, 6,399 sites short): a region keeps every other cell out, and the
synthesized netlist names only registers by unit, so the logic between them found no room. Once the strip was
tall enough, the placer kept each unit together unaided. A TopMetal1 grid in the channels alone routed best,
but the static drop at default activity rose from 2.7% to 48%, so the stock pitch was kept. The doubled pitch
gave 4.2%.

The floorplan now takes:

* a strip of 744.66 um, from about 2,100 east-west wires at 3.9 tracks a micron above the SRAMs
* the NV port spread in order over the south edge west of the SRAMs, the pass-through pins on Metal3 and Metal5
  low on the west and east edges, and every pin fixed before the grid, whose vias at the die edge shorted two
  scan pins of the first routing
* pass-through banks of 200 x 206 um beside the SRAMs, and one ``sg13g2_buf_8`` a bit in the first bank that
  drives the middle segment over the SRAMs, kept from the repairs and routed on Metal4 and Metal5
* no rows in the SRAM gap, and Metal5 straps over the SRAMs at 48 um
* a setup repair on global-route parasitics at the end of placement, because the long wires between the
  slices, the sequencer and the AXI master read up to 1 ns slower there than the placement estimate had them

*********
Result
*********

The slice was routed again at 849.6 x 1,527.12 um during this work, and the figures below are from the last
build on those views. The congestion pictures are kept with the build (``pictures/R04_before_*.png`` and
``R04_after_*.png``).

======================================  =================================  ======================================
Figure                                  Before                             After
======================================  =================================  ======================================
Die                                     3,498.72 x 2,067.66 um             3,498.72 x 2,294.46 um
Slice                                   849.6 x 1,580.04 um                849.6 x 1,527.12 um
Strip                                   464.94 um                          744.66 um
Global-route overflow at placement      87,233 tracks, worst 611%          8 tracks on 8 edges, all with free
                                                                           tracks; worst 109%
Setup WNS, placement parasitics         +0.217 ns                          +0.496 ns
Setup WNS, global-route parasitics      -1.625 ns                          +0.416 ns
Setup / hold after the trees            n/a                                +0.718 / +0.052 ns
Setup / hold on global routes           n/a                                +0.021 / +0.082 ns
Setup / hold routed, flow extraction    n/a                                +0.042 / +0.064 ns
Router violations, antennas             n/a                                0, 0
Standard-cell utilization               35.3%                              21.6% placed, 22.9% routed
======================================  =================================  ======================================

The clk registers sit at 2.12 ns mean latency at the slow corner after the tree, the slice clock pins at
0.67 ns plus their own 1.3 ns of insertion, and the index SRAMs 0.5 ns early. A first timing sign-off on the
routed layout of the 1,534.68 um slice passed setup, electrical and clocks, and failed hold in scan shift on
the ring node and the ring reset synchronizer (7 to 90 endpoints, worst -0.155 ns), which the flow repaired in
the functional mode alone. Both modes are now repaired together, and the same checks on the last build passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        48 of 48 items passed, 132 s
   PASS  clocks       16 of 16 items passed, 597 s
   figures: period_ns=8.5 setup_slack_ns=0.037114 hold_slack_ns=0.071142

A setup slack of 0.037 ns is far under the 0.3 ns that the plan keeps for the kit update's ECO. The worst
paths of the last build run from the walker's replay state into its CRC register, 21 to 24 stages.

Setup on global routes at the end of placement moved between -0.32 and +0.42 ns over runs with the same
settings. The sequencer's accept path (head and tail compare, round robin, 4:1 request multiplexer, entry
capture) is about 20 stages and reaches all four slices; it set the worst path in most runs. Registering
``seq_req_*`` at the top before the multiplexer would take a cycle of request latency and most of that
spread.

The early sign-off on the synthesized netlist passed lock, sdc, constrained and exceptions.

Not run: the whole sign-off, DRC and LVS of the GDS, and static drop at the workload's power. The GDS
reads 3,499.20 x 2,295.72 um against a die of 3,498.72 x 2,294.46 um, and the router warns that VDD has
shapes outside the die (GRT-0041, as in R03); neither was looked into.
