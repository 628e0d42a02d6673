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

test: front equivalence equivalence-bad-inputs dac-relation place early check-floorplan-bad-input floorplan-check \
      own-checks-bad-inputs

# -----------------------------------------------------------------------------
# Reference latency proof
# -----------------------------------------------------------------------------

formal: dac-relation
	sby -f tests/formal/reference_latency.sby -d build/formal/prove prove
	sby -f tests/formal/reference_latency.sby -d build/formal/cover cover

# Shortest dac_data to dac_clk relation, which the DAC multicycle path
# assumes. The same proof one cycle tighter must fail.
.PHONY: dac-relation
dac-relation: OWN_BAD_DIR = build/formal/bad_inputs
dac-relation:
	sby -f tests/formal/dac_relation.sby -d build/formal/dac_prove prove
	sby -f tests/formal/dac_relation.sby -d build/formal/dac_cover cover
	$(call expect_failure,dac_relation_tight, \
	    sby -f tests/formal/dac_relation.sby -d build/formal/dac_tight tight, \
	    failed assertion dac_relation)

# -----------------------------------------------------------------------------
# Gating equivalence proof
# -----------------------------------------------------------------------------

.PHONY: equivalence equivalence-bad-inputs

# Each unit against its release 1.4 module, for example on another tree with
# make equivalence EQUIVALENCE_RTL=../other/rtl EQUIVALENCE_UNITS=tone_unit
EQUIVALENCE            = python3 tests/formal/equivalence/equivalence.py
EQUIVALENCE_UNITS     ?= register_file sample_capture adc_receiver dac_port host_port frame_builder \
                         tone_unit calibration_control lane_column
EQUIVALENCE_ZERO      ?= calibration_engine
EQUIVALENCE_RTL       ?= rtl
EQUIVALENCE_DIR       ?= build/equivalence
EQUIVALENCE_JOBS      ?= 4
EQUIVALENCE_LIMIT     ?= 900

# The calibration engine reads its 7-word operand array with an index that
# has no reset, and the two releases give the read at index 7 different
# undefined values. With each side's undefined values free, its proof does
# not finish (pdr frame 160 in 600 s), so it runs with undefined values
# taken as 0 on both sides, an assumption that the proof's notes state.
equivalence:
	$(EQUIVALENCE) $(EQUIVALENCE_UNITS) --rtl $(EQUIVALENCE_RTL) --out $(EQUIVALENCE_DIR)/free \
	    --jobs $(EQUIVALENCE_JOBS) --timeout $(EQUIVALENCE_LIMIT) --undefined free
	$(EQUIVALENCE) $(EQUIVALENCE_ZERO) --rtl $(EQUIVALENCE_RTL) --out $(EQUIVALENCE_DIR)/zero \
	    --jobs $(EQUIVALENCE_JOBS) --timeout $(EQUIVALENCE_LIMIT) --undefined zero

# The sources with the readout term dropped from the sum-read gate enable
# and from the port A read enable, each made by a patch on a copy of rtl/
EQUIVALENCE_BAD_CASES = sum_read_gate_dropped readout_read_dropped

equivalence-bad-inputs: OWN_BAD_DIR = $(EQUIVALENCE_DIR)/bad_inputs
equivalence-bad-inputs:
	@for case in $(EQUIVALENCE_BAD_CASES); do \
	    rm -rf $(OWN_BAD_DIR)/$$case/rtl && mkdir -p $(OWN_BAD_DIR)/$$case && \
	    cp -r rtl $(OWN_BAD_DIR)/$$case/rtl && \
	    patch -s -d $(OWN_BAD_DIR)/$$case/rtl -p0 < tests/cases/equivalence/$$case.patch || exit 1; \
	done
	$(call expect_failure,equivalence_gate_term, \
	    $(EQUIVALENCE) lane_column --rtl $(OWN_BAD_DIR)/sum_read_gate_dropped/rtl \
	    --out $(OWN_BAD_DIR)/sum_read_gate_dropped/proof --timeout $(EQUIVALENCE_LIMIT), \
	    EQUIVALENCE FAIL, 0 of 1 units proved)
	$(call expect_failure,equivalence_macro_term, \
	    $(EQUIVALENCE) lane_column --rtl $(OWN_BAD_DIR)/readout_read_dropped/rtl \
	    --out $(OWN_BAD_DIR)/readout_read_dropped/proof --timeout $(EQUIVALENCE_LIMIT), \
	    failed: equivalence_lane_column: u_lane_u_sums_u_macro_A_read)

