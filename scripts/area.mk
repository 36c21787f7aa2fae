# ==============================================================================
# area.mk   Release 1.2, a new layout of the 1.1 function for area and power
# ==============================================================================

# Release 1.2 lays out the patched copy of the RTL that eco1-source builds for
# 1.1 (eco/*.patch applied) in a build folder of its own, with the 1.0 stages
# except placement and the clock tree, which stand in flow/area/ with the
# release's settings. Every stage runs in a make of its own whose build folder
# is build/area, so the stage rules of the Makefile serve all three releases.
AREA_DIR   := build/area
AREA_FINAL := 9_eco
AREA_PLACE := flow/area/3_place.tcl
AREA_CTS   := flow/area/5_cts.tcl
AREA_MAKE   = $(MAKE) --no-print-directory BUILD=$(AREA_DIR) RTL_LIST=$(ECO1_SRC)/rtl/files.f TB_RTL_LIST=$(ECO1_SRC)/rtl/files.f \
              DESIGN_JSON=$(ECO1_SRC)/design.json TB_FILES="$(ECO1_SRC)/tb/flt_model.sv $(ECO1_SRC)/tb/flt_tb.sv" \
              FINAL_STAGE=$(AREA_FINAL) FINAL_GDS=$(AREA_DIR)/pnr/flt_eco.gds \
              PLACE_STAGE=$(AREA_PLACE) PLACE_SCRIPTS="$(AREA_PLACE) flow/area/settings.tcl flow/scan_stitch.tcl" \
              CTS_STAGE=$(AREA_CTS) CTS_SCRIPTS="$(AREA_CTS) flow/area/settings.tcl flow/area/scan_by_leaf.tcl" \
              VIEW_EXTRA=$(AREA_DIR)/pnr/views/scan_order.txt=scripts/trace_scan_chains.tcl

# The baseline of release 1.2: the same copy through the 1.0 flow unchanged.
AREA_BASE_DIR := build/area_base
AREA_BASE_MAKE = $(MAKE) --no-print-directory BUILD=$(AREA_BASE_DIR) RTL_LIST=$(ECO1_SRC)/rtl/files.f \
                 TB_RTL_LIST=$(ECO1_SRC)/rtl/files.f DESIGN_JSON=$(ECO1_SRC)/design.json \
                 TB_FILES="$(ECO1_SRC)/tb/flt_model.sv $(ECO1_SRC)/tb/flt_tb.sv" \
                 FINAL_STAGE=9_eco FINAL_GDS=$(AREA_BASE_DIR)/pnr/flt_eco.gds

.PHONY: area area-layout area-place area-views area-checks area-baseline area-repair-causes area-ci

area: area-layout area-views

area-place: eco1-source
	$(AREA_MAKE) place

area-layout: eco1-source
	$(AREA_MAKE) eco

area-views: area-layout
	$(AREA_MAKE) views

area-baseline: eco1-source
	$(AREA_BASE_MAKE) eco
	$(AREA_BASE_MAKE) cell-classes CLASS_STAGE=9_eco

# ------------------------------------------------------------------------------
# Setup repair buffers by cause
# ------------------------------------------------------------------------------
# One row for each rebuffer* cell of a layout (REPAIR_BUILD, the baseline by
# default) at its end and in its placement, grouped by scripts/repair_causes.py.
REPAIR_BUILD ?= $(AREA_BASE_DIR)
REPAIR_DIR    = $(REPAIR_BUILD)/records

# A sign-off run folder with a power report, for the power split's case
POWER_RUN ?= $(BUILD)/signoff_area

