# -----------------------------------------------------------------------------
# flow.mk   Floorplan, power grid and placement targets
# -----------------------------------------------------------------------------

# PNR (the place-and-route command) comes from the tool include.
OPENROAD    ?= openroad
FLOW_DIR    ?= flow
PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/synth/kohala_lzd.v
PNR_SDC     ?= constraints/kohala_lzd_func.sdc
PNR_SHIFT_SDC ?= constraints/kohala_lzd_shift.sdc

PNR_SETTINGS := $(FLOW_DIR)/settings.tcl

# Each stage reads the last one's database; a failed stage shows its log tail.
define run_stage
	@mkdir -p $(PNR_DIR)
	NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) RESULT_DIR=$(PNR_DIR) \
	  FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR) -exit $(FLOW_DIR)/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
endef

.PHONY: floorplan pdn place picture cts grt route gds views risk-paths

floorplan: $(PNR_DIR)/floorplan.odb
pdn:       $(PNR_DIR)/pdn.odb
place:     $(PNR_DIR)/placed.odb
picture:   $(PNR_DIR)/placed.png $(PNR_DIR)/routed.png $(PNR_DIR)/spares.png
cts:       $(PNR_DIR)/cts.odb
grt:       $(PNR_DIR)/grt.odb
route:     $(PNR_DIR)/route.odb
gds:       $(PNR_DIR)/final.gds

# Each stage's stamp holds its inputs' content, so a stage is redone when an
# input changes and not when it is only touched. Of the settings, a stage
# counts only the sections that it reads (ruled titles joined by |), and the
# lines above the first section.
settings_sections = $(shell awk -v wanted='$(1)' \
  'BEGIN { n = split(wanted, list, "|"); for (i = 1; i <= n; i++) keep[list[i]] = 1 } \
   previous ~ /^# =+$$/ && /^# [A-Z]/ { section = substr($$0, 3) } \
   { previous = $$0 } section == "" || (section in keep)' $(PNR_SETTINGS) | sha256sum | cut -c1-16)

PNR_STAGE_VARS = $(PNR) $(PNR_NETLIST) $(PNR_SDC) $(PNR_SHIFT_SDC) $(FLOW_HOOKS)
LAYOUT_SECTIONS = Kit|Floorplan|Placement|Spare cells|Clock tree|Repair and routing|Layout sessions|Tool hooks

$(STAMPS)/floorplan: STAMP_VARS = $(PNR_STAGE_VARS) $(call settings_sections,Kit|Floorplan|Scan)
$(STAMPS)/pdn:       STAMP_VARS = $(PNR_STAGE_VARS) $(call settings_sections,Kit|Power grid)
$(STAMPS)/place:     STAMP_VARS = $(PNR_STAGE_VARS) $(call settings_sections,Kit|Scan|Placement|Spare cells)
$(STAMPS)/cts $(STAMPS)/grt $(STAMPS)/route $(STAMPS)/eco: \
                     STAMP_VARS = $(PNR_STAGE_VARS) $(call settings_sections,$(LAYOUT_SECTIONS))

