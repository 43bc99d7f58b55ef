# =============================================================================
# plj_top.toml : sign-off configuration of the top level
# =============================================================================

include  = "signoff/plj_top.limits.toml"
design   = "designs/plj_top.json"
patience = 3

# The routed slice's views; CI's early run takes those of the placed slice
[vars]
slice_views = "build/plj_slice/views"
top         = "build/plj_top"

[files]
synth = "$top/synth/plj_top.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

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

[[macro]]
name = "plj_slice"
lef  = "$slice_views/plj_slice.lef"
gds  = "build/plj_slice/final.gds"
lib  = { slow = "$slice_views/plj_slice_slow.lib", typical = "$slice_views/plj_slice_typ.lib", fast = "$slice_views/plj_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Drivers, loads and scan budgets
# -----------------------------------------------------------------------------
# The specification's budgets stand in the locked limits. Every port is
# driven by sg13g2_buf_4 and loaded with 20 fF; scan ports take the ring's
# 20 ns in shift mode.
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
# The top is 8 mm2 of mostly slice macros. As at a release of over 10,000
# cells, the kit's extra rules are left out of the routine runs, because
# over this area they take over half an hour; the slice runs them in full.
# make drc-extra-top runs them alone on this layout: clean in run R24.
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

# Power at the workload (specification, section 10.4): the top with its slices, 15% below release 1.4's 112.38 mW
[[goal]]
figure = "power_mw"
max    = 95.0
