# =============================================================================
# top.mk : slice abstract and top stages from synthesis to GDS
# =============================================================================

# The split floorplan of the specification, section 7.3, with a strip of
# 132 rows, and the designed clock trunks of section 5.4
T := $(BUILD)/plj_top
TOP_STRIP_ENV := TOP_STRIP_ROWS=132
A := $(BUILD)/plj_slice/abstract

# The top is built on the routed slice's views, which carry its clock tree.
# SLICE_VIEW_DIR=$(A) takes the early views of the placed slice instead.
SLICE_VIEW_DIR ?= $(BUILD)/plj_slice/views

ifneq ($(wildcard designs/plj_top.json),)
TOP_RTL ?= $(shell jq -r '.files[]' designs/plj_top.json)
else
TOP_RTL ?= rtl/plj_pkg.sv $(filter-out rtl/plj_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Slice views come from its placed database until the routed one exists
SLICE_ABSTRACT_DB ?= $(BUILD)/plj_slice/place.odb
STD_LIB_TYP       ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_libs_typ     = $(foreach m,$(1),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

TOP_MACRO_LEFS      := $(call macro_lefs,$(SRAM_512)) $(SLICE_VIEW_DIR)/plj_slice.lef
TOP_MACRO_LIBS_SLOW := $(call macro_libs_slow,$(SRAM_512)) $(SLICE_VIEW_DIR)/plj_slice_slow.lib
TOP_MACRO_LIBS_FAST := $(call macro_libs_fast,$(SRAM_512)) $(SLICE_VIEW_DIR)/plj_slice_fast.lib
TOP_SDC             := constraints/plj_top_func.sdc constraints/plj_top_shift.sdc
TOP_VIEWS           := $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS_SLOW) $(TOP_MACRO_LIBS_FAST)

TOP_ENV := RESULTS=$(T) NETLIST=$(T)/synth/plj_top.v \
  SDC_FUNC=constraints/plj_top_func.sdc SDC_SHIFT=constraints/plj_top_shift.sdc \
  MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS_SLOW)" \
  MACRO_LIBS_FAST="$(TOP_MACRO_LIBS_FAST)" THREADS=$(THREADS) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" \
  $(TOP_STRIP_ENV)

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-gds top-report top-check slice-abstract \
        top-early top-equivalence top-equivalence-bad

# The detailed router runs on more threads than the other stages
TOP_ROUTE_THREADS ?= 8

top: top-report
top-synth: $(T)/synth/plj_top.v
top-floorplan: $(T)/pdn.odb
top-place: $(T)/place.odb
top-cts: $(T)/cts.odb
top-route: $(T)/final.odb
top-gds: $(T)/final.gds
slice-abstract: $(A)/plj_slice.lef $(A)/plj_slice_slow.lib $(A)/plj_slice_fast.lib $(A)/plj_slice_typ.lib

# -----------------------------------------------------------------------------
# Slice abstract
# -----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, with that
# corner alone loaded. The LEF comes with the slow corner's session.
# $(call slice_view,CORNER,LIBRARIES,MORE_TARGETS)
define slice_view
$(A)/plj_slice_$(1).lib $(3) &: $(A)/stamps/$(1).sum
	@echo "== plj_slice abstract, $(1) corner"
	@mkdir -p $(A)/logs
	@ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(A) ABSTRACT_DB=$(SLICE_ABSTRACT_DB) \
	ABSTRACT_SDC=constraints/plj_slice_func.sdc ABSTRACT_RC=$(RC_SETTINGS) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_LEF=$(3) $$(call layout,flow/plj_slice/abstract.tcl,$(A)/logs/$(1).log) \
	  || { tail -n 40 $(A)/logs/$(1).log; exit 1; }

$(A)/stamps/$(1).sum: $(SLICE_ABSTRACT_DB) FORCE
	@flow/common/stamp.sh $$@ $(SLICE_ABSTRACT_DB) flow/plj_slice/abstract.tcl constraints/plj_slice_func.sdc \
	  $(RC_SETTINGS) $(2)
endef

