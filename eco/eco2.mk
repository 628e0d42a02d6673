# =============================================================================
# eco2.mk                    Release 1.4 DAC code select, front end
# =============================================================================

# Release 1.4 adds CONTROL bit 5 to the release 1.3 database by a metal-only
# ECO. Its sources are a patched copy of the 1.3 sources, so the 1.3 files
# stay as released and make keeps building 1.3 from them.
ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_BUILD   := $(ECO2_DIR)/grackler
ECO2_CONFIG  := signoff/grackler_eco2.toml
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_design.patch eco/eco2_model.patch eco/eco2_bench.patch \
                eco/eco2_vectors.patch
ECO2_COPIED  := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.rst model/*.py tests/cases/*.hex tests/cases/*.py)

.PHONY: eco2-src eco2-front eco2-synth eco2-vectors

eco2-src: $(ECO2_SRC)/.patched

# A fresh copy for every change of a patch or a 1.3 source
$(ECO2_SRC)/.patched: $(ECO2_PATCHES) $(ECO2_COPIED)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_COPIED) $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# The vector files of the patched copy, written again from its model. The
# result must equal what eco/eco2_vectors.patch gives.
eco2-vectors: $(ECO2_SRC)/.patched
	python3 $(ECO2_SRC)/tests/cases/generate.py

# -----------------------------------------------------------------------------
# Front checks of the patched sources
# -----------------------------------------------------------------------------

eco2-front: $(ECO2_SRC)/.patched
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) \
	    --out build/signoff/eco2_front

# -----------------------------------------------------------------------------
# Reference netlist
# -----------------------------------------------------------------------------

# The patched copy through the release 1.3 synthesis script. Equivalence
# holds the ECO's final netlist to this one.
ECO2_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')

eco2-synth: $(ECO2_BUILD)/1_synth.v

$(ECO2_BUILD)/1_synth.v: private BUILD_DIR := $(ECO2_BUILD)
$(ECO2_BUILD)/1_synth.v: private DESIGN_FILES = $(ECO2_FILES)
$(ECO2_BUILD)/1_synth.v: $(ECO2_SRC)/.patched $(FUNC_SDC) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/kit.tcl
	@mkdir -p $(ECO2_BUILD)
	$(call run_stage,1_synth,$(YOSYS) -q -c $(FLOW_DIR)/synth.tcl)
	cp $(FUNC_SDC) $(ECO2_BUILD)/1_synth.sdc
