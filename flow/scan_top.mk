# Scan shift simulation of the top level through all 18 chains

# The top's netlist with the eight slices bound to the slice's final netlist. Until
# the top is routed, its placed netlist can stand in:
# make netlist-top-place scan-top TOP_SCAN_NETLIST=build/scan_top/3_place.v
TOP_SCAN := $(BUILD_DIR)/scan_top
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_CHAINS ?= $(TOP_RESULTS)/scan_chains_top.txt
TOP_SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TOP_SCAN_SLICE_CHAINS ?= $(SLICE_RESULTS)/scan_chains.txt
TOP_SCAN_BROKEN_CHAIN ?= 17
# The finished top has SLVT cells from its last timing ECO
TOP_SCAN_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
TOP_SCAN_SOURCES := tb/seginus_vrf_scan_tb.sv sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv

# Cell models from the kit's Liberty. Liberty gives the clock gate no function, so its
# model comes from sim/, as does the macro's.
$(TOP_SCAN)/cells.v: $(TOP_SCAN_LIBS) flow/scan_top.mk
	mkdir -p $(TOP_SCAN)
	yosys -q -p "$(foreach lib,$(TOP_SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

# The tap cells have no model, so they are left out of the placed netlist.
.PHONY: netlist-top-place
netlist-top-place:
	mkdir -p $(TOP_SCAN)
	rm -f $(TOP_SCAN)/3_place.v
	printf '%s\n' 'read_db $(TOP_RESULTS)/3_place.odb' \
	  'set taps {}' \
	  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { \
	    if {[string match TAPCELL* [$$master getName]]} { lappend taps [$$master getName] } } }' \
	  'write_verilog -remove_cells $$taps $(TOP_SCAN)/3_place.v' | openroad -no_splash -threads 1
	test -s $(TOP_SCAN)/3_place.v

# Plusargs from both chain files. Slice chains 0 and 1 are chains 2k and 2k+1 of the
# block, and every other line of either file stops the run.
define top_scan_args
awk '/^chain/ { for (i = 3; i < NF; i++) if ($$i == "length") stages = $$(i + 1); \
	  if (stages == "" || ($$NF != "true" && $$NF != "inverted")) exit 1; \
	  for (k = 0; k < $(2); k++) { chain = $(3) * k + $$2; \
	    print "+length" chain "=" stages " +inverted" chain "=" ($$NF == "inverted") }; \
	  stages = ""; next } \
	/^  / { next } { exit 1 }' $(1)
endef

define top_scan_run
rm -rf $(TOP_SCAN)/$(1) && \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module seginus_vrf_scan_tb \
	  -Mdir $(TOP_SCAN)/$(1) -o shift $(TOP_SCAN_SOURCES) $(TOP_SCAN)/cells.v \
	  $(TOP_SCAN_SLICE_NETLIST) $(2) > $(TOP_SCAN)/$(1).build.log 2>&1 && \
	$(TOP_SCAN)/$(1)/shift $$(cat $(TOP_SCAN)/chains.args) | tee $(TOP_SCAN)/$(1).log && \
	grep -q "^SCAN PASS" $(TOP_SCAN)/$(1).log
endef

# scan-top-bad bypasses the middle stage of one top chain in a copy of the top's
# netlist and must fail.
.PHONY: scan-top-inputs scan-top scan-top-bad
scan-top-inputs: $(TOP_SCAN)/cells.v
	@for file in $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAINS); do \
	  test -f $$file || { echo "no $$file: run make final-top"; exit 1; }; done
	@for file in $(TOP_SCAN_SLICE_NETLIST) $(TOP_SCAN_SLICE_CHAINS); do \
	  test -f $$file || { echo "no $$file: run make final-slice"; exit 1; }; done
	$(call top_scan_args,$(TOP_SCAN_SLICE_CHAINS),8,2) > $(TOP_SCAN)/chains.args
	$(call top_scan_args,$(TOP_SCAN_CHAINS),1,0) >> $(TOP_SCAN)/chains.args

scan-top: scan-top-inputs
	$(call top_scan_run,final,$(TOP_SCAN_NETLIST))

scan-top-bad: scan-top-inputs
	tests/cases/scan_top_chain_break.py $(TOP_SCAN_CHAINS) $(TOP_SCAN_BROKEN_CHAIN) \
	  $(TOP_SCAN_NETLIST) $(TOP_SCAN)/broken.v
	@if ( $(call top_scan_run,broken,$(TOP_SCAN)/broken.v) ); then \
	  echo "the scan simulation passed a netlist with a broken chain"; exit 1; \
	fi
	@grep -q "^SCAN FAIL chain $(TOP_SCAN_BROKEN_CHAIN) " $(TOP_SCAN)/broken.log || \
	  { echo "the scan simulation did not fail on chain $(TOP_SCAN_BROKEN_CHAIN)"; exit 1; }
	@echo "the scan simulation failed on the broken chain, as it should"
