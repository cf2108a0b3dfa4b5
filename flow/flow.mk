# -----------------------------------------------------------------------------
# flow.mk   Floorplan, power grid and placement targets
# -----------------------------------------------------------------------------

# PNR (the place-and-route command) comes from the tool include.
OPENROAD    ?= openroad
FLOW_DIR    ?= flow
PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/synth/kohala_lzd.v
PNR_SDC     ?= constraints/kohala_lzd_func.sdc

PNR_SETTINGS := $(FLOW_DIR)/settings.tcl

# Each stage reads the last one's database; a failed stage shows its log tail.
define run_stage
	@mkdir -p $(PNR_DIR)
	NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) RESULT_DIR=$(PNR_DIR) \
	  $(PNR) -exit $(FLOW_DIR)/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
endef

.PHONY: floorplan pdn place picture

floorplan: $(PNR_DIR)/floorplan.odb
pdn:       $(PNR_DIR)/pdn.odb
place:     $(PNR_DIR)/placed.odb
picture:   $(PNR_DIR)/placed.png

$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl $(PNR_SETTINGS)
	$(call run_stage,floorplan)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/floorplan.odb $(FLOW_DIR)/pdn.tcl $(PNR_SETTINGS)
	$(call run_stage,pdn)

$(PNR_DIR)/placed.odb $(PNR_DIR)/placed.def $(PNR_DIR)/placed.v &: $(PNR_DIR)/pdn.odb $(PNR_SDC) $(FLOW_DIR)/place.tcl \
                                              $(FLOW_DIR)/scan.tcl $(PNR_SETTINGS)
	$(call run_stage,place)

# The router draws no picture, so OpenROAD renders the placed DEF.
$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def $(PNR_SETTINGS)
	printf '%s\n' \
	  'source $(PNR_SETTINGS)' \
	  'set_thread_count $$thread_count' \
	  'read_lef $$tech_lef' \
	  'foreach lef [concat $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
	  'read_def $(PNR_DIR)/placed.def' \
	  'save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	     -display_option {Misc/Instances/Names false} $@' > $(PNR_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(PNR_DIR)/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

