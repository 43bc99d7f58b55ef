# =============================================================================
# plj_slice_eco.toml : sign-off of the slice after the kit update
# =============================================================================

include = "signoff/plj_slice.limits.toml"
design  = "designs/plj_slice.json"

[files]
synth = "build/plj_slice/synth/plj_slice.v"
def   = "build/plj_slice_eco/final.def"
gds   = "build/plj_slice_eco/final.gds"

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
# Frozen slice
# -----------------------------------------------------------------------------
# The frozen DEF read as a database of the installed kit, whose LEF still
# has the banned cells. Replaced cells keep their names and places, so no
# cell of the frozen slice may move or go, and the logic at every register,
# SRAM and port stays the same.
[frozen]
start = "build/plj_slice_eco/frozen_start.odb"
keep  = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/plj_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plj_slice_shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench tests the slice where it stands in the top, so the index SRAMs
# of the top's RTL need their model too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Port budgets of the slice
# -----------------------------------------------------------------------------
# RAID engine ports: the top's 3.8 ns plus 0.2 ns that the top keeps for its
# own wires. Every port is driven by sg13g2_buf_4 and loaded with 20 fF.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name      = "raid_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [20.0, 20.0]
output_ns = [20.0, 20.0]

# Ports toward the top are registered on both sides: half a period each
[[timing.port]]
name      = "seq_*"
modes     = ["func"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name      = "rp_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name     = "slice_id*"
modes    = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]

# Register ring, 20 MHz
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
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
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "resets are asserted asynchronously and released through two-flop synchronizers"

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
scheme = "qualified"
from   = ["u_ring_node.held_addr", "u_ring_node.held_data", "u_ring_node.held_write"]
to     = ["u_ring_node.core_data"]
reason = "the request's address and data are held by the ring side until the synchronized request lets the core side take them"

[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "the slice index is tied to a constant at the top"

[[crossing]]
scheme = "other"
from   = ["u_ring_node.*"]
to     = ["scan_out"]
reason = "a scan chain ends on a ring-clock flop; the scan output carries data only in shift mode, where one test clock drives every flop"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the ring clock tree to the core clock tree"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's recommended rule TM2.bR (TopMetal2 space beside wide lines),
# which the kit's deck as the sign-off runs it does not report on the tops
[decks]
own = ["signoff/decks/topmetal2_space.drc"]

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Power at the sustained workload: the span of 4 KiB updates over which the
# bench measures the throughput
[power]
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"

# Power at the workload (specification, section 10.4): the ECO slice's target of release 1.5 (release 1.4: 17.18 mW)
[[goal]]
figure = "power_mw"
max    = 13.9
