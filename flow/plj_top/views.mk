# =============================================================================
# views.mk : hand-off views of the routed top and constraints
# =============================================================================

# These views are made from the routed databases as they stand. Their
# stamps read the databases' content and never ask make to rebuild a
# layout, so a missing database stops the target with its name.
TV            := $(T)/views
SLICE_SDC_DIR := $(V)

# -----------------------------------------------------------------------------
# Rules shared with the ECO levels
# -----------------------------------------------------------------------------
# Each corner's timing view in a session of its own, the LEF with the slow
# corner. The slice views that a corner read are recorded beside it.
# $(call top_corner_view,FOLDER,DATABASE,CORNER,LIBRARIES,CAPACITANCE_SCALE,SPEF,RC,SLICE_VIEWS,MORE_TARGETS)
define top_corner_view
$(1)/plj_top_$(3).lib $(1)/plj_top_$(3).spef $(9) &: $(1)/stamps/$(3).sum
	@echo "== plj_top view, $(3) corner, in $(1)"
	@mkdir -p $(1)/logs
	@ABSTRACT_CORNER=$(3) ABSTRACT_DIR=$(1) ABSTRACT_DB=$(2) ABSTRACT_SDC=constraints/plj_top_func.sdc \
	ABSTRACT_RC=$(strip $(7)) ABSTRACT_LIBS="$(4)" ABSTRACT_RCX=$(RCX_RULES) ABSTRACT_CAP_SCALE=$(strip $(5)) \
	ABSTRACT_SPEF="$(strip $(6))" ABSTRACT_LEF="$(strip $(9))" \
	$$(call layout,flow/plj_top/abstract.tcl,$(1)/logs/$(3).log) || { tail -n 40 $(1)/logs/$(3).log; exit 1; }
	@sha256sum $(8)/plj_slice_$(3).lib $(8)/plj_slice.lef > $(1)/slice_views_$(3).txt

$(1)/stamps/$(3).sum: FORCE
	@flow/common/stamp.sh $$@ $(2) flow/plj_top/abstract.tcl constraints/plj_top_func.sdc $(7) $(RCX_RULES) \
	  $(4) $(6) $(8)/plj_slice.lef "set:CAP_SCALE=$(5)"
endef

# Signal pins read from the routed database, and its netlist
# $(call level_pins,FOLDER,DATABASE,NAME)
define level_pins
$(1)/$(3)_pins.txt: $(1)/stamps/pins.sum
	@mkdir -p $(1)/logs
	@PINS_DB=$(2) PINS_OUT=$$@ $$(call layout,flow/plj_top/pin_list.tcl,$(1)/logs/pins.log) \
	  || { tail -n 20 $(1)/logs/pins.log; exit 1; }

$(1)/stamps/pins.sum: FORCE
	@flow/common/stamp.sh $$@ $(2) flow/plj_top/pin_list.tcl
endef

# $(call level_netlist,FOLDER,NETLIST,NAME)
define level_netlist
$(1)/$(3).v: $(1)/stamps/netlist.sum
	@cp $(2) $$@

$(1)/stamps/netlist.sum: FORCE
	@flow/common/stamp.sh $$@ $(2)
endef

# Stand-alone constraints of both modes, compared in timing with the
# project's own on the routed layout
# $(call handoff_sdc,FOLDER,NAME,DATABASE,SLOW_LIBRARIES,FAST_LIBRARIES,SLOW_SPEF,FAST_SPEF,BUILT_INPUTS)
define handoff_sdc
$(1)/$(2)_func.sdc $(1)/$(2)_shift.sdc $(1)/$(2)_sdc_check.txt &: $(1)/stamps/sdc.sum
	@echo "== $(2) hand-off constraints, in $(1)"
	@TIMER_CMD="$(static_timing)" THREADS=$(THREADS) scripts/handoff_sdc --design $(2) --db $(3) \
	  --slow-libs $(4) --fast-libs $(5) --slow-spef $(6) --fast-spef $(7) \
	  --mode func=constraints/$(2)_func.sdc --mode shift=constraints/$(2)_shift.sdc --out $(1)