$(eval $(call slice_view,slow,$(STD_LIB_SLOW) $(call macro_libs_slow,$(SRAM_256)),$(A)/plj_slice.lef))
$(eval $(call slice_view,fast,$(STD_LIB_FAST) $(call macro_libs_fast,$(SRAM_256)),))
$(eval $(call slice_view,typ,$(STD_LIB_TYP) $(call macro_libs_typ,$(SRAM_256)),))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The slice's Liberty cell takes the place of its RTL, so the top is built
# around four hardened slices.
$(T)/synth/plj_top.v: $(T)/stamps/synth.sum
	@echo "== plj_top synthesis"
	@mkdir -p $(T)/synth $(T)/logs
	@start=$$(date +%s); \
	TOP=plj_top SYNTH_DIR=$(T)/synth RTL_FILES="$(TOP_RTL)" SDC_FUNC=constraints/plj_top_func.sdc \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS_SLOW)" \
	DONT_USE="$(SYNTH_DONT_USE)" THREADS=$(THREADS) \
	$(call synthesize,$(T)/logs/synth.log) || { tail -n 40 $(T)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(T)/logs/times.txt
	@TOP=plj_top SYNTH_DIR=$(T)/synth RTL_FILES="$(TOP_RTL)" SDC_FUNC=constraints/plj_top_func.sdc \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS_SLOW)" \
	DONT_USE="$(SYNTH_DONT_USE)" THREADS=$(THREADS) BY_MODULE=1 \
	$(call synthesize,$(T)/logs/synth_by_module.log) || { tail -n 20 $(T)/logs/synth_by_module.log; exit 1; }
	@tools/cell_counts.sh $(T)/synth/cell_usage_by_module.rpt > $(T)/synth/cells_by_module.txt
	@grep "\\[FLOW-040\\]" $(T)/logs/synth.log | cut -c1-120

$(T)/stamps/synth.sum: $(TOP_RTL) $(TOP_VIEWS) FORCE
	@flow/common/stamp.sh $@ $(TOP_RTL) constraints/plj_top_func.sdc tools/synth.tcl \
	  $(STD_LIB_SLOW) $(TOP_MACRO_LIBS_SLOW) $(TOP_MACRO_LEFS) "set:DONT_USE=$(SYNTH_DONT_USE)"

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
$(eval $(call layout_stage,$(T),plj_top,floorplan,$(T)/synth/plj_top.v,$(TOP_ENV),$(TOP_SDC) $(TOP_VIEWS) \
  flow/plj_slice/clock.tcl flow/plj_top/clock_trunk.tcl $(addprefix set:,$(TOP_STRIP_ENV))))
$(eval $(call layout_stage,$(T),plj_top,scan_swap,$(T)/floorplan.odb,$(TOP_ENV),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,$(T),plj_top,pdn,$(T)/scan_swap.odb,$(TOP_ENV),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,$(T),plj_top,global_place,$(T)/pdn.odb,$(TOP_ENV),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,$(T),plj_top,scan_stitch,$(T)/global_place.odb,$(TOP_ENV),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,$(T),plj_top,place,$(T)/scan_stitch.odb,$(TOP_ENV),$(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,$(T),plj_top,cts,$(T)/place.odb,$(TOP_ENV),$(TOP_SDC) $(TOP_VIEWS) \
  flow/plj_slice/clock.tcl flow/plj_top/clock.tcl flow/plj_top/clock_trunk.tcl))
$(eval $(call layout_stage,$(T),plj_top,global_route,$(T)/cts.odb,$(TOP_ENV),$(TOP_SDC) $(TOP_VIEWS) \
  flow/plj_slice/clock.tcl flow/plj_top/clock_trunk.tcl))
$(eval $(call layout_stage,$(T),plj_top,detail_route,$(T)/global_route.odb,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS),\
  $(TOP_SDC) $(TOP_VIEWS) flow/plj_slice/route.tcl))
$(eval $(call layout_stage,$(T),plj_top,clock_balance,$(T)/detail_route.odb,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS),\
  $(TOP_SDC) $(TOP_VIEWS) $(RCX_RULES) flow/plj_slice/route.tcl flow/plj_slice/clock.tcl flow/plj_top/clock.tcl \
  flow/plj_top/clock_trunk.tcl))
$(eval $(call layout_stage,$(T),plj_top,post_route,$(T)/clock_balance.odb,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS),\
  $(TOP_SDC) $(TOP_VIEWS) $(RCX_RULES) flow/plj_slice/route.tcl flow/plj_slice/clock.tcl flow/plj_top/clock.tcl))

