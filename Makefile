# =============================================================================
# Makefile : synthesis, layout and checks of Leeway-PLJ
# =============================================================================

SHELL   := /bin/bash
.DELETE_ON_ERROR:
THREADS ?= 4
BUILD   := build

include tools/tools.mk

.PHONY: all FORCE
all: slice

FORCE:

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_256     := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_512     := RM_IHPSG13_1P_512x64_c2_bm_bist

export TECH_LEF      ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STD_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STD_LIB_SLOW  ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STD_LIB_FAST  ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export RC_SETTINGS   ?= $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export SIGNOFF_SDC_DIR ?= /opt/signoff

macro_lefs      = $(foreach m,$(1),$(PLATFORM_DIR)/lef/$(m).lef)
macro_libs_slow = $(foreach m,$(1),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
macro_libs_fast = $(foreach m,$(1),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Synthesis keeps to plain logic and flops with a scan twin. Clock gates
# and lockup latches are placed by hand, scan flops by the scan swap.
export SYNTH_DONT_USE  := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dl* \
                          sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
export LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                          sg13g2_dllr* sg13g2_dlh* sg13g2_ebufn_* sg13g2_einvn_*

# Stage inputs shared by every layout stage
FLOW_COMMON := $(wildcard flow/common/*.tcl) $(RC_SETTINGS) $(LAYOUT_HOOKS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes: its stamp holds
# their sums and is rewritten only when one differs.
# $(call layout_stage,FOLDER,LEVEL,STAGE,PREVIOUS,ENVIRONMENT,MORE_INPUTS)
define layout_stage
$(1)/$(3).odb: $(1)/stamps/$(3).sum
	@echo "== $(2) $(3)"
	@mkdir -p $(1)/logs
	@start=$$$$(date +%s); \
	$(5) $$(call layout,flow/$(2)/$(3).tcl,$(1)/logs/$(3).log) || { tail -n 40 $(1)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$$$(( $$$$(date +%s) - start )) s" >> $(1)/logs/times.txt

$(1)/stamps/$(3).sum: $(4) FORCE
	@flow/common/stamp.sh $$@ $(4) $(FLOW_COMMON) flow/$(2)/setup.tcl flow/$(2)/$(3).tcl $(6)
endef

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
include flow/plj_slice/slice.mk
-include flow/plj_top/top.mk
-include flow/plj_top/views.mk

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------
.PHONY: xcheck floorplan-check test-checks model

# No control output unknown after reset, in four-state simulation
xcheck:
	SIM_CMD="$(sim_four_state)" scripts/xcheck.sh

# Placed slice against the floorplan and scan targets
floorplan-check: $(BUILD)/plj_slice/place.odb
	python3 scripts/check_floorplan.py slice $(BUILD)/plj_slice/place.def

# The layouts after the kit update, with the updated kit's LEF
UPDATED_LEF_ENV = TECH_LEF=$(BUILD)/kit/ihp-sg13g2/lef/sg13g2_tech.lef STD_LEF=$(BUILD)/kit/ihp-sg13g2/lef/sg13g2_stdcell.lef
.PHONY: floorplan-check-eco-slice floorplan-check-eco-top
floorplan-check-eco-slice: $(BUILD)/plj_slice_eco/final.odb
	$(UPDATED_LEF_ENV) python3 scripts/check_floorplan.py slice $(BUILD)/plj_slice_eco/final.def \
	  --lef-dir $(BUILD)/kit/ihp-sg13g2/lef

floorplan-check-eco-top: $(BUILD)/plj_top_eco/final.odb
	$(UPDATED_LEF_ENV) python3 scripts/check_floorplan.py top $(BUILD)/plj_top_eco/final.def \
	  --lef-dir $(BUILD)/kit/ihp-sg13g2/lef --lef $(BUILD)/plj_slice_eco/views/plj_slice.lef

# Each project check fails on its planted bad input; the top's equivalence
# case needs the top's synthesized netlist
test-checks:
	scripts/test_check_floorplan.sh
	SIM_CMD="$(sim_four_state)" scripts/test_xcheck.sh
	tests/cases/kit_update_check.sh
	tests/cases/topmetal2_space/run.sh
	tests/cases/handoff_missing/run.sh
	$(MAKE) --no-print-directory slice-check-bad
	$(MAKE) --no-print-directory top-equivalence-bad

# Protocol models (outside CI)
model:
	bash model/murphi/run.sh $(BUILD)/model

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh
-include eco/eco.mk
-include eco/views.mk

# -----------------------------------------------------------------------------
# Scan shift and flat timing
# -----------------------------------------------------------------------------
.PHONY: scan-flush scan-flush-top flat-timing flat-timing-top test-scan-flat

# The top's stitched layout stands in for its netlist until it is routed
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(T)/final.v) $(T)/scan_stitch.def)

scan-flush:
	SIM_CMD="$(sim_gate_level)" scripts/scan_flush slice

scan-flush-top:
	SIM_CMD="$(sim_gate_level)" SCAN_NETLIST=$(TOP_SCAN_NETLIST) SCAN_CHAINS=$(T)/scan_chains.txt scripts/scan_flush top

flat-timing:
	TIMER_CMD="$(static_timing)" THREADS=$(THREADS) scripts/flat_timing slice

flat-timing-top:
	TIMER_CMD="$(static_timing)" THREADS=$(THREADS) FLAT_TOP_DIR=$(abspath $(T)) scripts/flat_timing top

# Both checks fail on their planted bad inputs
test-scan-flat:
	SIM_CMD="$(sim_gate_level)" tests/cases/scan_cut/cut_link.sh
	TIMER_CMD="$(static_timing)" THREADS=$(THREADS) tests/cases/flat_timing_bad/run.sh

# -----------------------------------------------------------------------------
# Pictures for the documents
# -----------------------------------------------------------------------------
# doc/images/*.png are made by this target from the routed databases
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/plj_top/final.def PICTURE_PNG=doc/images/plj_top.png \
	  PICTURE_RESOLUTION=8 MACRO_LEFS="$(call macro_lefs,$(SRAM_512)) $(BUILD)/plj_slice/views/plj_slice.lef" \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/picture_top.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/plj_slice/final.def PICTURE_PNG=doc/images/plj_slice.png \
	  PICTURE_RESOLUTION=3 MACRO_LEFS="$(call macro_lefs,$(SRAM_256))" \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/picture_slice.log 2>&1
	python3 scripts/clock_picture.py --def $(BUILD)/plj_top/final.def --lef $(TECH_LEF) \
	  $(addprefix --lef ,$(call macro_lefs,$(SRAM_512)) $(BUILD)/plj_slice/views/plj_slice.lef) \
	  --out doc/images/plj_top_trunks.png --y-max 1400 --scale 3 --tree > $(BUILD)/picture_trunks.log 2>&1

# -----------------------------------------------------------------------------
# Sign-off of every level, ECOs included (outside CI)
# -----------------------------------------------------------------------------
.PHONY: signoff
signoff:
	scripts/signoff.sh

# The tops' DRC with the kit's extra rules, which their whole runs leave out
# (see [decks] in each configuration). Each configuration is copied with
# extra_rules on, and only drc runs, into a folder of its own.
.PHONY: drc-extra-top drc-extra-top_eco
drc-extra-top drc-extra-top_eco: drc-extra-%:
	@mkdir -p $(BUILD)/drc_extra
	@grep -q '^extra_rules = false$$' signoff/plj_$*.toml || { echo "drc-extra: no extra_rules = false in plj_$*.toml"; exit 1; }
	@sed 's/^extra_rules = false$$/extra_rules = true/' signoff/plj_$*.toml > $(BUILD)/drc_extra/plj_$*.toml
	signoff run $(BUILD)/drc_extra/plj_$*.toml -j $(THREADS) --only drc --out $(BUILD)/signoff/drc_extra_$*

# Hand-off views of both levels, frozen and after the kit update
.PHONY: handoff
handoff:
	scripts/handoff.sh
