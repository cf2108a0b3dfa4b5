# -----------------------------------------------------------------------------
# eco.mk   Patched copy of the RTL and testbench for the ECO
# -----------------------------------------------------------------------------

# The frozen sources stay as they are. The ECO's patches are applied to a copy
# in the build folder, and every ECO step reads that copy.
ECO_DIR      ?= $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_TB       := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(sort $(wildcard tb/*.sv tb/models/*.sv)))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(STAMPS)/eco_src: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES) FORCE
	$(content_stamp)

# The copy is remade whole, so a patch never lands on an already patched file.
$(ECO_SRC)/applied $(ECO_RTL) $(ECO_TB) &: $(STAMPS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $(ECO_SRC)/applied
