# Layout checks across the hierarchy, on the final databases of both levels

CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
CHECK_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CHECK_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
CHECK_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
CHECK_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
CHECK_VTS ?= R L SL
CHECK_THREADS ?= 4

# Top parasitics are extracted from the final top. A placed top can be timed with
# TOP_PARASITICS=estimated, which never passes.
TOP_PARASITICS ?= extracted

# Modes and their constraint files as each sign-off configuration lists them, as
# NAME=FILE,FILE
toml_modes = $(shell python3 -c 'import sys, tomllib; \
	config = tomllib.load(open(sys.argv[1], "rb")); \
	print(" ".join(mode["name"] + "=" + ",".join(mode["sdc"]) for mode in config["mode"]))' $(1))
mode_sdc = $(subst $(comma),$(space),$(patsubst $(1)=%,%,$(filter $(1)=%,$(2))))
comma := ,
space := $(subst ,, )
TOP_MODES = $(call toml_modes,signoff/seginus_vrf.toml)
SLICE_MODES = $(call toml_modes,signoff/vrf_slice.toml)

# The kit's clock gates carry the condition (ENA) + (!ENA * SE) on their clock arc. With
# SE held at 1 in scan shift, OpenSTA then disables the arc, and no register behind a gate
# has a rising clock (4,903 of the 5,593 register clock pins of top-final-22). The
# run-time copies of the sequential Liberty that the flat checks and the hand-off read
# leave the condition out, as sign-off's own copies do.
SEQ_LIB_COPIES := $(BUILD_DIR)/seq_lib
SEQ_LIB_FILES := $(foreach vt,R L SL,$(foreach corner,SS TT FF,$(SEQ_LIB_COPIES)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
$(SEQ_LIB_COPIES)/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	test $$(diff $< $@ | grep -c '^< *when') -gt 0

# Flat design inputs: the top netlist written from its database, and the estimated
# top parasitics when asked for
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_NETLIST := $(FLAT_DIR)/seginus_vrf.v
FLAT_ESTIMATE := $(FLAT_DIR)/seginus_vrf_estimated.spef
FLAT_TOP_SPEF = $(if $(filter estimated,$(TOP_PARASITICS)),$(FLAT_ESTIMATE),$(CHECK_TOP_SPEF))
FLAT_ENV = KIT_LIB_DIR=$(KIT_DIR)/lib/NLDM SEQ_LIB_DIR=$(SEQ_LIB_COPIES) CHECK_VTS="$(CHECK_VTS)" MACRO_LIB=$(MACRO_LIB) \
	SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	TOP_NETLIST=$(FLAT_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_PARASITICS=$(TOP_PARASITICS) \
	CHECK_THREADS=$(CHECK_THREADS)

.PHONY: flat-inputs
flat-inputs: platform macro-views $(SEQ_LIB_FILES)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_NETLIST) $(FLAT_ESTIMATE)
	@test -f $(CHECK_TOP_DB) || { echo "FLAT INPUTS FAIL: no top database $(CHECK_TOP_DB)"; exit 1; }
	@test -n "$(TOP_MODES)" || { echo "FLAT INPUTS FAIL: no modes read from signoff/seginus_vrf.toml"; exit 1; }
	TOP_DB=$(CHECK_TOP_DB) TOP_NETLIST=$(FLAT_NETLIST) PLATFORM_RC=$(PLATFORM_COPY)/setRC.tcl \
	  TOP_ESTIMATE=$(if $(filter estimated,$(TOP_PARASITICS)),$(FLAT_ESTIMATE)) \
	  UNITS_LIB=$(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  openroad -no_splash -exit scripts/flat_inputs.tcl > $(FLAT_DIR)/inputs.log 2>&1 || \
	  { tail -n 5 $(FLAT_DIR)/inputs.log; echo "FLAT INPUTS FAIL: no netlist from $(CHECK_TOP_DB)"; exit 1; }

# One OpenSTA session per mode and corner, because several corners in one session mix
# clock latencies. A run records its verdict in its log and never stops make, so that
# make -j2 CHECK_THREADS=2 can run two at once.
FLAT_CORNERS ?= SS FF
FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TOP_MODES),$(firstword $(subst =, ,$(mode)))-$(corner)))

