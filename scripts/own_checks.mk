# =============================================================================
# own_checks.mk              Targets of the project's own measurements
# =============================================================================

OPENROAD      ?= openroad
OWN_BUILD     ?= build/grackler
OWN_FINAL     ?= $(OWN_BUILD)/11_final.odb
OWN_BAD_DIR   ?= $(OWN_BUILD)/own_checks/bad_inputs
OWN_OPENROAD  := $(OPENROAD) -no_init -no_splash -exit -threads 4

.PHONY: clock-report hold-buffers topmetal2-spacing scan-shift reset-x signal-layers spare-check
.PHONY: spare-list spare-check-bad-inputs clock-report-spare-bad-input clock-report-stacked-bad-input
.PHONY: clock-slew clock-slew-bad-inputs
.PHONY: own-checks-bad-inputs clock-report-bad-input hold-buffers-bad-input \
        topmetal2-spacing-bad-input scan-shift-bad-input scan-shift-stall-input scan-shift-reset-input \
        reset-x-bad-input signal-layers-bad-input spare-list-bad-input

# -----------------------------------------------------------------------------
# Checks on the final build
# -----------------------------------------------------------------------------

# own-checks, which runs them all, is in the top Makefile

clock-report:
	CLOCK_REPORT_DB=$(OWN_FINAL) $(OWN_OPENROAD) scripts/clock_report.tcl

hold-buffers:
	HOLD_BUFFERS_DB=$(OWN_FINAL) $(OWN_OPENROAD) scripts/hold_buffers.tcl

topmetal2-spacing:
	scripts/topmetal2_spacing.sh $(OWN_FINAL) $(OWN_BUILD)/6_place.odb

scan-shift:
	scripts/scan_shift/run.sh $(OWN_FINAL)

reset-x:
	scripts/reset_x/run.sh $(OWN_FINAL)

signal-layers:
	SIGNAL_LAYERS_DB=$(OWN_FINAL) $(OWN_OPENROAD) scripts/signal_layers.tcl

spare-check:
	SPARE_CHECK_DB=$(OWN_FINAL) SPARE_CHECK_LIST=$(OWN_BUILD)/spare_cells.txt \
	    $(OWN_OPENROAD) scripts/spare_check.tcl

# -----------------------------------------------------------------------------
# Hand-off spare cell list
# -----------------------------------------------------------------------------

# HANDOFF_DIR and HANDOFF_RUN are set in the top Makefile, beside pad-list
SPARE_LIST_OUT ?= $(HANDOFF_DIR)/spare_cells.rst

spare-list:
	SPARE_LIST_DB=$(OWN_FINAL) SPARE_LIST_OUT=$(SPARE_LIST_OUT) SPARE_LIST_RUN="$(HANDOFF_RUN)" \
	    $(OWN_OPENROAD) scripts/spare_list.tcl

# -----------------------------------------------------------------------------
# Each check on its bad input
# -----------------------------------------------------------------------------

# $(call expect_failure,NAME,COMMAND,TEXT): COMMAND must exit non-zero and
# print TEXT, else the target fails.
define expect_failure
	@mkdir -p $(OWN_BAD_DIR)
	@if $(2) > $(OWN_BAD_DIR)/$(1).log 2>&1; then \
	    echo "$(1) accepted its bad input, see $(OWN_BAD_DIR)/$(1).log"; exit 1; \
	fi
	@grep -F -- "$(strip $(3))" $(OWN_BAD_DIR)/$(1).log || { \
	    echo "$(1) failed on its bad input without the expected message, see $(OWN_BAD_DIR)/$(1).log"; exit 1; }
	@echo "$(1) failed on its bad input, as expected"
endef

own-checks-bad-inputs: clock-report-bad-input hold-buffers-bad-input \
                       topmetal2-spacing-bad-input scan-shift-bad-input scan-shift-stall-input \
                       scan-shift-reset-input reset-x-bad-input signal-layers-bad-input \
                       spare-list-bad-input

