# ==============================================================================
# speed.mk   Release 1.4, the 770 ps speed grade of the 1.3 function
# ==============================================================================

# The grade lays out the RTL of 1.3 (the copy with the patches of 1.1 and 1.3
# applied, and those of SPEED_PATCHES after them) anew, at 770 ps, in a build
# folder of its own. Its design description is 1.3's with the grade's clock,
# so that the bench runs at 770 ps. The flow's and functional mode's
# constraints are the grade's (constraints/flt_speed_*.sdc); shift mode is
# 1.3's.
SPEED_DIR     := build/speed
SPEED_SRC     := $(SPEED_DIR)/src
SPEED_PATCHES := $(ECO2_PATCHES)
SPEED_PERIOD  := 0.77
SPEED_FINAL   := 9_eco
SPEED_TARGET  ?=
SPEED_SDC     := FLOW_SDC_FILE=constraints/flt_speed_flow.sdc FUNC_SDC_FILE=constraints/flt_speed_func.sdc
SPEED_COPY     = RTL_LIST=$(SPEED_SRC)/rtl/files.f TB_RTL_LIST=$(SPEED_SRC)/rtl/files.f DESIGN_JSON=$(SPEED_SRC)/design.json \
                 TB_FILES="$(SPEED_SRC)/tb/flt_model.sv $(SPEED_SRC)/tb/flt_tb.sv" $(SPEED_SDC)

# The grade's layout is the 1.2 flow whose first repair round repairs setup on
# the extraction of 7_finish with the top level's M7 wires beside it, to
# SPEED_SETUP_MARGIN, as 1.3's first round does on its patch.
SPEED_SETUP_MARGIN := 10
SPEED_MAKE     = $(MAKE) --no-print-directory BUILD=$(SPEED_DIR) $(SPEED_COPY) \
                 FINAL_STAGE=$(SPEED_FINAL) FINAL_GDS=$(SPEED_DIR)/pnr/flt_eco.gds \
                 PLACE_STAGE=$(AREA_PLACE) PLACE_SCRIPTS="$(AREA_PLACE) flow/area/settings.tcl flow/scan_stitch.tcl" \
                 CTS_STAGE=$(AREA_CTS) CTS_SCRIPTS="$(AREA_CTS) flow/area/settings.tcl flow/area/scan_by_leaf.tcl" \
                 FINISH_ROUND1_SPEF=$(SPEED_DIR)/pnr/7_finish_m7.spef ECO_ROUND_ENV="ECO_SETUP_MARGIN=$(SPEED_SETUP_MARGIN) ECO_PARASITICS_FIRST=1" \
                 VIEW_EXTRA=$(SPEED_DIR)/pnr/views/scan_order.txt=scripts/trace_scan_chains.tcl \
                 LATENCY_WORKLOAD="$(SPEED_WORKLOAD)"

# The workload's bars on the routed netlist: 649 M lookups/s and one key in
# eight missed, with no learn dropped.
SPEED_WORKLOAD := 649 12.5

# The baseline of the grade: the copy through the 1.2 flow, with only the
# clock changed.
SPEED_BASE_DIR := build/speed_base
SPEED_BASE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPEED_BASE_DIR) $(SPEED_COPY) \
                  FINAL_STAGE=9_eco FINAL_GDS=$(SPEED_BASE_DIR)/pnr/flt_eco.gds \
                  PLACE_STAGE=$(AREA_PLACE) PLACE_SCRIPTS="$(AREA_PLACE) flow/area/settings.tcl flow/scan_stitch.tcl" \
                  CTS_STAGE=$(AREA_CTS) CTS_SCRIPTS="$(AREA_CTS) flow/area/settings.tcl flow/area/scan_by_leaf.tcl"

.PHONY: speed-release-checks speed-release-signoff speed-ci
.PHONY: speed-checks speed-cell-classes speed-slack-classes test-speed-cell-classes test-latency-workload test-slack-classes
.PHONY: speed speed-source speed-place speed-layout speed-views speed-run speed-baseline speed-baseline-timing speed-base-run

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
speed-source: $(SPEED_SRC)/design.json

