# -----------------------------------------------------------------------------
# Makefile   Build, check and sign-off targets of kohala_lzd
# -----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all

BUILD         := build
CONFIG        := signoff/kohala_lzd.toml
PYTHON        ?= python3

# =============================================================================
# Content stamps
# =============================================================================

# A stamp changes only when the content of its inputs changes, so a stage is
# redone on a real edit and never on a new checkout or a touched file.
STAMPS        := $(BUILD)/stamps

# STAMP_VARS adds the commands and settings that a stage takes from make. The
# new stamp is written under the shell's process number, so that two make
# runs side by side (CI's background steps) never take each other's file.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_VARS)'; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

export FLOW_HOME

# =============================================================================
# Main targets
# =============================================================================

.PHONY: all
all: gds picture

# =============================================================================
# Function
# =============================================================================

SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_JOBS  ?= 4

.PHONY: bench signoff-function lock modeltest model cases
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

# Lock, testbench, coverage and mutants: the function checks that CI runs.
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

lock:
	signoff lock

modeltest:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# The protocol models run outside CI, because they need the rumur package.
model:
	bash model/murphi/run_models.sh $(BUILD)/murphi

# =============================================================================
# Own checks
# =============================================================================

.PHONY: xcheck floorplan-check early early-placed
XCHECK_DESIGN  ?= design.json
XCHECK_TB_DIR  ?= tb
XCHECK_WORK    ?= $(BUILD)/checks/xcheck

xcheck:
	FOURSTATE_SIM="$(FOURSTATE_SIM)" XCHECK_DESIGN=$(XCHECK_DESIGN) XCHECK_TB_DIR=$(XCHECK_TB_DIR) \
	  XCHECK_WORK=$(XCHECK_WORK) bash checks/xcheck.sh

FLOORPLAN_DEF  ?= $(PNR_DIR)/placed.def

floorplan-check: $(FLOORPLAN_DEF)
	$(PYTHON) checks/check_floorplan.py --def $(FLOORPLAN_DEF) --settings flow/settings.tcl

early: $(PNR_DIR)/placed.def
	$(MAKE) -s early-placed

# The early run on the placed DEF as it stands, without looking at the flow's
# stages, so that it can run beside them.
early-placed:
	@test -s $(PNR_DIR)/placed.def || { echo "no placed DEF $(PNR_DIR)/placed.def"; exit 1; }
	signoff run $(CONFIG) --early $(PNR_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# Unconstrained endpoints and constraints that match nothing are judged by the
# early run on the placed DEF; routing adds only buffers to the netlist, and
# the audit of both modes on the routed layout takes over half an hour alone.
ROUTED_CHECKS ?= placement,macros,grid,routing,slack

.PHONY: routed-checks
routed-checks: $(PNR_DIR)/final.def
	signoff run $(CONFIG) --only $(ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/routed

# =============================================================================
# Sign-off
# =============================================================================

# The whole sign-off run, then the project's own checks. Every check runs, and
# the target fails if any of them failed.
OWN_CHECKS    := xcheck floorplan-check scan-shift cell-check utilization-check clock-check views-check \
                 clear-bound spare-check
# SIGNOFF_FLAGS=--record makes the whole run renew runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks
# The views come first, since planted faults of the views check read them.
signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def views
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: ci
ci:
	bash checks/ci.sh

# =============================================================================
# Planted faults
# =============================================================================

# Moves clock cells of the routed database to another threshold flavour, for
# the faults of the clock check. The database is written beside DAMAGE_OUT and
# renamed, so that a linked file is never overwritten in place.
DAMAGE_INSTS  ?=
DAMAGE_VT     ?= R
DAMAGE_OUT    ?=

.PHONY: damage-clock-vt
damage-clock-vt:
	@test -n "$(DAMAGE_INSTS)" -a -n "$(DAMAGE_OUT)" || { echo "DAMAGE_INSTS and DAMAGE_OUT must be given"; exit 1; }
	DAMAGE_DB=$(CLOCK_DB) DAMAGE_INSTS='$(DAMAGE_INSTS)' DAMAGE_VT=$(DAMAGE_VT) DAMAGE_OUT=$(DAMAGE_OUT).new \
	  $(PNR) -exit tests/cases/faults/swap_clock_vt.tcl
	mv $(DAMAGE_OUT).new $(DAMAGE_OUT)

# Renames instances of the routed database, for the fault of the clear-bound
# check.
.PHONY: damage-rename
damage-rename:
	@test -n "$(DAMAGE_INSTS)" -a -n "$(DAMAGE_OUT)" || { echo "DAMAGE_INSTS and DAMAGE_OUT must be given"; exit 1; }
	DAMAGE_DB=$(CLOCK_DB) DAMAGE_INSTS='$(DAMAGE_INSTS)' DAMAGE_OUT=$(DAMAGE_OUT).new \
	  $(PNR) -exit tests/cases/faults/rename_inst.tcl
	mv $(DAMAGE_OUT).new $(DAMAGE_OUT)
