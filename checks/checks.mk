# -----------------------------------------------------------------------------
# checks.mk   Scan shift, cell, clock and view checks of the layout
# -----------------------------------------------------------------------------

# PNR, FOURSTATE_SIM and PYTHON come from the including Makefile.
PNR_DIR          ?= build/pnr
CHECK_DIR        ?= build/checks
CHECK_SETTINGS   ?= flow/settings.tcl

SCAN_NETLIST     ?= $(PNR_DIR)/final.v
SCAN_CHAINS      ?= $(PNR_DIR)/scan_chains.txt
SCAN_TIMEOUT     ?= 1800
# Shift cycles of the test sequence (Kohala-LZD Integration Notes, scan)
SCAN_SHIFT_COUNT ?= 987

CELL_DEF         ?= $(PNR_DIR)/final.def
CELL_FIGURES     ?= hold,slvt
FLOORPLAN_DB     ?= $(PNR_DIR)/floorplan.odb

CLOCK_DB         ?= $(PNR_DIR)/route.odb
CLOCK_PARASITICS ?= extract
CLOCK_FUNC_SDC   ?= constraints/kohala_lzd_func.sdc
CLOCK_SHIFT_SDC  ?= constraints/kohala_lzd_shift.sdc
CLOCK_TIMEOUT    ?= 1800
# CLOCK_MODES=func or shift runs one mode alone, which halves a fault's run.
CLOCK_MODES      ?= func shift
INSERTION_LIMIT  ?= 380
SKEW_LIMIT       ?= 60
OFFSET_TOLERANCE ?= 15
# Agreed core_clk arrival at the port registers, in ps at each corner
# (Kohala-LZD Integration Notes, clock arrival at the ports).
PORT_ARRIVAL     ?= slow 250 fast 160
PORT_ARRIVAL_TOLERANCE ?= 15

# Insertion-delay condition of the STATUS clear
CLEAR_DB         ?= $(CLOCK_DB)
CLEAR_TIMEOUT    ?= 1800

VIEW_DIR         ?= build/views
VIEW_DEF         ?= $(PNR_DIR)/final.def
VIEW_NETLIST     ?= $(PNR_DIR)/final.v
VIEW_DB          ?= $(PNR_DIR)/route.odb
VIEW_GDS         ?= $(PNR_DIR)/final.gds
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

PIN_PLAN         ?= flow/pin_plan.csv
PIN_PLAN_DEF     ?=
LEF_A            ?=
LEF_B            ?=

.PHONY: scan-shift cell-check clock-check clear-bound pin-plan lef-compare

# =============================================================================
# Scan shift
# =============================================================================

scan-shift:
	FOURSTATE_SIM="$(FOURSTATE_SIM)" SCAN_TIMEOUT=$(SCAN_TIMEOUT) SCAN_SHIFT_COUNT=$(SCAN_SHIFT_COUNT) \
	  bash checks/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan_shift

# =============================================================================
# Cells
# =============================================================================

# The floorplan database is written out as DEF on every call, so a stale DEF
# is never judged and the flow stage is never rebuilt from here.
cell-check:
	@test -s $(FLOORPLAN_DB) || { echo "CELL CHECK FAIL no database $(FLOORPLAN_DB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/cells
	rm -f $(CHECK_DIR)/cells/floorplan.def
	printf '%s\n' 'read_db $(FLOORPLAN_DB)' 'write_def $(CHECK_DIR)/cells/floorplan.def' \
	  > $(CHECK_DIR)/cells/floorplan_def.tcl
	$(PNR) -exit $(CHECK_DIR)/cells/floorplan_def.tcl > $(CHECK_DIR)/cells/floorplan_def.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/cells/floorplan_def.log; echo "CELL CHECK FAIL no DEF of $(FLOORPLAN_DB)"; exit 1; }
	@echo "floorplan DEF written from $(FLOORPLAN_DB)"
	$(PYTHON) checks/check_cells.py --def $(CELL_DEF) \
	  --floorplan-def $(CHECK_DIR)/cells/floorplan.def --settings $(CHECK_SETTINGS) --figures $(CELL_FIGURES)

# The starting utilization is judged apart from the routed cell shares: the
# outline is held since release 1.0, so the figure follows the netlist.
.PHONY: utilization-check
utilization-check:
	$(MAKE) cell-check CELL_FIGURES=utilization

# =============================================================================
# Clocks
# =============================================================================

clock-check:
	PNR="$(PNR)" CLOCK_MODES="$(CLOCK_MODES)" CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_TIMEOUT=$(CLOCK_TIMEOUT) \
	  CLOCK_FUNC_SDC=$(CLOCK_FUNC_SDC) CLOCK_SHIFT_SDC=$(CLOCK_SHIFT_SDC) \
	  INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) OFFSET_TOLERANCE=$(OFFSET_TOLERANCE) \
	  PORT_ARRIVAL="$(PORT_ARRIVAL)" PORT_ARRIVAL_TOLERANCE=$(PORT_ARRIVAL_TOLERANCE) \
	  bash checks/check_clocks.sh $(CLOCK_DB) $(CHECK_DIR)/clocks

# =============================================================================
# Spare cells
# =============================================================================

SPARE_DEF        ?= $(PNR_DIR)/final.def

.PHONY: spare-check
spare-check:
	$(PYTHON) checks/check_spares.py --def $(SPARE_DEF) --settings $(CHECK_SETTINGS)

# =============================================================================
# Hand-off views
# =============================================================================

# The views are read as they stand and never rebuilt from here. The GDS is
# read through KLayout, so the check runs in KLayout's Python.
.PHONY: views-check
views-check:
	$(KLAYOUT_PYTHON) checks/check_views.py --view-dir $(VIEW_DIR) --def $(VIEW_DEF) \
	  --pnr-netlist $(VIEW_NETLIST) --pnr-gds $(VIEW_GDS) --route-db $(VIEW_DB)

# =============================================================================
# Insertion-delay condition of the STATUS clear
# =============================================================================

clear-bound:
	PNR="$(PNR)" CLEAR_TIMEOUT=$(CLEAR_TIMEOUT) bash checks/clear_bound.sh $(CLEAR_DB) $(CHECK_DIR)/clear_bound

# =============================================================================
# Pin plan and LEF comparison
# =============================================================================

# The plan is committed, so it is written only from a DEF that is named.
pin-plan:
	@test -n "$(PIN_PLAN_DEF)" || { echo "PIN PLAN FAIL no PIN_PLAN_DEF given"; exit 1; }
	$(PYTHON) checks/pin_plan.py $(PIN_PLAN_DEF) $(PIN_PLAN)

lef-compare:
	@test -n "$(LEF_A)" -a -n "$(LEF_B)" || { echo "LEF COMPARE FAIL LEF_A and LEF_B must be given"; exit 1; }
	$(PYTHON) checks/compare_lef.py $(LEF_A) $(LEF_B)