# -----------------------------------------------------------------------------
# Generated test vectors
# -----------------------------------------------------------------------------

vectors:
	python3 tests/cases/generate.py

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every GDS that the run builds, each checked by the stricter antenna deck
# in the folder antenna_strict beside it
ANTENNA_STRICT_GDS = $(BUILD_DIR)/grackler.gds

# Sub-makes are called through SUBMAKE rather than $(MAKE), so that make -n
# prints the recipe below instead of running sign-off and the decks
SUBMAKE = $(MAKE) --no-print-directory

# The whole chain from RTL to GDS and the hand-off views is rebuilt where
# anything changed, then judged by sign-off and by the project's own
# measurements, and the views are read back. Meanwhile the stricter antenna
# deck runs in the background on each GDS and on its bad input. Every part
# always runs, and the target fails if any does.
#
# Each deck runs in a session of its own, so that the trap can stop it and
# its klayout when the recipe is interrupted. A plain background job would
# ignore the interrupt and run on for a quarter of an hour. The decks take
# each GDS as it was built (--assume-old), so that a source edited meanwhile
# can't start a rebuild under sign-off.
signoff: $(ANTENNA_STRICT_GDS) views
	@status=0; pids=(); logs=(); \
	trap 'for pid in $${pids[@]}; do kill -- -$$pid 2>/dev/null; done' EXIT; \
	for gds in $(ANTENNA_STRICT_GDS); do \
	    folder=$$(dirname $$gds)/antenna_strict; \
	    mkdir -p $$folder; \
	    for target in antenna-strict antenna-strict-bad-input; do \
	        setsid -w $(SUBMAKE) $$target ANTENNA_GDS=$$gds --assume-old=$$gds > $$folder/$$target.log 2>&1 & \
	        pids+=($$!); logs+=($$folder/$$target.log); \
	    done; \
	done; \
	$(SIGNOFF) run $(CONFIG) -j $(CORES) $(SIGNOFF_ARGS) --out build/signoff/grackler || status=1; \
	$(SUBMAKE) own-checks || status=1; \
	$(SUBMAKE) -k views-readback views-readback-bad-input pad-list-check-bad-input spare-check-bad-inputs \
	    clock-report-spare-bad-input clock-report-stacked-bad-input clock-slew-bad-inputs || status=1; \
	for index in $${!pids[@]}; do \
	    wait $${pids[$$index]} || status=1; \
	    echo "--- $${logs[$$index]}"; \
	    grep "^FAIL" $${logs[$$index]}; \
	    tail -n 2 $${logs[$$index]}; \
	done; \
	exit $$status

own-checks:
	@if [ ! -f scripts/own_checks.sh ]; then \
	    echo "scripts/own_checks.sh is missing, so the project's own checks did not run"; \
	    exit 1; \
	fi
	FINAL_DB=$(BUILD_DIR)/11_final.odb bash scripts/own_checks.sh

PICTURE_WIDTH ?= 1000

picture: $(BUILD_DIR)/grackler.gds
	SPARE_BOXES_DB=$(BUILD_DIR)/11_final.odb SPARE_BOXES_OUT=$(BUILD_DIR)/spare_boxes.txt \
	    $(OPENROAD) -no_init -no_splash -exit scripts/spare_boxes.tcl
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd gds_file=$< \
	    -rd lyp_file=$(PLATFORM_DIR)/sg13g2.lyp -rd mark_file=$(BUILD_DIR)/spare_boxes.txt \
	    -rd out_file=$(BUILD_DIR)/layout.png -rd width=$(PICTURE_WIDTH)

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

.PHONY: antenna-strict antenna-strict-bad-input

# The kit's deck with a diode counted only where it is joined up to the
# layer being checked. It runs on one core for about 17 minutes a GDS, and
# make signoff runs it on every GDS of ANTENNA_STRICT_GDS. These targets
# check one GDS, the first unless ANTENNA_GDS names another.
ANTENNA_STRICT   ?= scripts/antenna_strict.sh
ANTENNA_GDS      ?= $(firstword $(ANTENNA_STRICT_GDS))
ANTENNA_DIR       = $(dir $(ANTENNA_GDS))antenna_strict
ANTENNA_BAD_DIR   = $(ANTENNA_DIR)/bad_input
ANTENNA_BAD_GDS   = $(ANTENNA_BAD_DIR)/no_diodes.gds

