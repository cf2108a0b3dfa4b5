# -----------------------------------------------------------------------------
# tools.mk   Tool commands, options and their recipes
# -----------------------------------------------------------------------------

# =============================================================================
# Commands
# =============================================================================

THREADS        ?= 8
SYNTH_THREADS  ?= 3

SYNTH          ?= gatesyn
EQUIV          ?= eqcheck
SIMULATOR      ?= poppy
PNR            ?= laypnr -threads $(THREADS) -no_splash
FLOW_HOOKS     ?= tools/pnr_hooks.tcl

# Simulation: SIM compiles and runs in four states, VERILATE builds a
# two-state model with Verilator's options.
SIM            ?= $(SIMULATOR) sim
VERILATE       ?= $(SIMULATOR) verilate

# Four-state runs of RTL with kit cells: cell timing off, one time unit.
FOURSTATE_SIM  ?= $(SIM) -nospecify --timescale 1ns/1ps

# =============================================================================
# Design inputs
# =============================================================================

TOP            ?= kohala_lzd
LANES          ?= 4
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC       ?= constraints/kohala_lzd_func.sdc

FLOW_HOME      ?= /opt/orfs/flow
LIB_DIR        ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Every slow-corner Liberty that a netlist of the flow may use, macro last.
SLOW_LIBS      := $(foreach vt,LVT RVT SLVT, \
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
                  $(LIB_DIR)/fakeregfile_128x64.lib

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_DIR      ?= build/synth
files.synth    := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(files.synth)

$(STAMPS)/synth: STAMP_VARS = $(SYNTH) $(LIB_DIR) $(LANES) $(SYNTH_THREADS)
$(STAMPS)/synth: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/kept_registers.txt FORCE
	$(content_stamp)

# The stage folder beside the netlist guides the equivalence check.
define run_synthesis
	rm -rf $(1)
	mkdir -p $(1)
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl \
	  $(1) $(LIB_DIR) $(FUNC_SDC) $(LANES) $(SYNTH_THREADS) $(2) \
	  > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

$(files.synth): $(STAMPS)/synth
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_FILES))

# =============================================================================
# Equivalence
# =============================================================================

# The last netlist of the flow. The layout sets it to its final netlist.
EQUIV_NETLIST  ?= $(files.synth)
EQUIV_DIR      ?= build/equiv
SCAN_OUTPUTS   ?= scan_out

# Turns each scan output of the netlist's top into a plain wire.
STRIP_SCAN_OUTPUTS = for my $$port (qw($(SCAN_OUTPUTS))) { \
    s{(module\s+$(TOP)\s*\()([^;]*?)(\);)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); \
      $$list =~ s/\s*,\s*\Q$$port\E\b|\b\Q$$port\E\s*,\s*//; "$$head$$list$$tail"}se; \
    s{\boutput\s+(\[\d+:\d+\]\s*)?\Q$$port\E\s*;}{wire $$1$$port;}; }

comma          := ,
EQUIV_LIBERTY  := $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SLOW_LIBS),'$(abspath $(lib))')))

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs in in/. The scan outputs are
# taken off both designs, and the job holds scan_en and scan_mode at 0.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(files.synth) tools/equiv.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -30 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe '$(STRIP_SCAN_OUTPUTS)' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log; exit $$status

# =============================================================================
# Testbench at LANES = 6
# =============================================================================

# The sign-off bench cannot set LANES, so these runs take the bench from a top
# that sets it by defparam. They run in four states with the kit's cell
# models, one after another on SIM_THREADS threads.
LANES6_TOP     := kohala_lzd_lanes6_tb
LANES6_DIR     ?= build/lanes6
LANES6_RUNS    ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")
CELL_MODELS    ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIM_THREADS    ?= 4

.PHONY: bench-lanes6
bench-lanes6:
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(FLOW_HOME)"; exit 1; }
	rm -rf $(LANES6_DIR)
	mkdir -p $(LANES6_DIR)
	printf '%s\n' $(foreach model,$(CELL_MODELS),'-v $(model)') $(RTL_FILES) \
	  tb/models/fakeregfile_128x64.sv tb/kohala_lzd_tb.sv tb/$(LANES6_TOP).sv > $(LANES6_DIR)/files.f
	@status=0; \
	for run in $(LANES6_RUNS); do \
	  log=$(LANES6_DIR)/$${run#+}.log; \
	  start=$$(date +%s.%N); \
	  timeout 600 $(FOURSTATE_SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    -f $(LANES6_DIR)/files.f --top $(LANES6_TOP) --seed 1 $$run +period_ns=0.678 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	  grep -h '^arrangement [0-9]:' $$log; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-16s %6.1f s\n' $${run#+} $$seconds; \
	  else \
	    printf 'FAIL  %-16s %6.1f s  exit %s: %s\n' $${run#+} $$seconds $$code "$$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
