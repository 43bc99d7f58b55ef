# =============================================================================
# slice.mk : slice stages from synthesis to GDS and views
# =============================================================================

S := $(BUILD)/plj_slice

ifneq ($(wildcard designs/plj_slice.json),)
SLICE_RTL ?= $(shell jq -r '.files[]' designs/plj_slice.json)
else
SLICE_RTL ?= rtl/plj_pkg.sv $(filter-out rtl/plj_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SLICE_MACROS := $(SRAM_256)
SLICE_SDC    := constraints/plj_slice_func.sdc constraints/plj_slice_shift.sdc

# The detailed router runs on more threads than the other stages
ROUTE_THREADS ?= 8

SLICE_ENV := RESULTS=$(S) NETLIST=$(S)/synth/plj_slice.v \
  SDC_FUNC=constraints/plj_slice_func.sdc SDC_SHIFT=constraints/plj_slice_shift.sdc \
  MACRO_LEFS="$(call macro_lefs,$(SLICE_MACROS))" \
  MACRO_LIBS_SLOW="$(call macro_libs_slow,$(SLICE_MACROS))" \
  MACRO_LIBS_FAST="$(call macro_libs_fast,$(SLICE_MACROS))" \
  THREADS=$(THREADS) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)"

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-route slice-report slice-gds \
        slice-views slice-pictures slice-routed-report slice-final slice-signoff ci-slice slice-check slice-check-bad \
        slice-equivalence slice-early

slice: slice-report slice-final
slice-synth: $(S)/synth/plj_slice.v
slice-floorplan: $(S)/pdn.odb
slice-place: $(S)/place.odb
slice-cts: $(S)/cts.odb
slice-route: $(S)/final.odb

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(S)/synth/plj_slice.v: $(S)/stamps/synth.sum
	@echo "== plj_slice synthesis"
	@mkdir -p $(S)/synth $(S)/logs
	@start=$$(date +%s); \
	TOP=plj_slice SYNTH_DIR=$(S)/synth RTL_FILES="$(SLICE_RTL)" SDC_FUNC=constraints/plj_slice_func.sdc \
	MACRO_LEFS="$(call macro_lefs,$(SLICE_MACROS))" MACRO_LIBS_SLOW="$(call macro_libs_slow,$(SLICE_MACROS))" \
	DONT_USE="$(SYNTH_DONT_USE)" THREADS=$(THREADS) \
	$(call synthesize,$(S)/logs/synth.log) || { tail -n 40 $(S)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(S)/logs/times.txt
	@TOP=plj_slice SYNTH_DIR=$(S)/synth RTL_FILES="$(SLICE_RTL)" SDC_FUNC=constraints/plj_slice_func.sdc \
	MACRO_LEFS="$(call macro_lefs,$(SLICE_MACROS))" MACRO_LIBS_SLOW="$(call macro_libs_slow,$(SLICE_MACROS))" \
	DONT_USE="$(SYNTH_DONT_USE)" THREADS=$(THREADS) BY_MODULE=1 \
	$(call synthesize,$(S)/logs/synth_by_module.log) || { tail -n 20 $(S)/logs/synth_by_module.log; exit 1; }
	@tools/cell_counts.sh $(S)/synth/cell_usage_by_module.rpt > $(S)/synth/cells_by_module.txt
	@grep "\\[FLOW-040\\]" $(S)/logs/synth.log | cut -c1-120

$(S)/stamps/synth.sum: $(SLICE_RTL) FORCE
	@flow/common/stamp.sh $@ $(SLICE_RTL) constraints/plj_slice_func.sdc tools/synth.tcl \
	  $(STD_LIB_SLOW) $(call macro_libs_slow,$(SLICE_MACROS)) "set:DONT_USE=$(SYNTH_DONT_USE)"

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
$(eval $(call layout_stage,$(S),plj_slice,floorplan,$(S)/synth/plj_slice.v,$(SLICE_ENV),$(SLICE_SDC)))
$(eval $(call layout_stage,$(S),plj_slice,scan_swap,$(S)/floorplan.odb,$(SLICE_ENV),$(SLICE_SDC)))
$(eval $(call layout_stage,$(S),plj_slice,pdn,$(S)/scan_swap.odb,$(SLICE_ENV),$(SLICE_SDC)))
$(eval $(call layout_stage,$(S),plj_slice,global_place,$(S)/pdn.odb,$(SLICE_ENV),$(SLICE_SDC)))
$(eval $(call layout_stage,$(S),plj_slice,scan_stitch,$(S)/global_place.odb,$(SLICE_ENV),$(SLICE_SDC)))
$(eval $(call layout_stage,$(S),plj_slice,place,$(S)/scan_stitch.odb,$(SLICE_ENV),$(SLICE_SDC)))
$(eval $(call layout_stage,$(S),plj_slice,cts,$(S)/place.odb,$(SLICE_ENV),$(SLICE_SDC) flow/plj_slice/clock.tcl))
$(eval $(call layout_stage,$(S),plj_slice,global_route,$(S)/cts.odb,$(SLICE_ENV),$(SLICE_SDC)))
$(eval $(call layout_stage,$(S),plj_slice,detail_route,$(S)/global_route.odb,$(SLICE_ENV) THREADS=$(ROUTE_THREADS),$(SLICE_SDC) flow/plj_slice/route.tcl))

# Fill, checks and the final database, which sign-off reads
$(S)/final.odb: $(S)/stamps/finish.sum
	@echo "== plj_slice finish"
	@start=$$(date +%s); \
	$(SLICE_ENV) $(call layout,flow/plj_slice/finish.tcl,$(S)/logs/finish.log) \
	  || { tail -n 40 $(S)/logs/finish.log; exit 1; }; \
	echo "finish $$(( $$(date +%s) - start )) s" >> $(S)/logs/times.txt

$(S)/stamps/finish.sum: $(S)/detail_route.odb FORCE
	@flow/common/stamp.sh $@ $(S)/detail_route.odb $(FLOW_COMMON) flow/plj_slice/setup.tcl \
	  flow/plj_slice/finish.tcl flow/plj_slice/route.tcl $(SLICE_SDC)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
PYTHON_EXE ?= python3
SLICE_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)