area-repair-causes: scripts/repair_causes.tcl scripts/repair_causes.py
	@mkdir -p $(REPAIR_DIR)
	REPAIR_DB=$(REPAIR_BUILD)/pnr/9_eco.odb REPAIR_SPEF=$(REPAIR_BUILD)/pnr/9_eco.spef REPAIR_TABLE=$(REPAIR_DIR)/repair_final.txt \
	    SYN_DIR=$(REPAIR_BUILD)/syn PNR_DIR=$(REPAIR_BUILD)/pnr $(RUN_LAYOUT) scripts/repair_causes.tcl > $(REPAIR_DIR)/repair_final.log 2>&1 \
	    || (tail -20 $(REPAIR_DIR)/repair_final.log; exit 1)
	REPAIR_DB=$(REPAIR_BUILD)/pnr/3_place.odb REPAIR_SPEF=none REPAIR_TABLE=$(REPAIR_DIR)/repair_placed.txt \
	    SYN_DIR=$(REPAIR_BUILD)/syn PNR_DIR=$(REPAIR_BUILD)/pnr $(RUN_LAYOUT) scripts/repair_causes.tcl > $(REPAIR_DIR)/repair_placed.log 2>&1 \
	    || (tail -20 $(REPAIR_DIR)/repair_placed.log; exit 1)
	python3 scripts/repair_causes.py $(REPAIR_DIR)/repair_final.txt $(REPAIR_DIR)/repair_placed.txt > $(REPAIR_DIR)/repair_causes.txt
	@cat $(REPAIR_DIR)/repair_causes.txt

# ------------------------------------------------------------------------------
# Checks of 1.2
# ------------------------------------------------------------------------------
# The checks of 1.0 and 1.1 on the final layout, and the cell targets of the
# release: placed cells, and cells on scan links (hold buffers and lock-up
# latches).
AREA_CLASS_LIMITS := placed 49000 hold_scan 600

.PHONY: area-checks area-cell-classes test-area-cell-classes test-area-scan-chains test-area-records area-run area-ci

area-checks: area-layout
	@status=0; \
	$(AREA_MAKE) checks EQ_STAGE=$(AREA_FINAL) SCAN_STAGE=$(AREA_FINAL) LATENCY_STAGE=$(AREA_FINAL) \
	    TARGET_LAYOUT=$(AREA_DIR)/pnr/$(AREA_FINAL).odb SKEW_DB=$(AREA_DIR)/pnr/$(AREA_FINAL).odb || status=1; \
	$(AREA_MAKE) check-floorplan || status=1; \
	$(AREA_MAKE) check-views || status=1; \
	$(MAKE) --no-print-directory area-cell-classes || status=1; \
	$(AREA_MAKE) m7-aggressors M7_LAYOUT=$(AREA_DIR)/pnr/$(AREA_FINAL).odb || status=1; \
	exit $$status

area-cell-classes:
	$(AREA_MAKE) cell-classes CLASS_STAGE=$(AREA_FINAL) CLASS_LIMITS="$(AREA_CLASS_LIMITS)"

# The count must fail on a layout with 800 hold buffers on one scan link.
AREA_CASE_DIR := $(AREA_DIR)/records/tests

test-area-cell-classes: tests/cases/scan_link_buffers.tcl scripts/cell_classes.tcl
	@mkdir -p $(AREA_CASE_DIR)
	CASE_IN=$(AREA_DIR)/pnr/$(AREA_FINAL).odb CASE_OUT=$(AREA_CASE_DIR)/scan_link_buffers.odb \
	    CASE_SUMMARY_IN=$(AREA_DIR)/pnr/reports/$(AREA_FINAL)_timing.txt CASE_SUMMARY_OUT=$(AREA_CASE_DIR)/scan_link_buffers_timing.txt \
	    $(RUN_LAYOUT) tests/cases/scan_link_buffers.tcl > $(AREA_CASE_DIR)/scan_link_buffers.log 2>&1 \
	    || (tail -20 $(AREA_CASE_DIR)/scan_link_buffers.log; exit 1)
	@if $(AREA_MAKE) cell-classes CLASS_LAYOUT=$(AREA_CASE_DIR)/scan_link_buffers.odb \
	        CLASS_SUMMARY=$(AREA_CASE_DIR)/scan_link_buffers_timing.txt CLASS_LIMITS="$(AREA_CLASS_LIMITS)" \
	        CLASS_REPORT=$(AREA_CASE_DIR)/scan_link_buffers.txt CLASS_LOG=$(AREA_CASE_DIR)/scan_link_buffers_classes.log \
	        > $(AREA_CASE_DIR)/scan_link_buffers_make.log 2>&1; then \
	    echo "cell-classes passed a layout with 800 hold buffers on a scan link"; exit 1; fi
	@grep -q 'cells over their limit: placed cells: [0-9]*, limit 49000; cells on scan links: [0-9]*, limit 600' \
	        $(AREA_CASE_DIR)/scan_link_buffers_make.log \
	    || (echo "cell-classes failed for another reason"; tail -20 $(AREA_CASE_DIR)/scan_link_buffers_make.log; exit 1)
	@grep -E '^limit' $(AREA_CASE_DIR)/scan_link_buffers_make.log
	@echo "cell-classes fails on a layout with 800 hold buffers on a scan link, as it must"

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# 1.2 through global placement, the equivalence of its placed netlist and the
# early sign-off of its constraints and taps.
area-ci: area-place
	$(AREA_MAKE) equivalence EQ_STAGE=3_place
	signoff run signoff/flt_area.toml --early $(AREA_DIR)/pnr/3_place.def --out $(BUILD)/signoff_area_early