# flat_run: log name, mode, corner, constraint files, level, script, edit
define flat_run
-CHECK_LEVEL=$(5) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC="$(4)" CHECK_EDIT=$(7) $(FLAT_ENV) \
	  sta -no_splash -exit scripts/$(6).tcl > $(FLAT_DIR)/$(1).log 2>&1
@grep -h "^[A-Z ]* \(PASS\|FAIL\|ESTIMATE ONLY\|SLICE\)\|^slice pins spread" $(FLAT_DIR)/$(1).log || \
	  echo "$(1) stopped without its verdict, see $(FLAT_DIR)/$(1).log"
endef

# flat_verdict: name, log names, pattern of a good line
define flat_verdict
@passed=$$(cat $(foreach log,$(2),$(FLAT_DIR)/$(log).log) 2>/dev/null | grep -c "$(3)"); \
	echo "$(1): $$passed of $(words $(2)) runs good"; \
	test $(words $(2)) -gt 0 && test "$$passed" -eq $(words $(2))
endef

.PHONY: flat-timing flat-timing-bad
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	$(call flat_verdict,flat timing,$(addprefix timing-,$(FLAT_RUNS)),^FLAT TIMING PASS)

flat-timing-%: flat-inputs
	$(call flat_run,timing-$*,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(call mode_sdc,$(word 1,$(subst -, ,$*)),$(TOP_MODES)),block,flat_timing)

# The bad run must fail on slack, not for want of an input.
flat-timing-bad: flat-inputs
	$(call flat_run,timing-bad,func,SS,$(call mode_sdc,func,$(TOP_MODES)),block,flat_timing,$(PROJECT_DIR)/tests/cases/slow_slice_clock.tcl)
	@grep -q "^slowed " $(FLAT_DIR)/timing-bad.log && \
	  grep -q "^FLAT TIMING FAIL: mode func at SS" $(FLAT_DIR)/timing-bad.log || \
	  { echo "flat timing did not fail on slack with a slice clock 500 ps late"; exit 1; }
	@echo "flat timing failed with a slice clock 500 ps late, as it should"

# Insertion and skew over the flat block at every corner, and each slice alone for
# its share
CLOCK_CORNERS ?= SS TT FF
TOP_FUNC_SDC = $(call mode_sdc,func,$(TOP_MODES))
SLICE_FUNC_SDC = $(call mode_sdc,func,$(SLICE_MODES))

.PHONY: clock-domain clock-domain-bad
clock-domain: $(addprefix clock-domain-block-,$(CLOCK_CORNERS)) $(addprefix clock-domain-slice-,$(CLOCK_CORNERS))
	$(call flat_verdict,slice clock share,$(addprefix clock-slice-,$(CLOCK_CORNERS)),^CLOCK DOMAIN SLICE:)
	$(call flat_verdict,clock domain,$(addprefix clock-block-,$(CLOCK_CORNERS)),^CLOCK DOMAIN PASS)

clock-domain-block-%: flat-inputs
	$(call flat_run,clock-block-$*,func,$*,$(TOP_FUNC_SDC),block,clock_domain)

clock-domain-slice-%: macro-views $(SEQ_LIB_FILES)
	@mkdir -p $(FLAT_DIR)
	$(call flat_run,clock-slice-$*,func,$*,$(SLICE_FUNC_SDC),slice,clock_domain)

clock-domain-bad: flat-inputs
	$(call flat_run,clock-bad,func,SS,$(TOP_FUNC_SDC),block,clock_domain,$(PROJECT_DIR)/tests/cases/slow_slice_clock.tcl)
	@grep -q "^slowed " $(FLAT_DIR)/clock-bad.log && \
	  grep -q "^CLOCK DOMAIN FAIL: insertion" $(FLAT_DIR)/clock-bad.log || \
	  { echo "the clock domain check did not fail with a slice clock 500 ps late"; exit 1; }
	@echo "the clock domain check failed with a slice clock 500 ps late, as it should"

# Port reference latency of core_clk at every corner, for the neighbours' trees, with
# the means over other sets of registers beside it
.PHONY: port-reference
port-reference: $(addprefix port-reference-,$(CLOCK_CORNERS))
	$(call flat_verdict,port reference,$(addprefix reference-,$(CLOCK_CORNERS)),^PORT REFERENCE PASS)

port-reference-%: flat-inputs
	$(call flat_run,reference-$*,func,$*,$(TOP_FUNC_SDC),block,port_reference)

