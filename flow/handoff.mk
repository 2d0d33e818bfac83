# Hand-off views of both levels for chip integration, from the final databases in build/.
# make handoff builds no database; make -j3 handoff runs three sessions at once.

HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(BUILD_DIR)/handoff_logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_RUN ?= unnamed
handoff_results_vrf_slice = $(SLICE_RESULTS)
handoff_results_seginus_vrf = $(TOP_RESULTS)
handoff_modes = $(foreach mode,$(call toml_modes,signoff/$(1).toml),$(firstword $(subst =, ,$(mode))))
handoff_mode_sdc = $(call mode_sdc,$(2),$(call toml_modes,signoff/$(1).toml))

# Kit views of the threshold voltages that each level uses, and the children's views
handoff_vts_vrf_slice := R L
handoff_vts_seginus_vrf := R L SL
handoff_kit_libs = $(foreach vt,$(handoff_vts_$(1)),$(foreach family,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120, \
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)VT_$(2)_nldm_,$(family)).lib*)) \
	$(SEQ_LIB_COPIES)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)

handoff_child_libs_vrf_slice = $(MACRO_LIB)
handoff_child_libs_seginus_vrf = $(HANDOFF)/vrf_slice/vrf_slice_$(1).lib
handoff_libs = $(call handoff_kit_libs,$(1),$(2)) $(call handoff_child_libs_$(1),$(2))
handoff_lefs = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(handoff_vts_$(1)),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(if $(filter vrf_slice,$(1)),$(MACRO_LEF),$(HANDOFF)/vrf_slice/vrf_slice.lef)

# Timing models: each level's constraints without a mode, so that the test controls are
# free and the model holds the arcs of every mode. The clock ports get the slew that
# they see in use: the slices' clk pins on the routed top (flow/vrf_slice.mk), and at
# the top the constraints' BUFx2_ASAP7_75t_R driver on the pin (top-final-22, make
# slice-clock-slew), both in ps.
handoff_model_sdc_vrf_slice := constraints/vrf_slice.sdc
handoff_model_sdc_seginus_vrf := constraints/seginus_vrf.sdc
handoff_slews_vrf_slice_SS = clk $(SLICE_CLOCK_SLEW_slow)
handoff_slews_vrf_slice_TT = clk $(SLICE_CLOCK_SLEW_typ)
handoff_slews_vrf_slice_FF = clk $(SLICE_CLOCK_SLEW_fast)
handoff_slews_seginus_vrf_SS := clk 89 pclk 23
handoff_slews_seginus_vrf_TT := clk 57 pclk 15
handoff_slews_seginus_vrf_FF := clk 40 pclk 11

# handoff_session: level, script, log, settings
define handoff_session
@echo "handoff session $(3)"
@HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_DB=$(handoff_results_$(1))/6_final.odb \
	  HANDOFF_SPEF=$(handoff_results_$(1))/6_final.spef $(4) \
	  openroad -no_splash -exit scripts/$(2).tcl > $(HANDOFF_LOGS)/$(3).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_LOGS)/$(3).log; echo "HANDOFF FAIL: $(3), see $(HANDOFF_LOGS)/$(3).log"; exit 1; }
endef

# GDS (the top's with the slices merged in), parasitics of the kit's one extraction
# corner, the abstract and both netlists
handoff-views-%: platform macro-views $(SEQ_LIB_FILES)
	@test -f $(handoff_results_$*)/6_final.odb || { echo "HANDOFF FAIL: no final database of $*"; exit 1; }
	rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$* $(HANDOFF_LOGS)
	cp $(handoff_results_$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(handoff_results_$*)/6_final.spef $(HANDOFF)/$*/$*.spef
	$(call handoff_session,$*,handoff_views,views_$*)

# Timing model at a corner, one session each. The slice's setup and hold constraints
# are tabled with its derates (flow/common/view_margins.tcl). The top's stay scalar and
# underated: tabling them took 84 minutes at SS on top-final-30 and then stopped, the
# pclk setup constraints disagreeing with the top's own slack by up to 4 ns.
handoff_margins_vrf_slice := 1
handoff_margins_seginus_vrf := 0
define handoff_liberty
$(call handoff_session,$(1),handoff_liberty,liberty_$(1)_$(2),HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))" \
	  HANDOFF_SDC=$(handoff_model_sdc_$(1)) HANDOFF_CLOCK_SLEWS="$(handoff_slews_$(1)_$(2))" \
	  HANDOFF_MARGINS=$(handoff_margins_$(1)) HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2).lib)
endef

handoff-liberty-vrf_slice-%: handoff-views-vrf_slice
	$(call handoff_liberty,vrf_slice,$*)