$(S)/final.gds: $(S)/stamps/gds.sum
	@echo "== plj_slice GDS"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/common/def2gds.py --def $(S)/final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(TECH_LEF) $(STD_LEF) $(call macro_lefs,$(SLICE_MACROS)) --gds $(SLICE_CELL_GDS) \
	  --top plj_slice --out $@ > $(S)/logs/gds.log 2>&1 || { rm -f $@; tail -n 20 $(S)/logs/gds.log; exit 1; }; \
	tail -n 1 $(S)/logs/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(S)/logs/times.txt

$(S)/stamps/gds.sum: $(S)/final.odb FORCE
	@flow/common/stamp.sh $@ $(S)/final.def flow/common/def2gds.py $(SLICE_CELL_GDS)

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, from an
# extraction whose capacitance is scaled by 1.12 at the slow corner and by
# 0.88 at the fast one. The LEF comes with the slow corner.
V := $(S)/views

SLICE_LIBS_SLOW := $(STD_LIB_SLOW) $(call macro_libs_slow,$(SLICE_MACROS))
SLICE_LIBS_TYP  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
SLICE_LIBS_FAST := $(STD_LIB_FAST) $(call macro_libs_fast,$(SLICE_MACROS))

# $(call slice_corner_view,CORNER,LIBRARIES,CAPACITANCE_SCALE,MORE_TARGETS)
define slice_corner_view
$(V)/plj_slice_$(1).lib $(4) &: $(V)/stamps/$(1).sum
	@echo "== plj_slice view, $(1) corner"
	@mkdir -p $(V)/logs
	@ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(V) ABSTRACT_DB=$(S)/final.odb ABSTRACT_CTS=1 \
	ABSTRACT_SDC=constraints/plj_slice_func.sdc ABSTRACT_RC=$(RC_SETTINGS) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_RCX=$(RCX_RULES) ABSTRACT_CAP_SCALE=$(3) ABSTRACT_LEF=$(4) \
	$$(call layout,flow/plj_slice/abstract.tcl,$(V)/logs/$(1).log) || { tail -n 40 $(V)/logs/$(1).log; exit 1; }

$(V)/stamps/$(1).sum: $(S)/final.odb FORCE
	@flow/common/stamp.sh $$@ $(S)/final.odb flow/plj_slice/abstract.tcl constraints/plj_slice_func.sdc \
	  $(RC_SETTINGS) $(RCX_RULES) $(2) "set:CAP_SCALE=$(3)"
endef

$(eval $(call slice_corner_view,slow,$(SLICE_LIBS_SLOW),1.12,$(V)/plj_slice.lef))
$(eval $(call slice_corner_view,typ,$(SLICE_LIBS_TYP),1,))
$(eval $(call slice_corner_view,fast,$(SLICE_LIBS_FAST),0.88,))

$(V)/plj_slice.v: $(S)/final.odb
	@mkdir -p $(V)
	@cp $(S)/final.v $@

$(V)/plj_slice_pins.txt: $(S)/final.odb
	@mkdir -p $(V)
	@cp $(S)/pin_order.txt $@

SLICE_VIEWS := $(V)/plj_slice.lef $(V)/plj_slice_slow.lib $(V)/plj_slice_typ.lib $(V)/plj_slice_fast.lib \
               $(V)/plj_slice.v $(V)/plj_slice_pins.txt