# Where the insertion delay goes, stage by stage, at one corner: each level on its own
# routed database, the top with the slices as their views. For information, no verdict.
BREAKDOWN_CORNER ?= SS
breakdown_view = $(TOP_SLICE_VIEWS)/vrf_slice_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typ,fast)).lib
BREAKDOWN_ENV = CHECK_CORNER=$(BREAKDOWN_CORNER) KIT_LIB_DIR=$(KIT_DIR)/lib/NLDM CHECK_VTS="$(CHECK_VTS)" \
	MACRO_LIB=$(MACRO_LIB)

.PHONY: clock-breakdown-slice clock-breakdown-top
clock-breakdown-slice: macro-views
	@mkdir -p $(CHECKS_DIR)
	$(BREAKDOWN_ENV) CHECK_LEVEL=slice CHECK_DB=$(CHECK_SLICE_DB) CHECK_SPEF=$(CHECK_SLICE_SPEF) \
	  CHECK_SDC="$(SLICE_FUNC_SDC)" openroad -no_splash -exit scripts/clock_breakdown.tcl \
	  > $(CHECKS_DIR)/clock-breakdown-slice-$(BREAKDOWN_CORNER).log 2>&1
	@sed -n '/^CLOCK BREAKDOWN/,$$p' $(CHECKS_DIR)/clock-breakdown-slice-$(BREAKDOWN_CORNER).log

clock-breakdown-top: macro-views
	@mkdir -p $(CHECKS_DIR)
	$(BREAKDOWN_ENV) CHECK_LEVEL=top CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF) \
	  SLICE_LIB=$(call breakdown_view,$(BREAKDOWN_CORNER)) \
	  CHECK_SDC="$(TOP_FUNC_SDC)" openroad -no_splash -exit scripts/clock_breakdown.tcl \
	  > $(CHECKS_DIR)/clock-breakdown-top-$(BREAKDOWN_CORNER).log 2>&1
	@sed -n '/^CLOCK BREAKDOWN/,$$p' $(CHECKS_DIR)/clock-breakdown-top-$(BREAKDOWN_CORNER).log

# Checks on the two databases. odb_check: script, edit, log
define odb_check
TOP_DB=$(CHECK_TOP_DB) SLICE_DB=$(CHECK_SLICE_DB) CHECK_EDIT=$(2) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit scripts/$(1).tcl 2>&1 | tee $(CHECKS_DIR)/$(3).log
endef

# odb_check_bad: name, script, edit, log, verdict line expected
define odb_check_bad
@mkdir -p $(CHECKS_DIR)
@if $(call odb_check,$(2),$(3),$(4)); then \
	  echo "the $(1) check passed a faulty database"; exit 1; \
	fi
@grep -q "$(5)" $(CHECKS_DIR)/$(4).log || { echo "the $(1) check stopped without its verdict"; exit 1; }
@echo "the $(1) check failed on a faulty database, as it should"
endef

.PHONY: slvt-share slvt-share-bad counts counts-bad slice-fit slice-fit-bad
slvt-share:
	@mkdir -p $(CHECKS_DIR)
	$(call odb_check,slvt_share,,slvt_share)

slvt-share-bad:
	$(call odb_check_bad,SLVT share,slvt_share,$(PROJECT_DIR)/tests/cases/slvt_swap.tcl,slvt_share_bad,^SLVT SHARE FAIL: [0-9.]*% SLVT)

counts:
	@mkdir -p $(CHECKS_DIR)
	$(call odb_check,block_counts,,counts)

counts-bad:
	$(call odb_check_bad,counts,block_counts,$(PROJECT_DIR)/tests/cases/macro_removed.tcl,counts_bad,^COUNTS FAIL: 8 vrf_slice copies. 56 fakeregfile_128x64 macros)

slice-fit:
	@mkdir -p $(CHECKS_DIR)
	$(call odb_check,slice_fit,,slice_fit)

slice-fit-bad:
	$(call odb_check_bad,slice fit,slice_fit,$(PROJECT_DIR)/tests/cases/slice_moved.tcl,slice_fit_bad,^SLICE FIT FAIL: widest channel)

