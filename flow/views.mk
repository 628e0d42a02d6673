# =============================================================================
# views.mk                   Hand-off views of the final chip
# =============================================================================

VIEWS_DIR     ?= $(BUILD_DIR)/views
STA           ?= sta
BAD_VIEWS_DIR  = $(VIEWS_DIR)/bad_input
BAD_VIEWS_LEF  = tests/cases/views_readback/truncated.lef

export VIEWS_DIR

VIEWS = $(VIEWS_DIR)/grackler.gds \
        $(VIEWS_DIR)/grackler.lef \
        $(VIEWS_DIR)/grackler.v \
        $(VIEWS_DIR)/grackler_slow.lib \
        $(VIEWS_DIR)/grackler_fast.lib \
        $(VIEWS_DIR)/grackler_slow.spef \
        $(VIEWS_DIR)/grackler_fast.spef \
        $(VIEWS_DIR)/grackler_func.sdc \
        $(VIEWS_DIR)/grackler_shift.sdc

VIEWS_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: views views-readback views-readback-bad-input

views: $(VIEWS)

# Each session logs to VIEWS_DIR/logs and records its run time there
define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	/usr/bin/time -f "$(1) %e s %M kB" -o $(VIEWS_DIR)/logs/$(1).time \
	    $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@cat $(VIEWS_DIR)/logs/$(1).time
endef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/grackler.gds: $(BUILD_DIR)/grackler.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/grackler.lef $(VIEWS_DIR)/grackler.v &: $(BUILD_DIR)/11_final.odb $(FLOW_DIR)/views.tcl
	$(call run_view,views,$(VIEWS_OPENROAD) $(FLOW_DIR)/views.tcl)

# One session per corner, so that each model carries its own corner's delays
$(VIEWS_DIR)/grackler_%.lib: $(BUILD_DIR)/11_final.odb constraints/func.sdc \
        $(FLOW_DIR)/views_liberty.tcl $(FLOW_DIR)/kit.tcl
	$(call run_view,liberty_$*,env CORNER=$* $(VIEWS_OPENROAD) $(FLOW_DIR)/views_liberty.tcl)

# The final stage extracts and scales both corners with the database
$(VIEWS_DIR)/grackler_%.spef: $(BUILD_DIR)/11_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/11_final.$*.spef $@

$(VIEWS_DIR)/grackler_%.sdc: $(BUILD_DIR)/11_final.odb constraints/%.sdc \
        $(FLOW_DIR)/views_sdc.tcl $(FLOW_DIR)/kit.tcl
	$(call run_view,sdc_$*,env MODE=$* $(VIEWS_OPENROAD) $(FLOW_DIR)/views_sdc.tcl)

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

views-readback: $(VIEWS)
	env BUILD_DIR=$(BUILD_DIR) OPENROAD=$(OPENROAD) STA=$(STA) \
	    bash $(FLOW_DIR)/views_readback.sh $(VIEWS_DIR)

# The read-back must refuse a truncated LEF among good views. This target
# passes only when it does.
views-readback-bad-input: $(VIEWS)
	@rm -rf $(BAD_VIEWS_DIR)
	@mkdir -p $(BAD_VIEWS_DIR)
	@for view in $(notdir $(VIEWS)); do \
	    ln -s $(abspath $(VIEWS_DIR))/$$view $(BAD_VIEWS_DIR)/$$view; \
	done
	@rm $(BAD_VIEWS_DIR)/grackler.lef
	@cp $(BAD_VIEWS_LEF) $(BAD_VIEWS_DIR)/grackler.lef
	@if env BUILD_DIR=$(BUILD_DIR) OPENROAD=$(OPENROAD) STA=$(STA) \
	    bash $(FLOW_DIR)/views_readback.sh $(BAD_VIEWS_DIR) > $(VIEWS_DIR)/readback_bad_input.log 2>&1; then \
	    echo "views_readback accepted $(BAD_VIEWS_LEF)"; exit 1; \
	fi
	@grep "FAIL  .*grackler.lef does not read" $(VIEWS_DIR)/readback_bad_input.log
	@echo "views_readback failed on $(BAD_VIEWS_LEF), as expected"
