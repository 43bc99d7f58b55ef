# =============================================================================
# views.mk : hand-off views of the ECO slice and top
# =============================================================================

# The rules of flow/plj_top/views.mk serve here too. As there, the routed
# databases are read as they stand and never rebuilt from here.
ETV := $(ET)/views
ESV := $(EV)

# -----------------------------------------------------------------------------
# ECO slice
# -----------------------------------------------------------------------------
# The slice's views were written from the sign-off extraction of its final
# DEF, which is handed off with them
# $(call eco_slice_spef,CORNER)
define eco_slice_spef
$(ESV)/plj_slice_$(1).spef: $(ESV)/stamps/spef_$(1).sum
	@mkdir -p $(ESV)
	@cp $(E)/final_parasitics/$(1).spef $$@

$(ESV)/stamps/spef_$(1).sum: FORCE
	@flow/common/stamp.sh $$@ $(E)/final_parasitics/$(1).spef
endef

$(foreach c,slow typ fast,$(eval $(call eco_slice_spef,$(c))))

ECO_SLICE_LIBS_SLOW := $(ECO_STD_SLOW) $(call ECO_SRAM_LIB,slow_1p08V_125C)
ECO_SLICE_LIBS_FAST := $(ECO_STD_FAST) $(call ECO_SRAM_LIB,fast_1p32V_m55C)

$(eval $(call level_pins,$(ESV),$(E)/final.odb,plj_slice))
$(eval $(call handoff_sdc,$(ESV),plj_slice,$(E)/final.odb,$(ECO_SLICE_LIBS_SLOW),$(ECO_SLICE_LIBS_FAST),\
  $(ESV)/plj_slice_slow.spef,$(ESV)/plj_slice_fast.spef,$(ESV)/plj_slice_slow.spef $(ESV)/plj_slice_fast.spef))

# -----------------------------------------------------------------------------
# ECO top
# -----------------------------------------------------------------------------
# The top reads the ECO slice's views, and its parasitics are the open
# extractor's of its final DEF, as in the ECO's own timing
ECO_TOP_VIEW_LIBS_SLOW := $(ECO_STD_SLOW) $(call ECO_TOP_SRAM_LIB,slow_1p08V_125C) $(EV)/plj_slice_slow.lib
ECO_TOP_VIEW_LIBS_TYP  := $(ECO_STD_TYP) $(call ECO_TOP_SRAM_LIB,typ_1p20V_25C) $(EV)/plj_slice_typ.lib
ECO_TOP_VIEW_LIBS_FAST := $(ECO_STD_FAST) $(call ECO_TOP_SRAM_LIB,fast_1p32V_m55C) $(EV)/plj_slice_fast.lib

$(eval $(call top_corner_view,$(ETV),$(ET)/final.odb,slow,$(ECO_TOP_VIEW_LIBS_SLOW),1.12,\
  $(ET)/final_parasitics/slow.spef,$(KIT_UPDATED)/setRC.tcl,$(EV),$(ETV)/plj_top.lef))
$(eval $(call top_corner_view,$(ETV),$(ET)/final.odb,typ,$(ECO_TOP_VIEW_LIBS_TYP),1,\
  $(ET)/final_parasitics/typ.spef,$(KIT_UPDATED)/setRC.tcl,$(EV),))
$(eval $(call top_corner_view,$(ETV),$(ET)/final.odb,fast,$(ECO_TOP_VIEW_LIBS_FAST),0.88,\
  $(ET)/final_parasitics/fast.spef,$(KIT_UPDATED)/setRC.tcl,$(EV),))
$(eval $(call level_pins,$(ETV),$(ET)/final.odb,plj_top))
$(eval $(call level_netlist,$(ETV),$(ET)/final.v,plj_top))
$(eval $(call handoff_sdc,$(ETV),plj_top,$(ET)/final.odb,$(ECO_TOP_VIEW_LIBS_SLOW),$(ECO_TOP_VIEW_LIBS_FAST),\
  $(ETV)/plj_top_slow.spef,$(ETV)/plj_top_fast.spef,$(ETV)/plj_top_slow.spef $(ETV)/plj_top_fast.spef))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
ECO_HANDOFF_VIEWS := $(foreach c,slow typ fast,$(ESV)/plj_slice_$(c).spef) $(ESV)/plj_slice_pins.txt \
                     $(ESV)/plj_slice_func.sdc $(ESV)/plj_slice_shift.sdc \
                     $(ETV)/plj_top.lef $(foreach c,slow typ fast,$(ETV)/plj_top_$(c).lib $(ETV)/plj_top_$(c).spef) \
                     $(ETV)/plj_top_pins.txt $(ETV)/plj_top.v $(ETV)/plj_top_func.sdc $(ETV)/plj_top_shift.sdc

.PHONY: eco-views
eco-views: $(ECO_HANDOFF_VIEWS)

handoff: eco-views
