# ==============================================================================
# records.mk   Cell classes and worst sign-off paths
# ==============================================================================

RECORD_DIR      := $(BUILD)/records
RECORD_TEST_DIR := $(RECORD_DIR)/tests

.PHONY: cell-classes test-cell-classes worst-paths test-worst-paths correlation

# ------------------------------------------------------------------------------
# Placed cells by class
# ------------------------------------------------------------------------------
# The layout is not a prerequisite, so that the target never starts a stage of
# the flow. The script fails on a missing layout, netlist or stage summary.
CLASS_STAGE  ?= $(FINAL_STAGE)
CLASS_LAYOUT ?= $(PNR_DIR)/$(CLASS_STAGE).odb
CLASS_REPORT ?= $(PNR_DIR)/reports/cell_classes.txt
CLASS_LOG    ?= $(RECORD_DIR)/cell_classes.log
CLASS_SCRIPT ?= scripts/cell_classes.tcl

CLASS_LIMITS  ?=
CLASS_SUMMARY ?=

cell-classes: $(CLASS_SCRIPT)
	@mkdir -p $(dir $(CLASS_REPORT)) $(dir $(CLASS_LOG))
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_LAYOUT=$(CLASS_LAYOUT) CLASS_REPORT=$(CLASS_REPORT) CLASS_LIMITS="$(CLASS_LIMITS)" CLASS_SUMMARY=$(CLASS_SUMMARY) \
	    $(RUN_LAYOUT) $(CLASS_SCRIPT) > $(CLASS_LOG) 2>&1; \
	status=$$?; \
	grep -vE $(LAYOUT_NOISE) $(CLASS_LOG); \
	exit $$status

# The count must fail on a layout with a buffer that no class names, and when
# one class is taken out of the script.
test-cell-classes: scripts/cell_classes.tcl tests/cases/stray_cell.tcl
	@mkdir -p $(RECORD_TEST_DIR)
	CASE_IN=$(CLASS_LAYOUT) CASE_OUT=$(RECORD_TEST_DIR)/stray_cell.odb $(RUN_LAYOUT) tests/cases/stray_cell.tcl \
	    > $(RECORD_TEST_DIR)/stray_cell.log 2>&1 || (tail -20 $(RECORD_TEST_DIR)/stray_cell.log; exit 1)
	@if $(MAKE) --no-print-directory cell-classes CLASS_LAYOUT=$(RECORD_TEST_DIR)/stray_cell.odb \
	        CLASS_REPORT=$(RECORD_TEST_DIR)/stray_cell.txt CLASS_LOG=$(RECORD_TEST_DIR)/stray_cell_classes.log \
	        > $(RECORD_TEST_DIR)/stray_cell_make.log 2>&1; then \
	    echo "cell-classes passed a layout with a buffer of no class"; exit 1; fi
	@grep -q 'instances in no class: 1,' $(RECORD_TEST_DIR)/stray_cell_make.log \
	    && grep -q 'spare_buffer_0 (BUFx2_ASAP7_75t_R)' $(RECORD_TEST_DIR)/stray_cell_make.log \
	    || (echo "cell-classes failed for another reason"; tail -20 $(RECORD_TEST_DIR)/stray_cell_make.log; exit 1)
	@grep -A1 'in no class' $(RECORD_TEST_DIR)/stray_cell_make.log
	@echo "cell-classes fails on a layout with a buffer of no class, as it must"
	sed '/^ *hold_other /d' scripts/cell_classes.tcl > $(RECORD_TEST_DIR)/no_hold_other.tcl
	@if $(MAKE) --no-print-directory cell-classes CLASS_SCRIPT=$(RECORD_TEST_DIR)/no_hold_other.tcl \
	        CLASS_REPORT=$(RECORD_TEST_DIR)/no_hold_other.txt CLASS_LOG=$(RECORD_TEST_DIR)/no_hold_other_classes.log \
	        > $(RECORD_TEST_DIR)/no_hold_other_make.log 2>&1; then \
	    echo "cell-classes passed with the class of other hold buffers taken out"; exit 1; fi
	@grep -qE '^    hold[0-9]+ \(BUF' $(RECORD_TEST_DIR)/no_hold_other_make.log \
	    || (echo "cell-classes failed for another reason"; tail -20 $(RECORD_TEST_DIR)/no_hold_other_make.log; exit 1)
	@grep -A1 'in no class' $(RECORD_TEST_DIR)/no_hold_other_make.log
	@echo "cell-classes fails with the class of other hold buffers taken out, as it must"

# ------------------------------------------------------------------------------
# Worst sign-off paths
# ------------------------------------------------------------------------------
SIGNOFF_DIR ?= $(BUILD)/signoff
WORST_PATHS ?= $(RECORD_DIR)/worst_paths.txt

worst-paths: scripts/worst_paths.py
	@mkdir -p $(dir $(WORST_PATHS))
	python3 scripts/worst_paths.py $(SIGNOFF_DIR) $(WORST_PATHS)
	@cat $(WORST_PATHS)

# The record must fail on a run without the shift hold report, and on a setup
# report with a line of an unknown form.
define worst_paths_case
	python3 tests/cases/signoff_timing_copy.py $(SIGNOFF_DIR) $(RECORD_TEST_DIR)/$(1) $(2)
	@if python3 scripts/worst_paths.py $(RECORD_TEST_DIR)/$(1) $(RECORD_TEST_DIR)/$(1).txt \
	        > $(RECORD_TEST_DIR)/$(1).log 2>&1; then \
	    echo "worst-paths passed $(3)"; exit 1; fi
	@grep -q '$(4)' $(RECORD_TEST_DIR)/$(1).log \
	    || (echo "worst-paths failed for another reason"; cat $(RECORD_TEST_DIR)/$(1).log; exit 1)
	@cat $(RECORD_TEST_DIR)/$(1).log
	@echo "worst-paths fails on $(3), as it must"
endef

test-worst-paths: scripts/worst_paths.py tests/cases/signoff_timing_copy.py
	@mkdir -p $(RECORD_TEST_DIR)
	$(call worst_paths_case,no_shift_hold,--drop shift/FF/hold.rpt,a run without the shift hold report,missing file .*shift/FF/hold.rpt)
	$(call worst_paths_case,reworded_setup,--reword func/SS/setup.rpt,a setup report with an unknown line,setup.rpt:[0-9]*: unparsed line)

# ------------------------------------------------------------------------------
# Correlation with sign-off
# ------------------------------------------------------------------------------
# Sign-off's ten worst setup (SS) and hold (FF) ends of the functional mode,
# timed in the flow's session on the final layout with its own SPEF.
CORRELATION_DB   ?= $(PNR_DIR)/$(FINAL_STAGE).odb
CORRELATION_SPEF ?= $(PNR_DIR)/$(FINAL_STAGE).spef

correlation:
	@mkdir -p $(RECORD_DIR)
	@for side in setup hold; do \
	    CORRELATION_SIDE=$$side CORRELATION_DB=$(CORRELATION_DB) CORRELATION_SPEF=$(CORRELATION_SPEF) \
	    CORRELATION_SIGNOFF=$(SIGNOFF_DIR) CORRELATION_OUT=$(RECORD_DIR)/correlation_$$side.txt \
	    $(RUN_LAYOUT) scripts/correlation.tcl > $(RECORD_DIR)/correlation_$$side.log 2>&1 \
	    || { tail -20 $(RECORD_DIR)/correlation_$$side.log; exit 1; }; \
	    cat $(RECORD_DIR)/correlation_$$side.txt; \
	done