# Taps on the n-wells that the top's sign-off LVS names in its wells item, each traced to
# the GDS and the database that place it. It reads the top's report.json, so it runs after
# the top's sign-off and stays out of the lists below.
WELL_REPORT ?= $(BUILD_DIR)/signoff/seginus_vrf/report.json
WELL_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
WELL_SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
WELL_KIT_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# well_taps: top GDS, slice GDS, log
define well_taps
openroad -python -no_splash scripts/well_taps.py $(WELL_REPORT) $(1) $(2) $(CHECK_TOP_DB) $(CHECK_SLICE_DB) \
	  $(WELL_KIT_GDS) --table $(CHECKS_DIR)/$(3).tsv 2>&1 | tee $(CHECKS_DIR)/$(3).log
endef

.PHONY: well-taps well-taps-bad
well-taps:
	@mkdir -p $(CHECKS_DIR)
	$(call well_taps,$(WELL_TOP_GDS),$(WELL_SLICE_GDS),well_taps)

well-taps-bad:
	@mkdir -p $(CHECKS_DIR)
	openroad -python -no_splash tests/cases/well_taps_removed.py $(WELL_REPORT) $(WELL_TOP_GDS) $(WELL_SLICE_GDS) \
	  $(CHECKS_DIR)/well_taps_bad_top.gds $(CHECKS_DIR)/well_taps_bad_slice.gds
	@if $(call well_taps,$(CHECKS_DIR)/well_taps_bad_top.gds,$(CHECKS_DIR)/well_taps_bad_slice.gds,well_taps_bad); then \
	  echo "the well taps check passed with the taps of a named n-well removed"; exit 1; \
	fi
	@grep -q "^no tap on the n-well at" $(CHECKS_DIR)/well_taps_bad.log && \
	  grep -q "^WELL TAPS FAIL: [0-9]* named n-wells or taps" $(CHECKS_DIR)/well_taps_bad.log || \
	  { echo "the well taps check stopped without its verdict"; exit 1; }
	@rm -f $(CHECKS_DIR)/well_taps_bad_top.gds $(CHECKS_DIR)/well_taps_bad_slice.gds
	@echo "the well taps check failed with the taps of a named n-well removed, as it should"

# Every check, then every check on its faulty input
.PHONY: checks checks-bad
checks: flat-timing clock-domain slvt-share counts slice-fit
checks-bad: flat-timing-bad clock-domain-bad slvt-share-bad counts-bad slice-fit-bad

# The top's pin map for the integration notes (doc/pin_map.rst, committed with this
# generator). PIN_RUN names the run whose database is read.
PIN_RUN ?= the current build
.PHONY: pin-map
pin-map:
	PIN_DB=$(CHECK_TOP_DB) PIN_MAP=doc/pin_map.rst PIN_RUN="$(PIN_RUN)" \
	  openroad -no_splash -exit scripts/pin_map.tcl

# Tabled, derated view constraints (flow/common/view_margins.tcl) on a two-register
# block. view-margins-bad moves one written setup value first and must fail.
VIEW_MARGINS_DIR := $(CHECKS_DIR)/view_margins
VIEW_MARGINS_ENV = CHECK_TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	CHECK_CELL_LEF=$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	CHECK_INVBUF_LIB=$(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	CHECK_SEQ_LIB=$(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: view-margins view-margins-bad
view-margins:
	@mkdir -p $(VIEW_MARGINS_DIR)
	@$(VIEW_MARGINS_ENV) CHECK_BAD=0 CHECK_OUT=$(VIEW_MARGINS_DIR)/block.lib \
	  openroad -no_splash -exit scripts/view_margins_check.tcl > $(VIEW_MARGINS_DIR)/good.log 2>&1; \
	  grep -h "^view_margins\|^VIEW MARGINS" $(VIEW_MARGINS_DIR)/good.log; \
	  grep -q "^VIEW MARGINS PASS" $(VIEW_MARGINS_DIR)/good.log

view-margins-bad:
	@mkdir -p $(VIEW_MARGINS_DIR)
	@$(VIEW_MARGINS_ENV) CHECK_BAD=1 CHECK_OUT=$(VIEW_MARGINS_DIR)/block_bad.lib \
	  openroad -no_splash -exit scripts/view_margins_check.tcl > $(VIEW_MARGINS_DIR)/bad.log 2>&1; \
	  grep -h "^VIEW MARGINS" $(VIEW_MARGINS_DIR)/bad.log; \
	  grep -q "^VIEW MARGINS FAIL: .*disagree" $(VIEW_MARGINS_DIR)/bad.log && \
	  echo "VIEW MARGINS BAD INPUT: failed as it must"
