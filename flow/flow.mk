# =============================================================================
# flow.mk                    Implementation stages of the grackler chip
# =============================================================================

FLOW_DIR      ?= flow
BUILD_DIR     ?= build/grackler
THREADS       ?= 4
ROUTE_THREADS ?= 8
PLACE_DENSITY ?= 0.60
FUNC_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
DESIGN_FILES  ?= $(shell if [ -f design.json ]; then \
                   python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
                 else echo rtl/*.sv; fi)

OPENROAD ?= openroad
YOSYS    ?= yosys

export FLOW_DIR BUILD_DIR THREADS DESIGN_FILES PLACE_DENSITY FUNC_SDC

# Each stage logs to BUILD_DIR/logs and records its run time there
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	/usr/bin/time -f "$(1) %e s %M kB" -o $(BUILD_DIR)/logs/$(1).time \
	    $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	@cat $(BUILD_DIR)/logs/$(1).time
endef

# Each stage from the clock tree on is also timed in every mode and corner,
# one session each
MODES   = func shift
CORNERS = slow fast
define corner_reports
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	    env STAGE=$(1) MODE=$$mode CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit \
	        $(FLOW_DIR)/corner_report.tcl > $(BUILD_DIR)/logs/$(1)_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@grep -H "worst slack" $(BUILD_DIR)/reports/$(1)_*_*.txt
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# The clock tree and every later stage run on their own fixed thread count
OPENROAD_LATE = env THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS)

.PHONY: synth floorplan macros scan pdn place cts grt route eco final gds flow-times

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
macros:    $(BUILD_DIR)/3_macros.odb
scan:      $(BUILD_DIR)/4_scan.odb
pdn:       $(BUILD_DIR)/5_pdn.odb
place:     $(BUILD_DIR)/6_place.odb
cts:       $(BUILD_DIR)/7_cts.odb
grt:       $(BUILD_DIR)/8_grt.odb
route:     $(BUILD_DIR)/9_route.odb
eco:       $(BUILD_DIR)/10_eco.odb
final:     $(BUILD_DIR)/11_final.odb
gds:       $(BUILD_DIR)/grackler.gds

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(BUILD_DIR)/1_synth.v: $(DESIGN_FILES) $(FUNC_SDC) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/kit.tcl
	@mkdir -p $(BUILD_DIR)
	$(call run_stage,1_synth,$(YOSYS) -q -c $(FLOW_DIR)/synth.tcl)
	cp $(FUNC_SDC) $(BUILD_DIR)/1_synth.sdc

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/common.tcl \
                              $(FLOW_DIR)/query.tcl
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) $(FLOW_DIR)/floorplan.tcl)

$(BUILD_DIR)/3_macros.odb: $(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/macros.tcl
	$(call run_stage,3_macros,$(OPENROAD_RUN) $(FLOW_DIR)/macros.tcl)

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/3_macros.odb $(FLOW_DIR)/scan.tcl
	$(call run_stage,4_scan,$(OPENROAD_RUN) $(FLOW_DIR)/scan.tcl)

$(BUILD_DIR)/5_pdn.odb: $(BUILD_DIR)/4_scan.odb $(FLOW_DIR)/pdn.tcl
	$(call run_stage,5_pdn,$(OPENROAD_RUN) $(FLOW_DIR)/pdn.tcl)

$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/trace.tcl \
                          $(FLOW_DIR)/reset_tree.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spare_points.tcl \
                          $(FLOW_DIR)/regions.tcl $(FLOW_DIR)/region_report.tcl
	$(call run_stage,6_place,$(OPENROAD_RUN) $(FLOW_DIR)/place.tcl)

# The spare group points from the free area that the last placement wrote.
# Placement stops with a note to run this once the floorplan has changed.
.PHONY: spare-points
spare-points:
	python3 scripts/spare_points.py $(BUILD_DIR)/reports/6_spare_area.txt $(FLOW_DIR)/spare_points.tcl

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/6_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/cts.tcl \
                        $(FLOW_DIR)/clock_report.tcl $(FLOW_DIR)/func_exceptions.tcl \
                        $(FLOW_DIR)/shift_repair.tcl \
                        $(FLOW_DIR)/corner_report.tcl $(FLOW_DIR)/reports.tcl
	$(call run_stage,7_1_tree,$(OPENROAD_LATE) $(FLOW_DIR)/cts.tcl)
	$(call run_stage,7_2_shift,env SHIFT_FROM=7_1_tree SHIFT_TO=7_cts $(OPENROAD_LATE) $(FLOW_DIR)/shift_repair.tcl)
	$(call corner_reports,7_cts)

$(BUILD_DIR)/8_grt.odb: $(BUILD_DIR)/7_cts.odb $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/func_exceptions.tcl \
                        $(FLOW_DIR)/reports.tcl
	$(call run_stage,8_grt,$(OPENROAD_LATE) $(FLOW_DIR)/grt.tcl)
	$(call corner_reports,8_grt)

$(BUILD_DIR)/9_route.odb: $(BUILD_DIR)/8_grt.odb $(FLOW_DIR)/route.tcl
	$(call run_stage,9_route,$(OPENROAD_LATE) $(FLOW_DIR)/route.tcl)
	$(call corner_reports,9_route)

$(BUILD_DIR)/10_eco.odb: $(BUILD_DIR)/9_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/func_exceptions.tcl \
                         $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/common.tcl
	$(call run_stage,10_1_eco,env ECO_MODE=func ECO_FROM=9_route ECO_TO=10_1_eco $(OPENROAD_LATE) $(FLOW_DIR)/eco.tcl)
	$(call run_stage,10_2_eco,env ECO_MODE=shift ECO_FROM=10_1_eco ECO_TO=10_eco $(OPENROAD_LATE) $(FLOW_DIR)/eco.tcl)
	$(call corner_reports,10_eco)

$(BUILD_DIR)/11_final.odb: $(BUILD_DIR)/10_eco.odb $(FLOW_DIR)/final.tcl
	$(call run_stage,11_final,$(OPENROAD_LATE) $(FLOW_DIR)/final.tcl)
	$(call corner_reports,11_final)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

KLAYOUT      ?= klayout
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CELL_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
CELL_GDS      = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The kit's seal ring cell comes from its own KLayout library
KLAYOUT_KIT = env KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
              $(KLAYOUT) -n sg13g2 -zz

$(BUILD_DIR)/grackler.gds: $(BUILD_DIR)/11_final.odb $(FLOW_DIR)/gds.py
	$(call run_stage,12_gds,$(KLAYOUT_KIT) -r $(FLOW_DIR)/gds.py \
	    -rd def_file=$(BUILD_DIR)/11_final.def -rd out_file=$@ \
	    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd "lef_files=$(CELL_LEFS)" -rd "gds_files=$(CELL_GDS)")

flow-times:
	@cat $(BUILD_DIR)/logs/*.time

# -----------------------------------------------------------------------------
# Floorplan and scan plan check
# -----------------------------------------------------------------------------

CHECK_DB ?= $(BUILD_DIR)/6_place.odb
BAD_CHECK_DB = tests/cases/floorplan_check/not_a_database.odb

.PHONY: check-floorplan check-floorplan-bad-input

check-floorplan:
	FLOORPLAN_CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit \
	    scripts/floorplan_check.tcl

# The check must refuse a file that is no database. This target passes only
# when it does.
check-floorplan-bad-input:
	@if FLOORPLAN_CHECK_DB=$(BAD_CHECK_DB) $(OPENROAD) -no_init -no_splash -exit \
	    scripts/floorplan_check.tcl > $(BUILD_DIR)/floorplan_check_bad.log 2>&1; then \
	    echo "floorplan_check accepted $(BAD_CHECK_DB)"; exit 1; \
	fi
	@grep "FAIL  database" $(BUILD_DIR)/floorplan_check_bad.log
	@echo "floorplan_check failed on $(BAD_CHECK_DB), as expected"