# Fill, checks and the final database, which sign-off reads. The antenna
# rules are checked once more by the open tool that sign-off runs, on the
# written DEF and the slice's LEF, because the router's own check counts a
# slice pin's gate only from the layer that the abstract names. The written
# netlist must read back with the cells and macros as black boxes.
ANTENNA_CHECK_TOOL ?= openroad
NETLIST_CHECK_TOOL ?= yosys
NETLIST_READ_BACK   = $(foreach lib,$(STD_LIB_SLOW) $(TOP_MACRO_LIBS_SLOW),read_liberty -lib $(lib);) \
                      read_verilog -sv $(T)/final.v; hierarchy -check -top plj_top

$(T)/final.odb: $(T)/stamps/finish.sum
	@echo "== plj_top finish"
	@start=$$(date +%s); \
	$(TOP_ENV) $(call layout,flow/plj_top/finish.tcl,$(T)/logs/finish.log) \
	  || { tail -n 40 $(T)/logs/finish.log; exit 1; }; \
	$(TOP_ENV) $(ANTENNA_CHECK_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/plj_top/antenna_check.tcl \
	  > $(T)/logs/antenna_check.log 2>&1 || { tail -n 20 $(T)/logs/antenna_check.log; rm -f $@; exit 1; }; \
	grep "^antenna_check:" $(T)/logs/antenna_check.log; \
	$(NETLIST_CHECK_TOOL) -q -p "$(NETLIST_READ_BACK)" > $(T)/logs/netlist_check.log 2>&1 \
	  || { tail -n 5 $(T)/logs/netlist_check.log; rm -f $@; exit 1; }; \
	echo "netlist_check: $(T)/final.v reads back"; \
	echo "finish $$(( $$(date +%s) - start )) s" >> $(T)/logs/times.txt

$(T)/stamps/finish.sum: $(T)/post_route.odb FORCE
	@flow/common/stamp.sh $@ $(T)/post_route.odb $(FLOW_COMMON) flow/plj_top/setup.tcl \
	  flow/plj_top/finish.tcl flow/plj_top/antenna_check.tcl flow/plj_slice/route.tcl $(TOP_SDC) $(TOP_VIEWS)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The slice enters as its own routed GDS
PYTHON_EXE   ?= python3
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_512),$(PLATFORM_DIR)/gds/$(m).gds) \
                $(BUILD)/plj_slice/final.gds

$(T)/final.gds: $(T)/stamps/gds.sum
	@echo "== plj_top GDS"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/common/def2gds.py --def $(T)/final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(TECH_LEF) $(STD_LEF) $(TOP_MACRO_LEFS) --gds $(TOP_CELL_GDS) \
	  --top plj_top --out $@ > $(T)/logs/gds.log 2>&1 || { rm -f $@; tail -n 20 $(T)/logs/gds.log; exit 1; }; \
	tail -n 1 $(T)/logs/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(T)/logs/times.txt

$(T)/stamps/gds.sum: $(T)/final.odb FORCE
	@flow/common/stamp.sh $@ $(T)/final.def flow/common/def2gds.py $(TOP_CELL_GDS)

# Placed timing of both modes at the slow corner, the pass-through segments
# and a routing estimate of the strip
top-report: $(T)/place.odb
	@echo "== plj_top placed reports"
	@for mode in func shift; do \
	  REPORT_MODE=$$mode $(TOP_ENV) $(call layout,flow/plj_top/report.tcl,$(T)/logs/report_$$mode.log) \
	    || { tail -n 20 $(T)/logs/report_$$mode.log; exit 1; }; \
	  grep "^place_$$mode:" $(T)/logs/report_$$mode.log | grep -v "^place_$$mode:   "; \
	done

# Routed timing at both corners from one extraction, and the skew between
# the slices' clock pins in shift mode, against which they are closed
# The slices are closed against 0.3 ns; the trunks are designed to 0.211 ns
SLICE_SHIFT_SKEW ?= 0.211

.PHONY: top-routed-report
top-routed-report: $(T)/final.odb
	@echo "== plj_top routed reports"
	@$(TOP_ENV) RCX_RULES=$(RCX_RULES) SLICE_SHIFT_SKEW=$(SLICE_SHIFT_SKEW) $(call layout,flow/plj_top/routed_report.tcl,$(T)/logs/routed_report.log) \
	  || { tail -n 20 $(T)/logs/routed_report.log; exit 1; }
	@grep "^final: setup\|^final: standard\|^clock:\|^clock_trunk:" $(T)/logs/routed_report.log

