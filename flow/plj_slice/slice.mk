# =============================================================================
# slice.mk : slice stages from synthesis to placement
# =============================================================================

S := $(BUILD)/plj_slice

ifneq ($(wildcard designs/plj_slice.json),)
SLICE_RTL ?= $(shell jq -r '.files[]' designs/plj_slice.json)
else
SLICE_RTL ?= rtl/plj_pkg.sv $(filter-out rtl/plj_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SLICE_MACROS := $(SRAM_256)
SLICE_SDC    := constraints/plj_slice_func.sdc constraints/plj_slice_shift.sdc

SLICE_ENV := RESULTS=$(S) NETLIST=$(S)/synth/plj_slice.v \
  SDC_FUNC=constraints/plj_slice_func.sdc SDC_SHIFT=constraints/plj_slice_shift.sdc \
  MACRO_LEFS="$(call macro_lefs,$(SLICE_MACROS))" \
  MACRO_LIBS_SLOW="$(call macro_libs_slow,$(SLICE_MACROS))" \
  MACRO_LIBS_FAST="$(call macro_libs_fast,$(SLICE_MACROS))" \
  THREADS=$(THREADS) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)"

.PHONY: slice slice-synth slice-floorplan slice-place slice-report ci-slice slice-check slice-equivalence \
        slice-early

slice: slice-report
slice-synth: $(S)/synth/plj_slice.v
slice-floorplan: $(S)/pdn.odb
slice-place: $(S)/place.odb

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

slice-equivalence: $(S)/scan_stitch.odb
	@echo "== plj_slice equivalence"
	@TOP=plj_slice RTL_FILES="$(SLICE_RTL)" STAGES=$(S)/synth/stages \
	MACRO_LIBS_SLOW="$(call macro_libs_slow,$(SLICE_MACROS))" THREADS=$(THREADS) \
	$(call equivalence,$(S)/scan_stitch.v,$(S)/equivalence,$(S)/logs/equivalence.log); status=$$?; \
	tail -n 5 $(S)/logs/equivalence.log; exit $$status

slice-early: $(S)/scan_stitch.odb
	signoff run signoff/plj_slice.toml --early $(S)/scan_stitch.def