$(STAMPS)/floorplan: $(PNR_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/pin_plan.csv FORCE
	$(content_stamp)
$(STAMPS)/pdn: $(PNR_DIR)/floorplan.odb $(FLOW_DIR)/pdn.tcl FORCE
	$(content_stamp)
$(STAMPS)/place: $(PNR_DIR)/pdn.odb $(PNR_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/spares.tcl FORCE
	$(content_stamp)
$(STAMPS)/cts: $(PNR_DIR)/placed.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(FLOW_DIR)/cts.tcl $(FLOW_HOOKS) FORCE
	$(content_stamp)
$(STAMPS)/grt: $(PNR_DIR)/cts.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(FLOW_DIR)/grt.tcl $(FLOW_HOOKS) FORCE
	$(content_stamp)
$(STAMPS)/route: $(PNR_DIR)/grt.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/reset_select.tcl $(FLOW_DIR)/output_buffers.tcl $(FLOW_DIR)/clock_drive.tcl $(FLOW_DIR)/hold_cells.tcl $(FLOW_DIR)/detail_route.tcl $(FLOW_HOOKS) FORCE
	$(content_stamp)

$(PNR_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan)

$(PNR_DIR)/pdn.odb: $(STAMPS)/pdn
	$(call run_stage,pdn)

$(PNR_DIR)/placed.odb $(PNR_DIR)/placed.def $(PNR_DIR)/placed.v &: $(STAMPS)/place
	$(call run_stage,place)

$(PNR_DIR)/cts.odb: $(STAMPS)/cts
	$(call run_stage,cts)

$(PNR_DIR)/grt.odb: $(STAMPS)/grt
	$(call run_stage,grt)

$(STAMPS)/eco: $(PNR_DIR)/route_base.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/detail_route.tcl $(FLOW_HOOKS) FORCE
	$(content_stamp)

$(PNR_DIR)/route_base.odb: $(STAMPS)/route
	$(call run_stage,route)

# The ECO stage mends hold on the routed database in a session of its own.
$(PNR_DIR)/route.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(STAMPS)/eco
	$(call run_stage,eco)

# KLayout streams the routed DEF and merges the kit's cell layouts.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The GDS and views are made from the layout in LAYOUT_DIR, the flow's own
# unless another routed layout is named, with its own GDS stamp.
LAYOUT_DIR   ?= $(PNR_DIR)
GDS_STAMP    ?= $(STAMPS)/gds

$(GDS_STAMP): $(LAYOUT_DIR)/final.def $(FLOW_DIR)/gds.py FORCE
	$(content_stamp)

$(LAYOUT_DIR)/final.gds: $(GDS_STAMP)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py $(FLOW_HOME)/platforms/asap7 $(LAYOUT_DIR)/final.def $@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

# =============================================================================
# Hand-off views
# =============================================================================

# Each timing model comes from a session of its own, with one corner's
# libraries and an SDC without set_driving_cell, whose slow driver would
# otherwise be counted into every arc of the model.
VIEW_DIR     ?= build/views
VIEW_MODES   := func shift
VIEW_CORNERS := slow fast
VIEW_MODELS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LAYOUT  := $(addprefix $(VIEW_DIR)/kohala_lzd,.v .lef _nominal_rc.spef)
VIEW_FILES   := $(VIEW_LAYOUT) $(VIEW_DIR)/kohala_lzd.gds \
                $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/kohala_lzd_$(mode).sdc) \
                $(foreach model,$(VIEW_MODELS),$(VIEW_DIR)/kohala_lzd_$(model).lib)
VIEW_SDC_func  := $(PNR_SDC)
VIEW_SDC_shift := $(PNR_SHIFT_SDC)

define run_views
	RESULT_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) FLOW_HOOKS=$(FLOW_HOOKS) $(2) \
	  $(PNR) -exit $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/views_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$(1).log; exit 1; }
endef

views: $(VIEW_FILES)
	@echo "views written to $(VIEW_DIR)"

$(VIEW_DIR)/view_%.sdc: $(PNR_SDC) $(PNR_SHIFT_SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^ *set_driving_cell' $(VIEW_SDC_$*) > $@

$(VIEW_LAYOUT) &: $(LAYOUT_DIR)/route.odb $(FLOW_DIR)/views.tcl
	@mkdir -p $(VIEW_DIR)
	$(call run_views,layout,VIEW_STEP=layout)

$(VIEW_DIR)/kohala_lzd_func.sdc $(VIEW_DIR)/kohala_lzd_shift.sdc: \
$(VIEW_DIR)/kohala_lzd_%.sdc: $(VIEW_DIR)/kohala_lzd_nominal_rc.spef $(PNR_SDC) $(PNR_SHIFT_SDC) \
  $(FLOW_DIR)/views.tcl
	$(call run_views,sdc_$*,VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_$*))

# Each model states sign-off's minimum period of its clocks, from the timing
# of a run of sign-off's slack check on the same layout.
VIEW_TIMING  ?= build/signoff/views
VIEW_SIGNOFF := slow:SS fast:FF

VIEW_TIMING_FILES := $(foreach mode,$(VIEW_MODES),$(foreach pair,$(VIEW_SIGNOFF), \
                       $(VIEW_TIMING)/timing/$(mode)/$(lastword $(subst :, ,$(pair)))/sta.tsv))

$(VIEW_TIMING_FILES) &: $(LAYOUT_DIR)/final.def
	signoff run $(CONFIG) --only slack -j $(SIGNOFF_JOBS) --out $(VIEW_TIMING) \
	  || echo "the sign-off slack check failed; its timing is still read"

define view_min_period
$(VIEW_DIR)/min_period_$(1)_$(2).tsv: $(FLOW_DIR)/min_period.py $(VIEW_TIMING)/timing/$(1)/$(3)/sta.tsv
	@mkdir -p $(VIEW_DIR)
	$(PYTHON) $(FLOW_DIR)/min_period.py $(VIEW_TIMING)/timing/$(1)/$(3)/sta.tsv $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach pair,$(VIEW_SIGNOFF), \
  $(eval $(call view_min_period,$(mode),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))))