clock-report-bad-input:
	$(call expect_failure,clock_report, \
	    CLOCK_REPORT_DB=tests/cases/clock_report/not_a_database.odb \
	    CLOCK_REPORT_DIR=$(OWN_BAD_DIR)/clock_report $(OWN_OPENROAD) scripts/clock_report.tcl, \
	    not_a_database.odb can't be read)

hold-buffers-bad-input:
	$(call expect_failure,hold_buffers, \
	    HOLD_BUFFERS_DB=tests/cases/hold_buffers/hold_heavy.def $(OWN_OPENROAD) scripts/hold_buffers.tcl, \
	    hold buffers take 15.00% of the standard-cell area)

topmetal2-spacing-bad-input:
	$(call expect_failure,topmetal2_spacing, \
	    scripts/topmetal2_spacing.sh tests/cases/topmetal2_spacing/not_a_database.odb, \
	    not_a_database.odb can't be read)

scan-shift-bad-input:
	$(call expect_failure,scan_shift, \
	    SCAN_SHIFT_WORK=$(OWN_BAD_DIR)/scan_shift \
	    scripts/scan_shift/run.sh tests/cases/scan_shift/short_chain.v tests/cases/scan_shift/short_chain.txt, \
	    FAIL, 1 of 11 chains)

# A chain flop that takes host_stall on D in shift mode must break its
# chain, since the bench toggles host_stall with every bit: this is the
# evidence behind the shift-mode false path from host_stall.
scan-shift-stall-input:
	$(call expect_failure,scan_shift_stall, \
	    SCAN_SHIFT_WORK=$(OWN_BAD_DIR)/scan_shift_stall \
	    scripts/scan_shift/run.sh tests/cases/scan_shift/stall_on_d.v tests/cases/scan_shift/stall_on_d.txt, \
	    FAIL, 1 of 11 chains)

# rst_n pulled low in mid-shift must stop the bench, which is the evidence
# behind the shift-mode exception on the release of rst_n
scan-shift-reset-input:
	$(call expect_failure,scan_shift_reset, \
	    SCAN_SHIFT_WORK=$(OWN_BAD_DIR)/scan_shift_reset SCAN_SHIFT_PLUSARGS=+reset_low=40 \
	    scripts/scan_shift/run.sh tests/cases/scan_shift/short_chain.v tests/cases/scan_shift/short_chain.txt, \
	    rst_n is low at a shift edge)

reset-x-bad-input:
	$(call expect_failure,reset_x, \
	    RESET_X_WORK=$(OWN_BAD_DIR)/reset_x scripts/reset_x/run.sh tests/cases/reset_x/unreset_output.v, \
	    hold an unknown output)

signal-layers-bad-input:
	$(call expect_failure,signal_layers, \
	    SIGNAL_LAYERS_DB=tests/cases/signal_layers/topmetal1_wire.def $(OWN_OPENROAD) scripts/signal_layers.tcl, \
	    3 shapes above Metal5 on 1 of the signal and clock nets)
	$(call expect_failure,signal_layers_not_a_database, \
	    SIGNAL_LAYERS_DB=tests/cases/signal_layers/not_a_database.odb $(OWN_OPENROAD) scripts/signal_layers.tcl, \
	    not_a_database.odb can't be read)

# The spare list marks the cells that a metal-only change used, and must
# refuse a used cell that is no spare. The placed database holds the spare
# groups already, so this runs without a routed build.
spare-list-bad-input: $(OWN_BUILD)/6_place.odb
	$(call expect_failure,spare_list_used, \
	    SPARE_LIST_DB=$< SPARE_LIST_OUT=$(OWN_BAD_DIR)/spare_list/spare_cells.rst \
	    SPARE_LIST_USED=tests/cases/spare_list/no_such_spare.txt SPARE_LIST_USED_BY=test \
	    $(OWN_OPENROAD) scripts/spare_list.tcl, \
	    spare_99_flop is listed as used but is no spare cell)

# The bad inputs of the spare check are the final database or copies made
# from it, so they run with make signoff rather than with
# own-checks-bad-inputs. All keep the placement's list, which no longer
# matches a copy. The list of used cells names a spare that is still open.
SPARE_BAD_DIR := $(OWN_BAD_DIR)/spare_check
SPARE_CHECK_BAD = SPARE_CHECK_LIST=$(OWN_BUILD)/spare_cells.txt $(OWN_OPENROAD) scripts/spare_check.tcl

spare-check-bad-inputs:
	@mkdir -p $(SPARE_BAD_DIR)
	SPARE_BAD_DB=$(OWN_FINAL) SPARE_BAD_DIR=$(SPARE_BAD_DIR) \
	    $(OWN_OPENROAD) tests/cases/spare_check/remove_group.tcl > $(SPARE_BAD_DIR)/remove_group.log 2>&1
	SPARE_BAD_DB=$(OWN_FINAL) SPARE_BAD_DIR=$(SPARE_BAD_DIR) \
	    $(OWN_OPENROAD) tests/cases/spare_check/open_input.tcl > $(SPARE_BAD_DIR)/open_input.log 2>&1
	$(call expect_failure,spare_check_remove_group, \
	    SPARE_CHECK_DB=$(SPARE_BAD_DIR)/remove_group.odb $(SPARE_CHECK_BAD), \
	    has 0 of its 16 cells)
	$(call expect_failure,spare_check_open_input, \
	    SPARE_CHECK_DB=$(SPARE_BAD_DIR)/open_input.odb $(SPARE_CHECK_BAD), \
	    spare_00_nand0/B has no net)
	$(call expect_failure,spare_check_unused_listed, \
	    SPARE_CHECK_DB=$(OWN_FINAL) SPARE_CHECK_USED=tests/cases/spare_check/unused_listed.txt $(SPARE_CHECK_BAD), \
	    spare_00_inv0 is listed as used but its output is open)

# A clock gate behind another gate must fail the clock report. The input
# is made from the final database, so it runs with make signoff.
clock-report-stacked-bad-input:
	@mkdir -p $(CLOCK_STACKED_BAD_DIR)
	CLOCK_BAD_DB=$(OWN_FINAL) CLOCK_BAD_DIR=$(CLOCK_STACKED_BAD_DIR) \
	    $(OWN_OPENROAD) tests/cases/clock_report/gate_behind_gate.tcl > $(CLOCK_STACKED_BAD_DIR)/gate_behind_gate.log 2>&1
	cp $(OWN_BUILD)/spare_cells.txt $(CLOCK_STACKED_BAD_DIR)/
	$(call expect_failure,clock_report_stacked_gate, \
	    CLOCK_REPORT_DB=$(CLOCK_STACKED_BAD_DIR)/gate_behind_gate.odb CLOCK_REPORT_DIR=$(CLOCK_STACKED_BAD_DIR) \
	    CLOCK_REPORT_CORNER=slow $(OWN_OPENROAD) scripts/clock_report.tcl, \
	    clock pins have more than one gate above them)

# The clock report takes a spare flop missing from its spare list as one
# that a metal-only change put into use, and must fail when that flop is no
# clk_core register. The input drops the first clk_spi spare flop of the
# list. The report needs the clock tree, so this input runs with make
# signoff as well.
CLOCK_SPARE_BAD_DIR := $(OWN_BAD_DIR)/clock_report_spare
CLOCK_STACKED_BAD_DIR := $(OWN_BAD_DIR)/clock_report_stacked
CLOCK_SPARE_FLOP = $(shell awk '$$3 == "sg13g2_sdfrbpq_1" && $$5 == "clk_spi" { print $$2; exit }' \
                       $(OWN_BUILD)/spare_cells.txt)

clock-report-spare-bad-input:
	@mkdir -p $(CLOCK_SPARE_BAD_DIR)
	@test -n "$(CLOCK_SPARE_FLOP)" || { echo "no clk_spi spare flop in $(OWN_BUILD)/spare_cells.txt"; exit 1; }
	grep -v -w -F $(CLOCK_SPARE_FLOP) $(OWN_BUILD)/spare_cells.txt > $(CLOCK_SPARE_BAD_DIR)/spi_spare_flop_missing.txt
	$(call expect_failure,clock_report_used_spare, \
	    CLOCK_REPORT_DB=$(OWN_FINAL) CLOCK_REPORT_DIR=$(CLOCK_SPARE_BAD_DIR) CLOCK_REPORT_CORNER=slow \
	    CLOCK_REPORT_SPARES=$(CLOCK_SPARE_BAD_DIR)/spi_spare_flop_missing.txt \
	    $(OWN_OPENROAD) scripts/clock_report.tcl, \
	    $(CLOCK_SPARE_FLOP) is not in)

# -----------------------------------------------------------------------------
# Clock tree slew
# -----------------------------------------------------------------------------

# Sign-off's SPEF files, with the flow's beside the database for a corner
# that sign-off has not extracted
CLOCK_SLEW_PARASITICS ?= build/signoff/grackler/parasitics
CLOCK_SLEW_DIR        ?= $(OWN_BUILD)/own_checks/clock_slew
CLOCK_SLEW_BAD_DIR    := $(OWN_BAD_DIR)/clock_slew

clock-slew:
	CLOCK_SLEW_DB=$(OWN_FINAL) CLOCK_SLEW_PARASITICS=$(CLOCK_SLEW_PARASITICS) CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR) \
	    $(OWN_OPENROAD) scripts/clock_slew.tcl

# Both bad inputs start from the final database, so they run with make
# signoff. The far sink is read with placement estimates, because the
# extracted files know nothing of its new connection.
clock-slew-bad-inputs:
	@mkdir -p $(CLOCK_SLEW_BAD_DIR)
	$(call expect_failure,clock_slew_tight_limit, \
	    CLOCK_SLEW_DB=$(OWN_FINAL) CLOCK_SLEW_PARASITICS=$(CLOCK_SLEW_PARASITICS) CLOCK_SLEW_DIR=$(CLOCK_SLEW_BAD_DIR) \
	    CLOCK_SLEW_MODE=func CLOCK_SLEW_CORNER=typ CLOCK_SLEW_EXTRA_SDC=tests/cases/clock_slew/tight_limit.sdc \
	    $(OWN_OPENROAD) scripts/clock_slew.tcl, \
	    clock tree pins over 0.100 ns)
	CLOCK_SLEW_BAD_DB=$(OWN_FINAL) CLOCK_SLEW_BAD_DIR=$(CLOCK_SLEW_BAD_DIR) \
	    $(OWN_OPENROAD) tests/cases/clock_slew/far_sink.tcl > $(CLOCK_SLEW_BAD_DIR)/far_sink.log 2>&1
	$(call expect_failure,clock_slew_far_sink, \
	    CLOCK_SLEW_DB=$(CLOCK_SLEW_BAD_DIR)/far_sink.odb CLOCK_SLEW_PARASITICS=placement CLOCK_SLEW_DIR=$(CLOCK_SLEW_BAD_DIR) \
	    CLOCK_SLEW_MODE=func CLOCK_SLEW_CORNER=slow $(OWN_OPENROAD) scripts/clock_slew.tcl, \
	    clock tree pins over 0.250 ns)
	@pin=$$(sed -n 's/^far_sink: \([^ ]*\) moved.*/\1/p' $(CLOCK_SLEW_BAD_DIR)/far_sink.log); \
	grep -F -- "$$pin" $(OWN_BAD_DIR)/clock_slew_far_sink.log || { \
	    echo "clock_slew_far_sink did not list the moved pin $$pin"; exit 1; }