$(SPEED_SRC)/design.json: $(SPEED_PATCHES) design.json rtl/files.f $(RTL_FILES) tb/flt_model.sv tb/flt_tb.sv scripts/speed.mk
	@rm -rf $(SPEED_SRC) && mkdir -p $(SPEED_SRC)
	@cp -r rtl tb design.json $(SPEED_SRC)/
	@for patch in $(SPEED_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(SPEED_SRC) < $$patch || exit 1; done
	@sed -i 's|^rtl/|$(SPEED_SRC)/rtl/|' $(SPEED_SRC)/rtl/files.f
	@sed -i -e 's|"rtl/|"$(SPEED_SRC)/rtl/|' -e 's|"tb/|"$(SPEED_SRC)/tb/|' -e 's|"rtl"|"$(SPEED_SRC)/rtl"|' \
	    -e 's|"period_ns": 0.84|"period_ns": $(SPEED_PERIOD)|' -e 's|"target_ns": 0.84|"target_ns": $(SPEED_PERIOD)|' \
	    -e 's|"constraints/flt_func.sdc"|"constraints/flt_speed_func.sdc"|' $(SPEED_SRC)/design.json
	@grep -q '"period_ns": $(SPEED_PERIOD),' $(SPEED_SRC)/design.json || { echo "speed: no period in the design description"; exit 1; }
	@echo "speed: $(SPEED_PATCHES) applied to a copy in $(SPEED_SRC), clock $(SPEED_PERIOD) ns"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
speed: speed-layout speed-views

speed-place: speed-source
	$(SPEED_MAKE) place

speed-layout: speed-source
	$(SPEED_MAKE) eco

speed-views: speed-layout
	$(SPEED_MAKE) views

# The first round's slow corner reads the extraction of 7_finish with the top
# level's M7 wires beside it, their couplings counted M7_SETUP_FACTOR times
# to ground as in the M7 aggressor check (scripts/m7.mk).
ifneq ($(FINISH_ROUND1_SPEF),)
$(STAMP_DIR)/finish_m7.sha256: $(PNR_DIR)/7_finish.odb scripts/m7_aggressors.tcl scripts/m7_spef.py scripts/m7.mk $(FLOW_COMMON) FORCE
	$(update_stamp)

$(FINISH_ROUND1_SPEF): $(STAMP_DIR)/finish_m7.sha256
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	M7_STEP=extract M7_LAYOUT=$(PNR_DIR)/7_finish.odb M7_AGGRESSORS=1 M7_SPEF=$@.coupled \
	    SYN_DIR=$(SYN_DIR) PNR_DIR=$(PNR_DIR) THREADS=$(THREADS) $(RUN_LAYOUT) scripts/m7_aggressors.tcl \
	    > $(PNR_DIR)/logs/7_finish_m7.log 2>&1 || (tail -20 $(PNR_DIR)/logs/7_finish_m7.log; exit 1)
	python3 scripts/m7_spef.py $@.coupled $@ --factor $(M7_SETUP_FACTOR) --summary $(PNR_DIR)/reports/7_finish_m7.txt
	@rm -f $@.coupled
endif

# Any target of the Makefile in the grade's build, such as
# make speed-run SPEED_TARGET="check-floorplan"
speed-run:
	$(SPEED_MAKE) $(SPEED_TARGET)

# ------------------------------------------------------------------------------
# Baseline
# ------------------------------------------------------------------------------
speed-baseline: speed-source
	$(SPEED_BASE_MAKE) eco

# Sign-off's timing of the baseline, in a folder of its own
speed-baseline-timing:
	signoff run signoff/flt_speed.toml --only timing -D layout=$(SPEED_BASE_DIR)/pnr -D netlist=$(SPEED_BASE_DIR)/syn \
	    --out $(BUILD)/signoff_speed_base

# Any target of the Makefile in the baseline's build

speed-base-run:
	$(SPEED_BASE_MAKE) $(SPEED_TARGET)

# ------------------------------------------------------------------------------
# Checks of 1.4
# ------------------------------------------------------------------------------
# The checks of the earlier releases on the final layout, with the grade's
# limits of placed cells and cells on scan links, and its workload bars in
# the latency report.
SPEED_CLASS_LIMITS := placed 52500 hold_scan 600

speed-checks: speed-layout
	@status=0; \
	$(SPEED_MAKE) checks EQ_STAGE=$(SPEED_FINAL) SCAN_STAGE=$(SPEED_FINAL) LATENCY_STAGE=$(SPEED_FINAL) \
	    TARGET_LAYOUT=$(SPEED_DIR)/pnr/$(SPEED_FINAL).odb SKEW_DB=$(SPEED_DIR)/pnr/$(SPEED_FINAL).odb || status=1; \
	$(SPEED_MAKE) check-floorplan || status=1; \
	$(SPEED_MAKE) check-views || status=1; \
	$(MAKE) --no-print-directory speed-cell-classes || status=1; \
	$(SPEED_MAKE) m7-aggressors M7_LAYOUT=$(SPEED_DIR)/pnr/$(SPEED_FINAL).odb || status=1; \
	exit $$status

speed-cell-classes:
	$(SPEED_MAKE) cell-classes CLASS_STAGE=$(SPEED_FINAL) CLASS_LIMITS="$(SPEED_CLASS_LIMITS)"

# Endpoint slack by path class of a sign-off run of the grade
SPEED_SIGNOFF_DIR ?= $(BUILD)/signoff_speed

speed-slack-classes: scripts/slack_classes.py
	@mkdir -p $(SPEED_DIR)/records
	python3 scripts/slack_classes.py $(SPEED_SIGNOFF_DIR) $(SPEED_DIR)/records/slack_classes.txt
	@cat $(SPEED_DIR)/records/slack_classes.txt

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------
SPEED_CASE_DIR := $(SPEED_DIR)/records/tests

# The grade's cell limits must fail on a layout with 800 hold buffers on one
# scan link.
test-speed-cell-classes: tests/cases/scan_link_buffers.tcl scripts/cell_classes.tcl
	@mkdir -p $(SPEED_CASE_DIR)
	CASE_IN=$(SPEED_DIR)/pnr/$(SPEED_FINAL).odb CASE_OUT=$(SPEED_CASE_DIR)/scan_link_buffers.odb \
	    CASE_SUMMARY_IN=$(SPEED_DIR)/pnr/reports/$(SPEED_FINAL)_timing.txt CASE_SUMMARY_OUT=$(SPEED_CASE_DIR)/scan_link_buffers_timing.txt \
	    $(RUN_LAYOUT) tests/cases/scan_link_buffers.tcl > $(SPEED_CASE_DIR)/scan_link_buffers.log 2>&1 \
	    || (tail -20 $(SPEED_CASE_DIR)/scan_link_buffers.log; exit 1)
	@if $(SPEED_MAKE) cell-classes CLASS_LAYOUT=$(SPEED_CASE_DIR)/scan_link_buffers.odb \
	        CLASS_SUMMARY=$(SPEED_CASE_DIR)/scan_link_buffers_timing.txt CLASS_LIMITS="$(SPEED_CLASS_LIMITS)" \
	        CLASS_REPORT=$(SPEED_CASE_DIR)/scan_link_buffers.txt CLASS_LOG=$(SPEED_CASE_DIR)/scan_link_buffers_classes.log \
	        > $(SPEED_CASE_DIR)/scan_link_buffers_make.log 2>&1; then \
	    echo "cell-classes passed a layout with 800 hold buffers on a scan link"; exit 1; fi
	@grep -q 'cells over their limit: .*cells on scan links: [0-9]*, limit 600' $(SPEED_CASE_DIR)/scan_link_buffers_make.log \
	    || (echo "cell-classes failed for another reason"; tail -20 $(SPEED_CASE_DIR)/scan_link_buffers_make.log; exit 1)
	@echo "cell-classes fails with the grade's limits on a layout with 800 hold buffers on a scan link, as it must"

# The latency report must fail on the grade's routed run when the rate bar
# is raised to 700 M lookups/s.
test-latency-workload: scripts/latency_report.tcl
	@mkdir -p $(SPEED_CASE_DIR)
	@if LATENCY_WORKLOAD="700 12.5" tclsh scripts/latency_report.tcl $(SPEED_DIR)/checks/latency/$(SPEED_FINAL)/bench.log \
	        $(SPEED_CASE_DIR)/latency_700.txt $(SPEED_DIR)/checks/netlist/$(SPEED_FINAL).v > $(SPEED_CASE_DIR)/latency_700.log 2>&1; then \
	    echo "latency-report passed a run below the lookup rate bar"; exit 1; fi
	@grep -q 'lookup_mlps [0-9.]*, min 700' $(SPEED_CASE_DIR)/latency_700.log \
	    || (echo "latency-report failed for another reason"; tail -20 $(SPEED_CASE_DIR)/latency_700.log; exit 1)
	@echo "latency-report fails on a run below the lookup rate bar, as it must"

# The class table must stop on an endpoint line of an unknown form.
test-slack-classes: scripts/slack_classes.py tests/cases/reword_line.py
	@mkdir -p $(SPEED_CASE_DIR)/slack_reworded/timing/func/SS
	python3 tests/cases/reword_line.py $(SPEED_SIGNOFF_DIR)/timing/func/SS/sta.tsv $(SPEED_CASE_DIR)/slack_reworded/timing/func/SS/sta.tsv
	@if python3 scripts/slack_classes.py $(SPEED_CASE_DIR)/slack_reworded $(SPEED_CASE_DIR)/slack_reworded.txt \
	        > $(SPEED_CASE_DIR)/slack_reworded.log 2>&1; then \
	    echo "slack_classes passed a table with a reworded line"; exit 1; fi
	@grep -q 'unparsed line' $(SPEED_CASE_DIR)/slack_reworded.log \
	    || (echo "slack_classes failed for another reason"; cat $(SPEED_CASE_DIR)/slack_reworded.log; exit 1)
	@echo "slack_classes fails on a table with a reworded line, as it must"

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------
# The layout, its views and every own check with its failing case
speed-release-checks:
	@status=0; \
	$(MAKE) --no-print-directory speed || exit 1; \
	$(MAKE) --no-print-directory speed-checks || status=1; \
	$(MAKE) --no-print-directory test-speed-cell-classes || status=1; \
	$(MAKE) --no-print-directory test-latency-workload || status=1; \
	exit $$status

# The sign-off run, then the class table of its endpoints and its failing case
speed-release-signoff:
	@status=0; \
	$(MAKE) --no-print-directory speed || exit 1; \
	signoff run signoff/flt_speed.toml $(SPEED_SIGNOFF_FLAGS) --out $(SPEED_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory speed-slack-classes || status=1; \
	$(MAKE) --no-print-directory test-slack-classes || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The grade's lock, design and bench checks, its synthesis with the
# equivalence of the netlist, and the early sign-off of its constraints on
# that netlist. CI builds no 1.3 layout, so the frozen outline and pins are
# judged by make signoff.
speed-ci: speed-source
	signoff run signoff/flt_speed.toml --only lock,design,bench --out $(BUILD)/signoff_speed_ci
	$(SPEED_MAKE) synth
	$(SPEED_MAKE) equivalence EQ_NETLIST=$(SPEED_DIR)/syn/flt_synth.v EQ_DIR=$(SPEED_DIR)/checks/equivalence_synth
	signoff run signoff/flt_speed.toml --early $(SPEED_DIR)/syn/flt_synth.v --out $(BUILD)/signoff_speed_early
