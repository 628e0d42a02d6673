# =============================================================================
# eco1.mk                    Release 1.1 counter clear, built as an ECO
# =============================================================================

# Release 1.1 is the release 1.0 database with the counter clear added by
# eco/eco1.tcl. Its sources are a patched copy of the 1.0 sources, and the
# 1.0 files stay as released so that make keeps building 1.0.
ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_BUILD   := $(ECO1_DIR)/grackler
ECO1_CONFIG  := signoff/grackler_eco1.toml
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_design.patch eco/eco1_model.patch eco/eco1_bench.patch
ECO1_COPIED  := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.rst model/*.py tests/cases/*.hex tests/cases/*.py)

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-views eco1-views-readback eco1-front eco1-signoff \
        eco1-own-checks eco1-picture

eco1-src: $(ECO1_SRC)/.patched

# A fresh copy for every change of a patch or a 1.0 source
$(ECO1_SRC)/.patched: $(ECO1_PATCHES) $(ECO1_COPIED)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Front checks of the patched sources
# -----------------------------------------------------------------------------

eco1-front: $(ECO1_SRC)/.patched
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) \
	    --out build/signoff/eco1_front

# -----------------------------------------------------------------------------
# Reference netlist
# -----------------------------------------------------------------------------

# The patched copy through the release 1.0 synthesis script. Equivalence
# holds the ECO's final netlist to this one.
ECO1_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

eco1-synth: $(ECO1_BUILD)/1_synth.v

$(ECO1_BUILD)/1_synth.v: private BUILD_DIR := $(ECO1_BUILD)
$(ECO1_BUILD)/1_synth.v: private DESIGN_FILES = $(ECO1_FILES)
$(ECO1_BUILD)/1_synth.v: $(ECO1_SRC)/.patched $(FUNC_SDC) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/kit.tcl
	@mkdir -p $(ECO1_BUILD)
	$(call run_stage,1_synth,$(YOSYS) -q -c $(FLOW_DIR)/synth.tcl)
	cp $(FUNC_SDC) $(ECO1_BUILD)/1_synth.sdc

# -----------------------------------------------------------------------------
# ECO on the release 1.0 database
# -----------------------------------------------------------------------------

# The ECO's database takes the place of 10_eco in the release 1.0 stages,
# so that the final stage, the GDS and the views are those of release 1.0.
ECO1_START := $(BUILD_DIR)/11_final

eco1: $(ECO1_BUILD)/11_final.odb

$(ECO1_BUILD)/10_eco.odb: private BUILD_DIR := $(ECO1_BUILD)
$(ECO1_BUILD)/10_eco.odb: $(ECO1_START).odb eco/eco1.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/reports.tcl
	@mkdir -p $(ECO1_BUILD)
	$(call run_stage,10_eco,env ECO_START=$(ECO1_START) $(OPENROAD_LATE) eco/eco1.tcl)
	$(call corner_reports,10_eco)

$(ECO1_BUILD)/11_final.odb: private BUILD_DIR := $(ECO1_BUILD)
$(ECO1_BUILD)/11_final.odb: $(ECO1_BUILD)/10_eco.odb $(FLOW_DIR)/final.tcl
	$(call run_stage,11_final,$(OPENROAD_LATE) $(FLOW_DIR)/final.tcl)
	$(call corner_reports,11_final)

eco1-gds: $(ECO1_BUILD)/grackler.gds

$(ECO1_BUILD)/grackler.gds: private BUILD_DIR := $(ECO1_BUILD)
$(ECO1_BUILD)/grackler.gds: $(ECO1_BUILD)/11_final.odb $(FLOW_DIR)/gds.py
	$(call run_stage,12_gds,$(KLAYOUT_KIT) -r $(FLOW_DIR)/gds.py \
	    -rd def_file=$(ECO1_BUILD)/11_final.def -rd out_file=$@ \
	    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd "lef_files=$(CELL_LEFS)" -rd "gds_files=$(CELL_GDS)")

# The release 1.0 view rules, run on the ECO's build folder. flow/views.mk
# alone holds no rule for the final database, so make looks for no release
# 1.0 stage behind it.
ECO1_VIEWS_MAKE = $(MAKE) -f $(FLOW_DIR)/views.mk BUILD_DIR=$(ECO1_BUILD) VIEWS_DIR=$(ECO1_BUILD)/views \
                  FLOW_DIR=$(FLOW_DIR) OPENROAD=$(OPENROAD) THREADS=$(THREADS)

eco1-views: $(ECO1_BUILD)/grackler.gds
	$(ECO1_VIEWS_MAKE) views

eco1-views-readback: eco1-views
	$(ECO1_VIEWS_MAKE) views-readback

# -----------------------------------------------------------------------------
# Sign-off of release 1.1
# -----------------------------------------------------------------------------

eco1-own-checks: $(ECO1_BUILD)/11_final.odb
	FINAL_DB=$(ECO1_BUILD)/11_final.odb OWN_CHECKS_DIR=$(ECO1_BUILD)/own_checks bash scripts/own_checks.sh

eco1-signoff: eco1-views $(ECO1_BUILD)/1_synth.v
	@status=0; \
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(CORES) --release --out build/signoff/grackler_eco1 || status=1; \
	$(MAKE) eco1-own-checks || status=1; \
	$(MAKE) eco1-views-readback || status=1; \
	exit $$status

# The new cells beside the counter flops, drawn by OpenROAD's viewer
# without a display
eco1-picture: $(ECO1_BUILD)/11_final.odb
	ECO1_PICTURE_DB=$< ECO1_PICTURE_PNG=$(ECO1_BUILD)/eco1.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init -no_splash -exit eco/eco1_picture.tcl
