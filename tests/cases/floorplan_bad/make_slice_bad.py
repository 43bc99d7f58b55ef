#!/usr/bin/env python3
# =============================================================================
# make_slice_bad.py : writes slice_bad.def, a slice with floorplan faults
# =============================================================================

import os

DIE_WIDTH  = 608160
DIE_HEIGHT = 820260
SRAM_Y     = 18900

# -----------------------------------------------------------------------------
# Rows and components
# -----------------------------------------------------------------------------
rows = []
for index, y in enumerate([3780, 7560, 11340, 808920, 812700]):
    orient = "N" if index % 2 == 0 else "FS"
    rows.append(f"ROW ROW_{index} CoreSite 4800 {y} {orient} DO 1247 BY 1 STEP 480 0 ;")

srams = [
    ("u_delta_buffer.g_sram\\[0\\].u_high.u_macro", 4800,   "W"),
    ("u_delta_buffer.g_sram\\[0\\].u_low.u_macro",  183580, "W"),   # pins away from B0
    ("u_delta_buffer.g_sram\\[1\\].u_high.u_macro", 305360, "W"),   # 3 um from S1
    ("u_delta_buffer.g_sram\\[1\\].u_low.u_macro",  484580, "E"),
]
flops = [
    ("u_ingress.count\\[0\\]$_DFF_PN0_",     100320),
    ("u_ingress.count\\[1\\]$_DFF_PN0_",     140160),
    ("u_open_table.valid\\[0\\]$_DFF_PN0_",  180000),
    ("u_commit.state\\[0\\]$_DFF_PN0_",      220320),
    ("u_core_reset.stage_one$_DFF_PN0_",    260160),
]
components = [f"    - {name} RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( {x} {SRAM_Y} ) {orient} ;"
              for name, x, orient in srams]
components += [f"    - {name} sg13g2_sdfrbpq_1 + PLACED ( {x} 3780 ) N ;" for name, x in flops]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
pins = []
vertical = "( -150 -500 ) ( 150 500 )"
horizontal = "( -500 -150 ) ( 500 150 )"


def pin(name, direction, layer, shape, x, y):
    pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                f"      + PORT\n        + LAYER {layer} {shape}\n        + PLACED ( {x} {y} ) N ;")


pin("raid_in_valid", "INPUT", "Metal4", vertical, 100320, DIE_HEIGHT - 500)
pin("slice_id[0]", "INPUT", "Metal4", vertical, 200160, DIE_HEIGHT - 500)   # north, not south
pin("ring_in_valid", "INPUT", "Metal3", horizontal, 500, 810000)
pin("ring_out_valid", "OUTPUT", "Metal3", horizontal, DIE_WIDTH - 500, 810000)
pin("clk", "INPUT", "Metal4", vertical, 280320, 500)
pin("scan_en", "INPUT", "Metal4", vertical, 290400, 500)
for chain in range(4):
    pin(f"scan_in[{chain}]", "INPUT", "Metal4", vertical, 300000 + 4800 * chain, 500)
    pin(f"scan_out[{chain}]", "OUTPUT", "Metal4", vertical, 330240 + 4800 * chain, 500)
for name, use, x in (("VDD", "POWER", 50000), ("VSS", "GROUND", 80000)):
    pins.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                f"      + PORT\n        + LAYER TopMetal1 ( -2000 -1000 ) ( 2000 1000 )\n"
                f"        + FIXED ( {x} {DIE_HEIGHT - 1000} ) N ;")

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------
names = [name for name, _ in flops]
nets = [
    "    - clk ( PIN clk ) " + " ".join(f"( {n} CLK )" for n in names) + " + USE SIGNAL ;",
    "    - scan_en ( PIN scan_en ) " + " ".join(f"( {n} SCE )" for n in names) + " + USE SIGNAL ;",
]
# Chain 3 ends on the reset synchronizer's first stage
chains = [[names[0]], [names[1]], [names[2]], [names[3], names[4]]]
for chain, members in enumerate(chains):
    nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {members[0]} SCD ) + USE SIGNAL ;")
    for here, after in zip(members, members[1:]):
        nets.append(f"    - {here}_q ( {here} Q ) ( {after} SCD ) + USE SIGNAL ;")
    nets.append(f"    - scan_out[{chain}] ( {members[-1]} Q ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
newline = "\n"
text = f"""# =============================================================================
# slice_bad.def : slice with floorplan faults, from make_slice_bad.py
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plj_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {DIE_WIDTH} {DIE_HEIGHT} ) ;
{newline.join(rows)}
COMPONENTS {len(components)} ;
{newline.join(components)}
END COMPONENTS
PINS {len(pins)} ;
{newline.join(pins)}
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 302360 {SRAM_Y} ) ( 305360 803380 ) ;
END BLOCKAGES
NETS {len(nets)} ;
{newline.join(nets)}
END NETS
END DESIGN
"""
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "slice_bad.def"), "w") as handle:
    handle.write(text)