antenna-strict: $(ANTENNA_GDS)
	env KLAYOUT=$(KLAYOUT) $(ANTENNA_STRICT) $< $(ANTENNA_DIR)

# The GDS without its antenna diodes must fail the deck. The log of the
# expected failure stays in the GDS's own folder, since make signoff checks
# several GDS at once.
antenna-strict-bad-input: OWN_BAD_DIR = $(ANTENNA_BAD_DIR)
antenna-strict-bad-input: $(ANTENNA_GDS)
	@rm -f $(ANTENNA_BAD_GDS)
	@mkdir -p $(ANTENNA_BAD_DIR)
	$(KLAYOUT) -b -r tests/cases/antenna_strict_strip_diodes.py -rd source=$< -rd target=$(ANTENNA_BAD_GDS)
	$(call expect_failure,antenna_strict, \
	    env KLAYOUT=$(KLAYOUT) $(ANTENNA_STRICT) $(ANTENNA_BAD_GDS) $(ANTENNA_BAD_DIR), \
	    markers in)

# -----------------------------------------------------------------------------
# Releases rebuilt from their commits
# -----------------------------------------------------------------------------

.PHONY: releases releases-1.1 releases-1.4 releases-check releases-check-bad-input \
        releases-1.4-check releases-1.4-check-bad-input

# make releases runs both parts; each can be run alone, and make -j2 runs
# them side by side. A part clones the checkout into a folder of its own,
# checks out the commit, runs that commit's make signoff with --release and
# an empty HOME, and compares the GDS files that it built with the digests
# in runs/release_gds.sha256 (record timestamps zeroed). The folder has no
# lock beside it, so sign-off reports the lock check there as not
# applicable.
releases: releases-1.1 releases-1.4

# $(call release_build,COMMIT,FOLDER,CHECK TARGETS)
define release_build
	rm -rf $(2)
	mkdir -p $(2)/home
	git clone --quiet --no-checkout . $(2)/src
	git -C $(2)/src checkout --quiet $(1)
	@status=0; \
	env HOME=$(abspath $(2))/home $(MAKE) -C $(2)/src signoff SIGNOFF_ARGS=--release \
	    > $(2)/signoff.log 2>&1 || status=1; \
	grep -h "^SIGNOFF" $(2)/signoff.log; \
	$(MAKE) $(3) || status=1; \
	exit $$status
endef

# Releases 1.0 and 1.1 from af77e1b: release 1.0 and then release 1.1's ECO
# on its database, against run 18's digests.
RELEASE_COMMIT ?= af77e1b
RELEASES_DIR   ?= build/releases
RELEASES_SRC    = $(RELEASES_DIR)/src
RELEASES_GDS    = 1.0=$(RELEASES_SRC)/build/grackler/grackler.gds \
                  1.1=$(RELEASES_SRC)/build/eco1/grackler/grackler.gds

releases-1.1:
	$(call release_build,$(RELEASE_COMMIT),$(RELEASES_DIR),releases-check releases-check-bad-input)

releases-check:
	scripts/release_digest_check.sh runs/release_gds.sha256 $(RELEASES_GDS)

# One wrong digest must fail the comparison of the rebuilt 1.0 GDS
releases-check-bad-input:
	$(call expect_failure,release_digest_check, \
	    scripts/release_digest_check.sh tests/cases/release_digest/one_digest_changed.sha256 \
	    1.0=$(RELEASES_SRC)/build/grackler/grackler.gds, \
	    differs from 570bca6b125388e1e8b42b43b407e397ae952b79886117ce5077c24fe0706402)

# Releases 1.3 and 1.4 from 2443f2a: release 1.3 from synthesis and then
# release 1.4's ECO on its database, against runs 26 and 29's digests.
RELEASE_1_4_COMMIT ?= 2443f2a
RELEASES_1_4_DIR   ?= build/releases_1_4
RELEASES_1_4_SRC    = $(RELEASES_1_4_DIR)/src
RELEASES_1_4_GDS    = 1.3=$(RELEASES_1_4_SRC)/build/grackler/grackler.gds \
                      1.4=$(RELEASES_1_4_SRC)/build/eco2/grackler/grackler.gds

