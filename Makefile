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

define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk

export FLOW_HOME

# =============================================================================
# Main targets
# =============================================================================

.PHONY: all
all: place picture

# =============================================================================
# Function
# =============================================================================

SIGNOFF_OUT   := $(BUILD)/signoff

.PHONY: bench signoff-function lock modeltest model cases
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench

# Lock, testbench and its mutants: the function checks that CI runs.
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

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

.PHONY: xcheck floorplan-check early
xcheck:
	FOURSTATE_SIM="$(FOURSTATE_SIM)" bash checks/xcheck.sh

floorplan-check: $(PNR_DIR)/placed.def
	$(PYTHON) checks/check_floorplan.py --def $(PNR_DIR)/placed.def --settings flow/settings.tcl

early: $(PNR_DIR)/placed.def
	signoff run $(CONFIG) --early $(PNR_DIR)/placed.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: ci
ci:
	bash checks/ci.sh
