# -----------------------------------------------------------------------------
# eco.mk   Functional ECO on the frozen routed layout
# -----------------------------------------------------------------------------

# The ECO starts from the release layout in ECO_BASE_DIR and writes its own
# stages to ECO_PNR_DIR. The GDS and views come from flow.mk's rules, run
# again on the ECO layout.
# The release files are named by absolute path, which no rule of flow.mk
# matches, so they are read as they stand. Otherwise a run with another
# THREADS value, which the stage stamps hold, would remake the whole frozen
# layout first.
ECO_BASE_DIR    ?= $(abspath build/pnr)
ECO_PNR_DIR     ?= $(ECO_DIR)/pnr
ECO_VIEW_DIR    ?= $(ECO_DIR)/views
ECO_BASE_SYNTH  ?= $(abspath $(files.synth))

# Registers of the STATUS clear: the changed ones, the new ones, and those
# whose clock leaves the new ones share.
ECO_CHANGED     ?= u_regs\.status_core\[\d+\].*
ECO_ADDED       ?= u_regs\.(clear_toggle|clear_mask\[\d+\]|u_clear_sync\..*|clear_seen).*
ECO_CLOCK_REFS  ?= u_regs\.(status_core\[|u_enable_sync\.|g_status_sync\[).*
# Cells of the reset synchronizers, which keep their names and shape, end a
# cone. A copy of the scan bypass would let the raw reset reach the new logic.
ECO_BOUNDARY    ?= u_(core|cfg)_reset_sync\..*

ECO_STAGE_VARS   = $(PNR) $(PNR_SDC) $(PNR_SHIFT_SDC) $(FLOW_HOOKS) \
                   $(call settings_sections,$(LAYOUT_SECTIONS)|Scan)

define run_eco_stage
	@mkdir -p $(ECO_PNR_DIR)
	SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) BASE_DIR=$(ECO_BASE_DIR) RESULT_DIR=$(ECO_PNR_DIR) \
	  FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR) -exit $(FLOW_DIR)/$(1).tcl > $(ECO_PNR_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(ECO_PNR_DIR)/$(1).log; exit 1; }
endef

.PHONY: eco-cones eco-import eco-place eco-route eco eco-gds eco-views eco-check

eco-cones:  $(ECO_PNR_DIR)/eco_edit.tcl
eco-import: $(ECO_PNR_DIR)/eco_scan.odb
eco-place:  $(ECO_PNR_DIR)/eco_placed.odb
eco-route:  $(ECO_PNR_DIR)/eco_routed.odb
eco:        $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/eco_counts.rpt

# =============================================================================
# Cone import
# =============================================================================

$(STAMPS)/eco_cones: STAMP_VARS = $(ECO_CHANGED) $(ECO_ADDED) $(ECO_CLOCK_REFS) $(ECO_BOUNDARY)
$(STAMPS)/eco_cones: $(eco.synth) $(ECO_BASE_SYNTH) $(ECO_BASE_DIR)/final.v $(FLOW_DIR)/eco_cones.py FORCE
	$(content_stamp)

$(ECO_PNR_DIR)/eco_edit.tcl $(ECO_PNR_DIR)/eco_synth.rpt &: $(STAMPS)/eco_cones
	@mkdir -p $(ECO_PNR_DIR)
	$(PYTHON) $(FLOW_DIR)/eco_cones.py --eco-netlist $(eco.synth) --base-synth $(ECO_BASE_SYNTH) \
	  --base-layout $(ECO_BASE_DIR)/final.v --changed '$(ECO_CHANGED)' --added '$(ECO_ADDED)' \
	  --clock-references '$(ECO_CLOCK_REFS)' --boundary '$(ECO_BOUNDARY)' \
	  --edit $(ECO_PNR_DIR)/eco_edit.tcl --report $(ECO_PNR_DIR)/eco_synth.rpt

# =============================================================================
# Layout stages
# =============================================================================

$(STAMPS)/eco_import $(STAMPS)/eco_place $(STAMPS)/eco_route $(STAMPS)/eco_final: \
  STAMP_VARS = $(ECO_STAGE_VARS)

$(STAMPS)/eco_import: $(ECO_BASE_DIR)/route.odb $(ECO_BASE_DIR)/scan_chains.txt $(ECO_PNR_DIR)/eco_edit.tcl \
  $(FLOW_DIR)/eco_import.tcl $(FLOW_DIR)/scan.tcl FORCE
	$(content_stamp)
$(STAMPS)/eco_place: $(ECO_PNR_DIR)/eco_scan.odb $(FLOW_DIR)/eco_place.tcl FORCE
	$(content_stamp)
$(STAMPS)/eco_route: $(ECO_PNR_DIR)/eco_placed.odb $(FLOW_DIR)/eco_route.tcl FORCE
	$(content_stamp)
$(STAMPS)/eco_final: $(ECO_PNR_DIR)/eco_routed.odb $(PNR_SDC) $(PNR_SHIFT_SDC) $(FLOW_DIR)/eco_final.tcl \
  $(FLOW_HOOKS) FORCE
	$(content_stamp)

ECO_IMPORT_FILES := $(addprefix $(ECO_PNR_DIR)/,eco_import.odb eco_scan.odb scan_chains.txt \
                      eco_cells.txt eco_nets.txt eco_import.rpt)

$(ECO_IMPORT_FILES) &: $(STAMPS)/eco_import
	$(call run_eco_stage,eco_import)

$(ECO_PNR_DIR)/eco_placed.odb $(ECO_PNR_DIR)/eco_place.rpt &: $(STAMPS)/eco_place
	$(call run_eco_stage,eco_place)

$(ECO_PNR_DIR)/eco_routed.odb: $(STAMPS)/eco_route
	$(call run_eco_stage,eco_route)

$(ECO_PNR_DIR)/route.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/eco_final.rpt &: \
  $(STAMPS)/eco_final
	$(call run_eco_stage,eco_final)

ECO_REPORTS := $(addprefix $(ECO_PNR_DIR)/,eco_synth.rpt eco_import.rpt eco_place.rpt eco_final.rpt)

$(ECO_PNR_DIR)/eco_counts.rpt: $(ECO_REPORTS)
	cat $^ > $@

# =============================================================================
# GDS and views
# =============================================================================

# flow.mk's rules, run on the ECO layout. The release layout's GDS stamp and
# views are never touched.
ECO_LAYOUT_VARS := LAYOUT_DIR=$(ECO_PNR_DIR) GDS_STAMP=$(STAMPS)/eco_gds VIEW_DIR=$(ECO_VIEW_DIR)

eco-gds: $(ECO_PNR_DIR)/final.def
	$(MAKE) --no-print-directory $(ECO_LAYOUT_VARS) $(ECO_PNR_DIR)/final.gds

eco-views: eco-gds
	$(MAKE) --no-print-directory $(ECO_LAYOUT_VARS) views

# =============================================================================
# Own check
# =============================================================================

eco-check:
	$(PYTHON) checks/check_eco.py --start $(ECO_BASE_DIR)/final.def --eco $(ECO_PNR_DIR)/final.def \
	  --counts $(ECO_PNR_DIR)/eco_counts.rpt

# =============================================================================
# Picture
# =============================================================================

.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/routed.png

$(ECO_PNR_DIR)/routed.png: $(ECO_PNR_DIR)/final.def $(PNR_SETTINGS)
	$(call render_def,$(ECO_PNR_DIR)/final.def,)