# Unit, net and cut figures of the strip, and the global route's wires across
# its full-height lines against their tracks (the centre line's use)
.PHONY: top-strip-figures
top-strip-figures: $(T)/global_route.odb
	@echo "== plj_top strip figures"
	@mkdir -p $(T)/reports
	@STRIP_DEF=$(T)/global_route.def STRIP_ROUTE_DB=$(T)/global_route.odb MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  $(TOP_ENV) $(static_timing) scripts/strip_figures.tcl > $(T)/reports/strip_figures.txt 2>&1 \
	  || { tail -n 20 $(T)/reports/strip_figures.txt; exit 1; }
	@if grep -q "could not be read" $(T)/reports/strip_figures.txt; then \
	  grep "could not be read" $(T)/reports/strip_figures.txt; exit 1; fi

# -----------------------------------------------------------------------------
# Checks for CI
# -----------------------------------------------------------------------------
top-check: $(T)/scan_stitch.odb
	@echo "== plj_top checks"
	@for mode in func shift; do \
	  CHECK_MODE=$$mode $(TOP_ENV) $(call layout,flow/plj_top/check.tcl,$(T)/logs/check_$$mode.log); \
	  status=$$?; grep "^check:" $(T)/logs/check_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(T)/logs/check_$$mode.log; exit 1; fi; \
	done

top-early: $(T)/scan_stitch.odb
	signoff run signoff/plj_top.toml --early $(T)/scan_stitch.def

# Equivalence of the synthesized top with its RTL. The SRAMs and the slices
# are black boxes, compared at their pins; all three clocks are listed, scan
# shift is held off and the scan outputs are left out. The check runs again
# on every call, after synthesis if the RTL, the constraints or the views
# changed. Any undecided compare point, an overrun of the budget or any
# exit other than 0 fails it.
TOP_EQUIV_DIR      ?= $(T)/equivalence
TOP_EQUIV_BUDGET_S ?= 300
TOP_EQUIV_ENV = TOP=plj_top RTL_FILES="$(TOP_RTL)" STAGES=$(T)/synth/stages \
  MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS_SLOW)" CLOCKS="clk dma_clk ring_clk" THREADS=$(THREADS) \
  EQUIV_BUDGET_S=$(TOP_EQUIV_BUDGET_S)

top-equivalence: $(T)/synth/plj_top.v $(TOP_RTL)
	@echo "== plj_top equivalence"
	@mkdir -p $(T)/logs
	@$(TOP_EQUIV_ENV) $(call equivalence,$(T)/synth/plj_top.v,$(TOP_EQUIV_DIR),$(T)/logs/equivalence.log); \
	status=$$?; tail -n 3 $(T)/logs/equivalence.log; exit $$status

# The same check fails on the netlist with one gate changed, and on a budget
# too short for the proof
top-equivalence-bad: $(T)/synth/plj_top.v $(TOP_RTL)
	@echo "== plj_top equivalence on bad inputs"
	@$(TOP_EQUIV_ENV) EQUIV_CMD="$(equivalence_job)" NETLIST=$(T)/synth/plj_top.v \
	  EQUIV_BAD_BUILD=$(BUILD)/checks/equivalence_bad tests/cases/equivalence_bad/run.sh

# -----------------------------------------------------------------------------
# Late kit update
# -----------------------------------------------------------------------------
# The ECO runs on a copy of the installed platform with the banned cells
# removed and the wire capacitance of Metal1 to Metal5 raised.
KIT_SOURCE  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_UPDATED := $(BUILD)/kit/ihp-sg13g2

.PHONY: kit-update test-kit-update

kit-update: $(BUILD)/kit/updated.log

$(BUILD)/kit/updated.log: $(BUILD)/kit/stamps/update.sum
	@echo "== kit update"
	@python3 scripts/kit_update.py --platform $(KIT_SOURCE) --out $(KIT_UPDATED) > $@.next 2>&1; status=$$?; \
	cat $@.next; if [ $$status -ne 0 ]; then rm -f $@.next; exit 1; fi; mv $@.next $@

$(BUILD)/kit/stamps/update.sum: FORCE
	@flow/common/stamp.sh $@ scripts/kit_update.py "set:KIT_SOURCE=$(KIT_SOURCE)"

test-kit-update:
	@PLATFORM_DIR=$(KIT_SOURCE) sh tests/cases/kit_update_check.sh