releases-1.4:
	$(call release_build,$(RELEASE_1_4_COMMIT),$(RELEASES_1_4_DIR),releases-1.4-check releases-1.4-check-bad-input)

releases-1.4-check:
	scripts/release_digest_check.sh runs/release_gds.sha256 $(RELEASES_1_4_GDS)

# One wrong digest must fail the comparison of the rebuilt 1.3 GDS
releases-1.4-check-bad-input:
	$(call expect_failure,release_digest_check_1_4, \
	    scripts/release_digest_check.sh tests/cases/release_digest/release_1_3_changed.sha256 \
	    1.3=$(RELEASES_1_4_SRC)/build/grackler/grackler.gds, \
	    differs from b61b9753d85412cb306c860347325c3c83768dc1529d9340a9a65c37a922703b)

clean:
	rm -rf build/grackler build/signoff

# -----------------------------------------------------------------------------
# Power breakdown
# -----------------------------------------------------------------------------

.PHONY: power-breakdown power-breakdown-bad-input

# Sign-off's power run of make signoff and the database that it read.
# POWER_RUN names the run in the tables' header, for example
# POWER_RUN="run 35, commit ea76a70". Release 1.4's tables come from the
# folders that make releases-1.4 leaves, with
# POWER_SIGNOFF_DIR=$(RELEASES_1_4_SRC)/build/signoff/grackler_eco2 and
# POWER_DB=$(RELEASES_1_4_SRC)/build/eco2/grackler/11_final.odb. The
# database is not a prerequisite, so that the target never starts a build.
POWER_SIGNOFF_DIR ?= build/signoff/grackler
POWER_DB          ?= $(OWN_FINAL)
POWER_DIR         ?= build/power
POWER_RUN         ?= not named
POWER_VECTORS     ?= tests/cases/workload.hex
POWER_LANE_MACRO  ?= $(SRAM_DIR)/lib/RM_IHPSG13_2P_64x32_c2_typ_1p20V_25C.lib
POWER_BREAKDOWN    = python3 scripts/power_breakdown.py --database $(POWER_DB) --run "$(POWER_RUN)" \
                     --vectors $(POWER_VECTORS) --lane-macro $(POWER_LANE_MACRO) \
                     --pad host=sg13g2_IOPadOut16mA --pad dac_data=sg13g2_IOPadOut4mA

power-breakdown:
	@mkdir -p $(POWER_DIR)
	POWER_NETLIST_DB=$(POWER_DB) POWER_NETLIST_OUT=$(POWER_DIR)/netlist.tsv \
	    $(OWN_OPENROAD) scripts/power_netlist.tcl
	$(POWER_BREAKDOWN) $(POWER_SIGNOFF_DIR) $(POWER_DIR)/netlist.tsv $(POWER_DIR)

# Copies of the sign-off folder whose instance table lacks the row of the
# trunk's root buffer, has no number for its internal power, or gives it
# 1 mW more
power-breakdown-bad-input: OWN_BAD_DIR = $(POWER_DIR)/bad_inputs
power-breakdown-bad-input: power-breakdown
	@rm -rf $(OWN_BAD_DIR)
	python3 tests/cases/power_breakdown/bad_table.py $(POWER_SIGNOFF_DIR) $(OWN_BAD_DIR)/drop drop
	python3 tests/cases/power_breakdown/bad_table.py $(POWER_SIGNOFF_DIR) $(OWN_BAD_DIR)/garble garble
	python3 tests/cases/power_breakdown/bad_table.py $(POWER_SIGNOFF_DIR) $(OWN_BAD_DIR)/raise raise
	$(call expect_failure,power_breakdown_drop, \
	    $(POWER_BREAKDOWN) $(OWN_BAD_DIR)/drop $(POWER_DIR)/netlist.tsv $(OWN_BAD_DIR)/drop_tables, \
	    the database has 1 instance without a row in)
	$(call expect_failure,power_breakdown_garble, \
	    $(POWER_BREAKDOWN) $(OWN_BAD_DIR)/garble $(POWER_DIR)/netlist.tsv $(OWN_BAD_DIR)/garble_tables, \
	    holds a power that is not a number)
	$(call expect_failure,power_breakdown_raise, \
	    $(POWER_BREAKDOWN) $(OWN_BAD_DIR)/raise $(POWER_DIR)/netlist.tsv $(OWN_BAD_DIR)/raise_tables, \
	    mW, not sign-off's)