# The session that writes a model also reports the routed port paths that
# the views check holds it against.
$(VIEW_DIR)/kohala_lzd_%.lib $(VIEW_DIR)/port_timing_%.txt: $(VIEW_DIR)/kohala_lzd_nominal_rc.spef \
  $(VIEW_DIR)/view_func.sdc $(VIEW_DIR)/view_shift.sdc $(VIEW_DIR)/min_period_%.tsv $(FLOW_DIR)/views.tcl
	$(call run_views,$*,VIEW_STEP=model VIEW_MODE=$(firstword $(subst _, ,$*)) \
	  VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_SDC=$(VIEW_DIR)/view_$(firstword $(subst _, ,$*)).sdc \
	  VIEW_PERIODS=$(VIEW_DIR)/min_period_$*.tsv)

$(VIEW_DIR)/kohala_lzd.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The router draws no picture, so OpenROAD renders the DEF. The routed picture
# shows the supply straps, which hide the cells and signal wires below.
define render_def
	printf '%s\n' \
	  'source $(PNR_SETTINGS)' \
	  'set_thread_count $$thread_count' \
	  'read_lef $$tech_lef' \
	  'foreach lef [concat $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
	  'read_def $(1)' \
	  'save_image -width 1000 $(2) -display_option {Misc/Instances/Names false} $@' > $@.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
endef

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def $(PNR_SETTINGS)
	$(call render_def,$(PNR_DIR)/placed.def,-display_option {Nets/Power false} -display_option {Nets/Ground false})

$(PNR_DIR)/routed.png: $(PNR_DIR)/final.def $(PNR_SETTINGS)
	$(call render_def,$(PNR_DIR)/final.def,)

# The spare groups are too small to see among the cells, so they are drawn
# alone over the die and the macros.
$(PNR_DIR)/spares.png: $(PNR_DIR)/final.def $(FLOW_DIR)/spare_picture.py
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/spare_picture.py $(PNR_DIR)/final.def \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Placed setup of the plan's risk paths and the front stages, a report only.
risk-paths: $(PNR_DIR)/placed.odb
	SDC_FILE=$(PNR_SDC) RESULT_DIR=$(PNR_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR) -exit $(FLOW_DIR)/risk_paths.tcl > $(PNR_DIR)/risk_paths.rpt 2>&1 \
	  || { tail -20 $(PNR_DIR)/risk_paths.rpt; exit 1; }
	grep '^RISK' $(PNR_DIR)/risk_paths.rpt

# =============================================================================
# Scan capture timing
# =============================================================================

# The capture cycle is timed on the routed database as it stands, a report
# only, so the target never asks for the layout stages to be rebuilt.
CAPTURE_DIR         ?= build/capture
CAPTURE_SDC         ?= constraints/kohala_lzd_capture.sdc
CAPTURE_SLACK_LIMIT ?= 0
# Sign-off's own extraction is read where a sign-off run has left it, and the
# router extracts the wires otherwise.
CAPTURE_SPEF_slow   ?= $(wildcard build/signoff/kohala_lzd/parasitics/SS.spef)
CAPTURE_SPEF_fast   ?= $(wildcard build/signoff/kohala_lzd/parasitics/FF.spef)

define run_capture
	RESULT_DIR=$(PNR_DIR) CAPTURE_DIR=$(CAPTURE_DIR) CAPTURE_SDC=$(CAPTURE_SDC) FUNC_SDC=$(PNR_SDC) \
	  CAPTURE_SLACK_LIMIT=$(CAPTURE_SLACK_LIMIT) FLOW_HOOKS=$(FLOW_HOOKS) $(2) \
	  $(PNR) -exit $(FLOW_DIR)/capture_timing.tcl > $(CAPTURE_DIR)/capture_$(1).log 2>&1 \
	  || { tail -20 $(CAPTURE_DIR)/capture_$(1).log; exit 1; }
endef

.PHONY: capture-timing
capture-timing:
	@test -s $(PNR_DIR)/route.odb || { echo "CAPTURE FAIL no routed database $(PNR_DIR)/route.odb"; exit 1; }
	@mkdir -p $(CAPTURE_DIR)
	rm -f $(CAPTURE_DIR)/summary_*.txt $(CAPTURE_DIR)/endpoints_*.txt
	$(call run_capture,domains,CAPTURE_STEP=domains)
	$(call run_capture,slow,CAPTURE_STEP=timing CAPTURE_CORNER=slow CAPTURE_SPEF=$(CAPTURE_SPEF_slow))
	$(call run_capture,fast,CAPTURE_STEP=timing CAPTURE_CORNER=fast CAPTURE_SPEF=$(CAPTURE_SPEF_fast))
	grep -hE '^CAPTURE (slow|fast)' $(CAPTURE_DIR)/capture_slow.log $(CAPTURE_DIR)/capture_fast.log
	$(PYTHON) $(FLOW_DIR)/capture_groups.py $(CAPTURE_DIR)