handoff-liberty-seginus_vrf-%: handoff-views-seginus_vrf handoff-liberty-vrf_slice-%
	$(call handoff_liberty,seginus_vrf,$*)

# Constraints of a mode at a corner (target handoff-sdc-LEVEL-MODE-CORNER)
define handoff_sdc
$(call handoff_session,$(1),handoff_sdc,sdc_$(1)_$(2)_$(3),HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	  HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC="$(call handoff_mode_sdc,$(1),$(2))" \
	  HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc)
endef
handoff_sdc_targets = $(foreach mode,$(call handoff_modes,$(1)),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(1)-$(mode)-$(corner)))

handoff-sdc-vrf_slice-%: handoff-views-vrf_slice
	$(call handoff_sdc,vrf_slice,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))

handoff-sdc-seginus_vrf-%: handoff-views-seginus_vrf $(addprefix handoff-liberty-vrf_slice-,$(HANDOFF_CORNERS))
	$(call handoff_sdc,seginus_vrf,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))

# Read-back of a level's views: netlist with the kit's and children's views at SS,
# the parasitics, every constraint file, the abstract and the timing models, then the
# GDS's top cell against the abstract's size
define handoff_check
$(call handoff_session,$(1),handoff_check,check_$(1),HANDOFF_LEFS="$(call handoff_lefs,$(1))" \
	  HANDOFF_LIBS="$(call handoff_libs,$(1),SS)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_SDC_COUNT=$(words $(call handoff_sdc_targets,$(1))))
$(call handoff_session,$(1),handoff_supply,supply_$(1),HANDOFF_LEFS="$(call handoff_lefs,$(1))")
$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(1) | \
	  tee -a $(HANDOFF_LOGS)/check_$(1).log
@grep -h "^HANDOFF CHECK" $(HANDOFF_LOGS)/check_$(1).log $(HANDOFF_LOGS)/supply_$(1).log
endef
handoff_level = handoff-views-$(1) $(addprefix handoff-liberty-$(1)-,$(HANDOFF_CORNERS)) $(call handoff_sdc_targets,$(1))

.PHONY: handoff handoff-check-vrf_slice handoff-check-seginus_vrf
handoff-check-vrf_slice: $(call handoff_level,vrf_slice)
	$(call handoff_check,vrf_slice)

handoff-check-seginus_vrf: $(call handoff_level,seginus_vrf) handoff-check-vrf_slice
	$(call handoff_check,seginus_vrf)

handoff: handoff-check-vrf_slice handoff-check-seginus_vrf
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_RUN) $$(git describe --always --dirty)

# The read-back on the slice's views with two faults: the SPEF cut in half, and a
# constraint on a port that the slice does not have. It must fail on both.
HANDOFF_BAD := $(BUILD_DIR)/handoff_bad
.PHONY: handoff-bad
handoff-bad:
	@test -f $(HANDOFF)/vrf_slice/vrf_slice.spef || { echo "no hand-off views of vrf_slice: run make handoff"; exit 1; }
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -r $(HANDOFF)/vrf_slice $(HANDOFF_BAD)/
	head -c $$(( $$(stat -c %s $(HANDOFF)/vrf_slice/vrf_slice.spef) / 2 )) $(HANDOFF)/vrf_slice/vrf_slice.spef \
	  > $(HANDOFF_BAD)/vrf_slice/vrf_slice.spef
	cat tests/cases/handoff_missing_port.sdc >> $(HANDOFF_BAD)/vrf_slice/vrf_slice_func_SS.sdc
	@if HANDOFF_LEVEL=vrf_slice HANDOFF_DIR=$(HANDOFF_BAD)/vrf_slice HANDOFF_LEFS="$(call handoff_lefs,vrf_slice)" \
	    HANDOFF_LIBS="$(call handoff_libs,vrf_slice,SS)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    HANDOFF_SDC_COUNT=$(words $(call handoff_sdc_targets,vrf_slice)) \
	    openroad -no_splash -exit scripts/handoff_check.tcl > $(HANDOFF_LOGS)/check_bad.log 2>&1; then \
	  echo "the hand-off read-back passed a cut SPEF and a constraint on a missing port"; exit 1; \
	fi
	@grep "^HANDOFF CHECK" $(HANDOFF_LOGS)/check_bad.log
	@grep -q "^HANDOFF CHECK FAIL: vrf_slice.spef" $(HANDOFF_LOGS)/check_bad.log && \
	  grep -q "^HANDOFF CHECK FAIL: vrf_slice_func_SS.sdc" $(HANDOFF_LOGS)/check_bad.log || \
	  { echo "the hand-off read-back stopped without naming both faults"; exit 1; }
	@echo "the hand-off read-back failed on the cut SPEF and the missing port, as it should"