$(1)/stamps/sdc.sum: $(8) FORCE
	@flow/common/stamp.sh $$@ $(3) $(4) $(5) $(6) $(7) constraints/$(2)_func.sdc constraints/$(2)_shift.sdc \
	  scripts/handoff_sdc scripts/handoff_sdc.tcl
endef

# -----------------------------------------------------------------------------
# Frozen top
# -----------------------------------------------------------------------------
TOP_VIEW_LIBS_SLOW := $(STD_LIB_SLOW) $(TOP_MACRO_LIBS_SLOW)
TOP_VIEW_LIBS_TYP  := $(STD_LIB_TYP) $(call macro_libs_typ,$(SRAM_512)) $(SLICE_VIEW_DIR)/plj_slice_typ.lib
TOP_VIEW_LIBS_FAST := $(STD_LIB_FAST) $(TOP_MACRO_LIBS_FAST)

$(eval $(call top_corner_view,$(TV),$(T)/final.odb,slow,$(TOP_VIEW_LIBS_SLOW),1.12,,$(RC_SETTINGS),\
  $(SLICE_VIEW_DIR),$(TV)/plj_top.lef))
$(eval $(call top_corner_view,$(TV),$(T)/final.odb,typ,$(TOP_VIEW_LIBS_TYP),1,,$(RC_SETTINGS),$(SLICE_VIEW_DIR),))
$(eval $(call top_corner_view,$(TV),$(T)/final.odb,fast,$(TOP_VIEW_LIBS_FAST),0.88,,$(RC_SETTINGS),$(SLICE_VIEW_DIR),))
$(eval $(call level_pins,$(TV),$(T)/final.odb,plj_top))
$(eval $(call level_netlist,$(TV),$(T)/final.v,plj_top))
$(eval $(call handoff_sdc,$(TV),plj_top,$(T)/final.odb,$(TOP_VIEW_LIBS_SLOW),$(TOP_VIEW_LIBS_FAST),\
  $(TV)/plj_top_slow.spef,$(TV)/plj_top_fast.spef,$(TV)/plj_top_slow.spef $(TV)/plj_top_fast.spef))

# -----------------------------------------------------------------------------
# Frozen slice
# -----------------------------------------------------------------------------
# The slice's other views come from its own rules
$(eval $(call handoff_sdc,$(SLICE_SDC_DIR),plj_slice,$(S)/final.odb,$(SLICE_LIBS_SLOW),$(SLICE_LIBS_FAST),\
  $(V)/plj_slice_slow.spef,$(V)/plj_slice_fast.spef,))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
TOP_HANDOFF_VIEWS := $(TV)/plj_top.lef $(foreach c,slow typ fast,$(TV)/plj_top_$(c).lib $(TV)/plj_top_$(c).spef) \
                     $(TV)/plj_top_pins.txt $(TV)/plj_top.v $(TV)/plj_top_func.sdc $(TV)/plj_top_shift.sdc
SLICE_HANDOFF_SDC := $(SLICE_SDC_DIR)/plj_slice_func.sdc $(SLICE_SDC_DIR)/plj_slice_shift.sdc

.PHONY: top-views slice-handoff-sdc
top-views: $(TOP_HANDOFF_VIEWS)
slice-handoff-sdc: $(SLICE_HANDOFF_SDC)

handoff: top-views slice-handoff-sdc

# The collector fails on a missing or foreign view, the comparison on
# constraints that time the routed slice differently
.PHONY: test-handoff
test-handoff:
	tests/cases/handoff_missing/run.sh
	TIMER_CMD="$(static_timing)" THREADS=$(THREADS) tests/cases/handoff_sdc_bad/run.sh
