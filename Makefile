# =============================================================================
# Makefile                   Build, test and sign-off of the grackler chip
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/grackler.toml
SIGNOFF ?= signoff
# --record renews runs/signoff.csv from a complete run
SIGNOFF_ARGS ?=
CORES   ?= 8

include flow/flow.mk
include flow/views.mk
include scripts/own_checks.mk
include eco/eco1.mk

.PHONY: all test front early floorplan-check formal vectors signoff own-checks picture congestion clean

all: place

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------

# Front end: lock, design rules, bench on RTL, coverage and mutants
front:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/front

# Constraints and taps on the placed database
early: $(BUILD_DIR)/6_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/6_place.odb -j $(CORES) --out build/signoff/early

floorplan-check: $(BUILD_DIR)/6_place.odb
	openroad -no_init -no_splash -exit scripts/floorplan_check.tcl

test: front eco1-front place early check-floorplan-bad-input floorplan-check own-checks-bad-inputs

# -----------------------------------------------------------------------------
# Reference latency proof
# -----------------------------------------------------------------------------

formal:
	sby -f tests/formal/reference_latency.sby -d build/formal/prove prove
	sby -f tests/formal/reference_latency.sby -d build/formal/cover cover

# -----------------------------------------------------------------------------
# Generated test vectors
# -----------------------------------------------------------------------------

vectors:
	python3 tests/cases/generate.py

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole chain from RTL to GDS and the hand-off views is rebuilt where
# anything changed, then judged by sign-off and by the project's own
# measurements, and the views are read back. Release 1.0 comes first, then
# the ECO of release 1.1 on its database, which eco1-signoff judges with
# --release. Every part always runs, and the target fails if any does.
signoff: $(BUILD_DIR)/grackler.gds views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(CORES) $(SIGNOFF_ARGS) --out build/signoff/grackler || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views-readback views-readback-bad-input pad-list-check-bad-input || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	exit $$status

own-checks:
	@if [ ! -f scripts/own_checks.sh ]; then \
	    echo "scripts/own_checks.sh is missing, so the project's own checks did not run"; \
	    exit 1; \
	fi
	FINAL_DB=$(BUILD_DIR)/11_final.odb bash scripts/own_checks.sh

picture: $(BUILD_DIR)/grackler.gds
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds_file=$< \
	    -rd lyp_file=$(PLATFORM_DIR)/sg13g2.lyp -rd out_file=$(BUILD_DIR)/layout.png

# Global-route congestion map, drawn by OpenROAD's viewer without a display
congestion: $(BUILD_DIR)/8_grt.odb
	CONGESTION_DB=$< CONGESTION_PNG=$(BUILD_DIR)/congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init -no_splash -exit scripts/congestion_picture.tcl

# -----------------------------------------------------------------------------
# Hand-off files
# -----------------------------------------------------------------------------

.PHONY: pad-list pad-list-check pad-list-check-bad-input clock-report-file

# The run that built $(OWN_FINAL), named in the files' headers, for example
# make pad-list PAD_LIST=doc/pad_list.rst HANDOFF_RUN="run 12, commit 16229b7"
HANDOFF_RUN       ?= not named
HANDOFF_DIR       ?= $(OWN_BUILD)/handoff
PAD_LIST          ?= $(HANDOFF_DIR)/pad_list.rst
CLOCK_REPORT_FILE ?= $(HANDOFF_DIR)/clock_report.txt

pad-list:
	PAD_LIST_DB=$(OWN_FINAL) PAD_LIST_OUT=$(PAD_LIST) PAD_LIST_RUN="$(HANDOFF_RUN)" \
	    $(OWN_OPENROAD) scripts/pad_list.tcl

pad-list-check:
	scripts/pad_list_check.sh doc/pad_list.rst $(OWN_FINAL) $(OWN_BUILD)/own_checks

# The comparison needs the final database, so its bad input runs with
# make signoff rather than with make test
pad-list-check-bad-input:
	$(call expect_failure,pad_list_check, \
	    scripts/pad_list_check.sh tests/cases/pad_list/one_lead_changed.rst $(OWN_FINAL) \
	    $(OWN_BAD_DIR)/pad_list_check, \
	    one_lead_changed.rst differs from the list of)

clock-report-file:
	CLOCK_REPORT_DB=$(OWN_FINAL) CLOCK_REPORT_DIR=$(OWN_BUILD)/reports CLOCK_REPORT_OUT=$(CLOCK_REPORT_FILE) \
	    CLOCK_REPORT_RUN="$(HANDOFF_RUN)" $(OWN_OPENROAD) scripts/clock_report.tcl

# -----------------------------------------------------------------------------
# Stricter antenna deck
# -----------------------------------------------------------------------------

.PHONY: antenna-strict eco1-antenna-strict antenna-strict-bad-input

# The kit's deck with a diode counted only where it is joined up to the
# layer being checked. It runs on one core for about 14 minutes a GDS, so
# make signoff leaves it out.
antenna-strict: $(BUILD_DIR)/grackler.gds
	scripts/antenna_strict.sh $< $(BUILD_DIR)/antenna_strict

eco1-antenna-strict: $(ECO1_BUILD)/grackler.gds
	scripts/antenna_strict.sh $< $(ECO1_BUILD)/antenna_strict

# The release 1.0 GDS without its antenna diodes must fail the deck
antenna-strict-bad-input: $(BUILD_DIR)/grackler.gds
	@mkdir -p $(OWN_BAD_DIR)/antenna_strict
	$(KLAYOUT) -b -r tests/cases/antenna_strict_strip_diodes.py -rd source=$< \
	    -rd target=$(OWN_BAD_DIR)/antenna_strict/no_diodes.gds
	$(call expect_failure,antenna_strict, \
	    scripts/antenna_strict.sh $(OWN_BAD_DIR)/antenna_strict/no_diodes.gds $(OWN_BAD_DIR)/antenna_strict, \
	    markers in)

clean:
	rm -rf build/grackler build/eco1 build/signoff
