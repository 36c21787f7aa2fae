# ==============================================================================
# views.mk   Hand-off views read back into a top-level netlist
# ==============================================================================

# ------------------------------------------------------------------------------
# Views and the layout they were written from
# ------------------------------------------------------------------------------
VIEWS_DIR         ?= $(PNR_DIR)/views
VIEWS_LEF         ?= $(VIEWS_DIR)/flt.lef
VIEWS_SDC         ?= $(VIEWS_DIR)/flt.sdc
VIEWS_LIB_slow    ?= $(VIEWS_DIR)/flt_slow.lib
VIEWS_LIB_typical ?= $(VIEWS_DIR)/flt_typical.lib
VIEWS_LIB_fast    ?= $(VIEWS_DIR)/flt_fast.lib
VIEWS_STAGE       ?= $(or $(FINAL_STAGE),9_eco)
VIEWS_NETLIST     ?= $(PNR_DIR)/$(VIEWS_STAGE).v
VIEWS_SPEF        ?= $(PNR_DIR)/$(VIEWS_STAGE).spef

VIEWS_CORNERS  := slow typical fast
VIEWS_OUT      ?= $(BUILD)/checks/views
VIEWS_TEST_DIR := $(BUILD)/checks/views_tests
VIEWS_THREADS  := 4
VIEWS_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# A top-level register of the kit's RVT flip-flops on each port
VIEWS_REGISTER := DFFHQNx2_ASAP7_75t_R

VIEWS_INPUTS = $(VIEWS_LEF) $(VIEWS_SDC) $(VIEWS_NETLIST) $(VIEWS_SPEF) \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIB_$(corner)))

.PHONY: check-views test-check-views pin-table

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# The views are not prerequisites, so that the check never starts a stage of
# the flow; a missing one stops it instead. Every step runs, so that the report
# is whole, and the target fails at the end if any step failed. The pin table
# of the abstract (pins.rst) is written beside the report.
define views_step
	VIEWS_STEP=$(2) VIEWS_CORNER=$(1) VIEWS_LIB=$(VIEWS_LIB_$(1)) VIEWS_OUT=$(VIEWS_OUT) \
	    VIEWS_TOP=$(VIEWS_OUT)/flt_views_top.v VIEWS_LEF=$(VIEWS_LEF) VIEWS_SDC=$(VIEWS_SDC) \
	    VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF) CHECK_THREADS=$(VIEWS_THREADS) \
	    $(RUN_LAYOUT) scripts/check_views.tcl > $(VIEWS_OUT)/$(2)_$(1).log 2>&1 || status=1;
endef

check-views: scripts/check_views.tcl scripts/check_views_lef.py scripts/pin_table.py
	@for view in $(VIEWS_INPUTS); do test -f $$view || { echo "no view $$view"; exit 1; }; done
	@rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	@python3 scripts/check_views_lef.py --netlist $(VIEWS_OUT)/flt_views_top.v --register $(VIEWS_REGISTER)
	@status=0; \
	python3 scripts/check_views_lef.py $(VIEWS_LEF) --tech-lef $(VIEWS_TECH_LEF) --settings flow/settings.tcl \
	    > $(VIEWS_OUT)/lef.rpt 2>&1 || status=1; \
	python3 scripts/pin_table.py $(VIEWS_LEF) $(VIEWS_OUT)/pins.rst >> $(VIEWS_OUT)/lef.rpt 2>&1 || status=1; \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach step,clock model netlist,$(call views_step,$(corner),$(step)))) \
	{ \
	    echo "Views check of $(VIEWS_LEF), $(VIEWS_SDC) and the models of $(VIEWS_CORNERS)"; \
	    echo "against $(VIEWS_NETLIST) and $(VIEWS_SPEF)"; \
	    echo ""; \
	    cat $(VIEWS_OUT)/lef.rpt; \
	    for corner in $(VIEWS_CORNERS); do \
	        echo ""; \
	        grep -vE $(LAYOUT_NOISE) $(VIEWS_OUT)/clock_$$corner.log || true; \
	        for step in model netlist; do \
	            echo ""; \
	            if [ -f $(VIEWS_OUT)/$${step}_$$corner.rpt ]; then cat $(VIEWS_OUT)/$${step}_$$corner.rpt; \
	            else echo "VIEWS $$step $$corner did not finish:"; grep -vE $(LAYOUT_NOISE) $(VIEWS_OUT)/$${step}_$$corner.log | tail -3; fi; \
	        done; \
	    done; \
	    echo ""; \
	    if [ $$status -eq 0 ]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; fi; \
	} > $(VIEWS_OUT)/report.txt; \
	cat $(VIEWS_OUT)/report.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------
# The check must fail on an abstract with one reserved M7 track covered by an
# added obstruction, and on a slow model with the setup arc of one pin removed.
test-check-views:
	@rm -rf $(VIEWS_TEST_DIR) && mkdir -p $(VIEWS_TEST_DIR)
	tclsh tests/cases/views_track_covered.tcl $(VIEWS_LEF) $(VIEWS_TEST_DIR)/track_covered.lef
	@if $(MAKE) --no-print-directory check-views VIEWS_LEF=$(VIEWS_TEST_DIR)/track_covered.lef \
	        VIEWS_OUT=$(VIEWS_TEST_DIR)/track_covered > $(VIEWS_TEST_DIR)/track_covered.log 2>&1; then \
	    echo "check-views passed an abstract with a reserved M7 track covered"; exit 1; fi
	@grep -q 'covers the reserved track at x' $(VIEWS_TEST_DIR)/track_covered/report.txt \
	    || (echo "check-views failed for another reason"; tail -30 $(VIEWS_TEST_DIR)/track_covered.log; exit 1)
	@grep -E 'MISS|covers the reserved|^VIEWS' $(VIEWS_TEST_DIR)/track_covered/report.txt
	@echo "check-views fails on an abstract with a reserved M7 track covered, as it must"
	tclsh tests/cases/views_arc_removed.tcl $(VIEWS_LIB_slow) $(VIEWS_TEST_DIR)/arc_removed_slow.lib
	@if $(MAKE) --no-print-directory check-views VIEWS_LIB_slow=$(VIEWS_TEST_DIR)/arc_removed_slow.lib \
	        VIEWS_OUT=$(VIEWS_TEST_DIR)/arc_removed > $(VIEWS_TEST_DIR)/arc_removed.log 2>&1; then \
	    echo "check-views passed a model with a setup arc removed"; exit 1; fi
	@grep -q 'key_data\[5\] has no setup check in the model' $(VIEWS_TEST_DIR)/arc_removed/report.txt \
	    || (echo "check-views failed for another reason"; tail -30 $(VIEWS_TEST_DIR)/arc_removed.log; exit 1)
	@grep -E 'MISS|has no setup|^VIEWS' $(VIEWS_TEST_DIR)/arc_removed/report.txt
	@echo "check-views fails on a model with a setup arc removed, as it must"

# ------------------------------------------------------------------------------
# Pin table of the specification
# ------------------------------------------------------------------------------
# doc/pins.rst is generated from the abstract and committed.
pin-table:
	python3 scripts/pin_table.py $(VIEWS_LEF) doc/pins.rst