# -----------------------------------------------------------------------------
# Routed reports and pictures
# -----------------------------------------------------------------------------
# Timing at both corners from the views' extractions
slice-routed-report: $(V)/plj_slice_slow.lib $(V)/plj_slice_fast.lib
	@echo "== plj_slice routed reports"
	@$(SLICE_ENV) $(call layout,flow/plj_slice/routed_report.tcl,$(S)/logs/routed_report.log) \
	  || { tail -n 20 $(S)/logs/routed_report.log; exit 1; }
	@grep "^final: setup\|^final: standard\|^clock:" $(S)/logs/routed_report.log

$(S)/pictures/%.png: $(S)/%.def flow/plj_slice/picture.tcl
	@mkdir -p $(S)/pictures
	@PICTURE_DEF=$< PICTURE_PNG=$@ MACRO_LEFS="$(call macro_lefs,$(SLICE_MACROS))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/plj_slice/picture.tcl > $(S)/logs/picture_$*.log 2>&1 \
	  || { tail -n 20 $(S)/logs/picture_$*.log; exit 1; }

slice-gds: $(S)/final.gds
slice-views: $(SLICE_VIEWS)
slice-pictures: $(S)/pictures/place.png $(S)/pictures/final.png
slice-final: slice-gds slice-views slice-pictures slice-routed-report

# Timing and layout groups of the sign-off on the routed slice
slice-signoff: slice-final
	signoff run signoff/plj_slice.toml --only slack,electrical,clocks,placement,routing,antenna,grid,macros \
	  --out $(BUILD)/signoff/slice_layout

# Placed timing of both modes at the slow corner, and a routing estimate
slice-report: $(S)/place.odb
	@echo "== plj_slice placed reports"
	@for mode in func shift; do \
	  REPORT_MODE=$$mode $(SLICE_ENV) $(call layout,flow/plj_slice/report.tcl,$(S)/logs/report_$$mode.log) \
	    || { tail -n 20 $(S)/logs/report_$$mode.log; exit 1; }; \
	  grep "^place_$$mode: setup\|^place_$$mode: standard" $(S)/logs/report_$$mode.log; \
	done

# -----------------------------------------------------------------------------
# Checks for CI
# -----------------------------------------------------------------------------
ci-slice: slice-check slice-equivalence

slice-check: $(S)/scan_stitch.odb
	@echo "== plj_slice checks"
	@for mode in func shift; do \
	  CHECK_MODE=$$mode $(SLICE_ENV) $(call layout,flow/plj_slice/check.tcl,$(S)/logs/check_$$mode.log); \
	  status=$$?; grep "^check:" $(S)/logs/check_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(S)/logs/check_$$mode.log; exit 1; fi; \
	done

# The shift check's proof fails on constraints that leave scan_en at 0
SHIFT_BAD_SDC := $(S)/tests/shift_scan_en_low.sdc

slice-check-bad: $(S)/scan_stitch.odb
	@echo "== plj_slice shift check on a bad input"
	@mkdir -p $(S)/tests $(S)/logs
	@sed 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_en]/' \
	  constraints/plj_slice_shift.sdc > $(SHIFT_BAD_SDC)
	@grep -q '^set_case_analysis 0 \[get_ports scan_en\]' $(SHIFT_BAD_SDC) \
	  || { echo "test: no scan_en case analysis to plant in constraints/plj_slice_shift.sdc"; exit 1; }
	@CHECK_MODE=shift $(SLICE_ENV) SDC_SHIFT=$(SHIFT_BAD_SDC) \
	  $(call layout,flow/plj_slice/check.tcl,$(S)/logs/check_bad.log); status=$$?; \
	  grep "^check: shift_cut:" $(S)/logs/check_bad.log | tail -n 2; \
	  if [ $$status -ne 0 ] && grep -q "^check: shift_cut: .*scan enable .* not 1" $(S)/logs/check_bad.log; then \
	    echo "test: shift_cut fails with scan_en at 0: pass"; \
	  else \
	    echo "test: shift_cut did not fail with scan_en at 0"; exit 1; \
	  fi

slice-equivalence: $(S)/scan_stitch.odb
	@echo "== plj_slice equivalence"
	@TOP=plj_slice RTL_FILES="$(SLICE_RTL)" STAGES=$(S)/synth/stages \
	MACRO_LIBS_SLOW="$(call macro_libs_slow,$(SLICE_MACROS))" THREADS=$(THREADS) \
	$(call equivalence,$(S)/scan_stitch.v,$(S)/equivalence,$(S)/logs/equivalence.log); status=$$?; \
	tail -n 5 $(S)/logs/equivalence.log; exit $$status

slice-early: $(S)/scan_stitch.odb
	signoff run signoff/plj_slice.toml --early $(S)/scan_stitch.def
