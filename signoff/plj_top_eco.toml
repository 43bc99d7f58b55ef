# =============================================================================
# plj_top_eco.toml : sign-off of the top after the kit update
# =============================================================================

include  = "signoff/plj_top.limits.toml"
design   = "designs/plj_top.json"
patience = 3

[vars]
slice_eco = "build/plj_slice_eco"

[files]
synth = "build/plj_top/synth/plj_top.v"
def   = "build/plj_top_eco/final.def"
gds   = "build/plj_top_eco/final.gds"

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
start = "build/plj_top_eco/frozen_start.odb"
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
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "dma_rst_n", "ring_rst_n"]
reason = "resets are asserted asynchronously and released through two-flop synchronizers"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
[decks]
extra_rules = false
