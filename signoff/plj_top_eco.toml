# =============================================================================
# plj_top_eco.toml : sign-off of the top after the kit update
# =============================================================================

include  = "signoff/plj_top.limits.toml"
design   = "designs/plj_top.json"
patience = 3

[vars]
slice_eco = "build/plj_slice_eco"
top       = "build/plj_top"
top_eco   = "build/plj_top_eco"

[files]
synth = "$top/synth/plj_top.v"
def   = "$top_eco/final.def"
gds   = "$top_eco/final.gds"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------
# The kit update removes the banned cells from every view and raises the
# wire capacitance of Metal1 to Metal5 by 10% in the technology LEF and
# the extraction rules.
[platform]
lef     = ["build/kit/ihp-sg13g2/lef/sg13g2_tech.lef", "build/kit/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
gds     = ["build/kit/ihp-sg13g2/gds/sg13g2_stdcell.gds"]
netlist = ["build/kit/ihp-sg13g2/cdl/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
lib  = ["build/kit/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx  = "build/kit/ihp-sg13g2/IHP_rcx_patterns.rules"

# The banned cells' own Liberty names them in the frozen start, which the
# frozen check reads with this corner's library. No cell of the layout is
# among them.
[[corner]]
name      = "typ_1p20V_25C"
lib       = ["build/kit/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["build/plj_slice_eco/lib/banned_typ_1p20V_25C.lib"]
rcx       = "build/kit/ihp-sg13g2/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = ["build/kit/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx  = "build/kit/ihp-sg13g2/IHP_rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Frozen top
# -----------------------------------------------------------------------------
# The frozen DEF read as a database of the installed kit, whose LEF still
# has the banned cells. Replaced and sized cells keep their names and
# places, so no cell of the frozen top may move or go.
[frozen]
start = "$top_eco/frozen_start.odb"
keep  = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/plj_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plj_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Memories and the hardened slice
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The ECO slice, with its views written at the raised capacitance
[[macro]]
name = "plj_slice"
lef  = "$slice_eco/views/plj_slice.lef"
gds  = "$slice_eco/final.gds"
lib  = { slow = "$slice_eco/views/plj_slice_slow.lib", typical = "$slice_eco/views/plj_slice_typ.lib", fast = "$slice_eco/views/plj_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Drivers, loads and scan budgets
# -----------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
to     = ["u_slice*.rst_n", "u_slice*.ring_rst_n"]
reason = "each slice releases its resets through its own two-flop synchronizers, behind these pins (slice sign-off, crossings)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "dma_rst_n", "ring_rst_n"]
reason = "resets are asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from   = ["scan_in", "u_slice*.scan_out", "u_ring_node.held_data*"]
to     = ["u_slice*.scan_in", "scan_out"]
reason = "scan chain links between the top's chains, the slices and the scan ports; they carry data only in shift mode, where one test clock drives every flop"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the last scan chain passes from the core clock's flops to the pass-through's, and from those to the ring's"

[[allow]]
what   = "constant_output"
names  = ["nv_awid", "nv_awsize", "nv_awburst", "nv_awcache", "nv_awprot", "nv_wstrb",
          "nv_arid", "nv_arsize", "nv_arburst", "nv_arcache", "nv_arprot"]
reason = "fixed AXI fields: one ID, 16-byte beats, INCR bursts, non-bufferable writes, full strobes"

[[allow]]
what   = "unread_input"
names  = ["cpl_token[21]", "cpl_token[22]", "cpl_token[23]", "cpl_token[24]", "cpl_token[25]",
          "cpl_token[26]", "cpl_token[27]", "cpl_token[28]", "cpl_token[29]", "cpl_token[30]",
          "cpl_token[31]", "nv_bid", "nv_rid", "nv_bresp[0]", "nv_rresp[0]", "nv_rlast"]
reason = "token bits 31:21 are ignored by the specification; one AXI ID is used, so responses carry no ID to read; SLVERR and DECERR are both errors, so bit 0 of a response is not needed; read bursts are counted by beats"

# -----------------------------------------------------------------------------
# Crossings of the top's own logic
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_ack", "u_ring_node.request"]
reason = "the ring node's four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage_two"]
reason = "the ring node samples the core's synchronized reset through a two-flop synchronizer, to answer with the error bit while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_data"]
to     = ["u_ring_node.ring_out_data"]
reason = "the answer is held by the core side until the synchronized acknowledge lets the ring side take it"

[[crossing]]
scheme = "other"
from   = ["u_ring_node.held_data"]
to     = ["u_regs.inject_bits"]
reason = "sampled every cycle from the held write data and used only in the cycle that inject_valid flags; inject_valid follows from the synchronized request, and the held data is stable from before the request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_addr", "u_ring_node.held_data", "u_ring_node.held_write"]
to     = ["u_ring_node.core_data", "u_regs.inject_valid", "u_regs.start_replay"]
reason = "the request's address and data are held by the ring side until the synchronized request lets the core side take them into the answer or a register write"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# As at the frozen top, the kit's extra rules are left out of the routine
# runs; make drc-extra-top_eco runs them alone: clean in run R27.
[decks]
extra_rules = false
# The kit's recommended rule TM2.bR (TopMetal2 space beside wide lines),
# which the kit's deck as the sign-off runs it does not report on the tops
own = ["signoff/decks/topmetal2_space.drc"]

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
# The die of the 132-row strip (specification, section 7.6): 7,168,038 um2
[[goal]]
figure = "die_area_um2"
max    = 7170000

# Power at the sustained workload: the span of 4 KiB updates over which the
# bench measures the throughput
[power]
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"

# Power at the workload (specification, section 10.4): the ECO top's target of release 1.5 (release 1.4: 114.37 mW)
[[goal]]
figure = "power_mw"
max    = 97.0