# Any target of the Makefile in the 1.2 build, such as
# make area-run AREA_TARGET="check-floorplan"
AREA_TARGET ?=

area-run:
	$(AREA_MAKE) $(AREA_TARGET)

# The chain trace must fail on a layout with one scan flop left off its chain.
test-area-scan-chains: tests/cases/flop_off_chain.tcl scripts/trace_scan_chains.tcl
	@mkdir -p $(AREA_CASE_DIR)
	CASE_IN=$(AREA_DIR)/pnr/$(AREA_FINAL).odb CASE_OUT=$(AREA_CASE_DIR)/flop_off_chain.odb \
	    $(RUN_LAYOUT) tests/cases/flop_off_chain.tcl > $(AREA_CASE_DIR)/flop_off_chain.log 2>&1 \
	    || (tail -20 $(AREA_CASE_DIR)/flop_off_chain.log; exit 1)
	@if CHAIN_DB=$(AREA_CASE_DIR)/flop_off_chain.odb CHAIN_TABLE=$(AREA_CASE_DIR)/flop_off_chain_chains.txt \
	        $(RUN_LAYOUT) scripts/trace_scan_chains.tcl > $(AREA_CASE_DIR)/flop_off_chain_trace.log 2>&1; then \
	    echo "the chain trace passed a layout with a scan flop on no chain"; exit 1; fi
	@grep -q '1 scan flops on no chain' $(AREA_CASE_DIR)/flop_off_chain_trace.log \
	    || (echo "the chain trace failed for another reason"; tail -20 $(AREA_CASE_DIR)/flop_off_chain_trace.log; exit 1)
	@grep -E '^(scan flops on a chain|.*on no chain)' $(AREA_CASE_DIR)/flop_off_chain_trace.log
	@echo "the chain trace fails on a layout with a scan flop on no chain, as it must"

# The repair cause table and the power split must stop on a line of an
# unknown form.
test-area-records: tests/cases/reword_line.py scripts/repair_causes.py scripts/power_split.py
	@mkdir -p $(AREA_CASE_DIR)/power_reworded/power
	python3 tests/cases/reword_line.py $(REPAIR_DIR)/repair_final.txt $(AREA_CASE_DIR)/repair_final_reworded.txt
	@if python3 scripts/repair_causes.py $(AREA_CASE_DIR)/repair_final_reworded.txt $(REPAIR_DIR)/repair_placed.txt \
	        > $(AREA_CASE_DIR)/repair_causes_reworded.log 2>&1; then \
	    echo "repair_causes passed a table with a reworded line"; exit 1; fi
	@grep -q 'unparsed line: this line has an unknown form' $(AREA_CASE_DIR)/repair_causes_reworded.log \
	    || (echo "repair_causes failed for another reason"; cat $(AREA_CASE_DIR)/repair_causes_reworded.log; exit 1)
	@echo "repair_causes fails on a table with a reworded line, as it must"
	python3 tests/cases/reword_line.py $(POWER_RUN)/power/instances.tsv $(AREA_CASE_DIR)/power_reworded/power/instances.tsv
	@if python3 scripts/power_split.py $(AREA_CASE_DIR)/power_reworded > $(AREA_CASE_DIR)/power_split_reworded.log 2>&1; then \
	    echo "power_split passed a table with a reworded line"; exit 1; fi
	@grep -q 'unparsed line' $(AREA_CASE_DIR)/power_split_reworded.log \
	    || (echo "power_split failed for another reason"; cat $(AREA_CASE_DIR)/power_split_reworded.log; exit 1)
	@echo "power_split fails on a table with a reworded line, as it must"
