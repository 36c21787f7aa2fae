# ==============================================================================
# speed_eco.mk   Release 1.5, the 770 ps grade with the ageing mends
# ==============================================================================

# Release 1.5 lays out the RTL of 1.4 with eco/speed_eco_rtl.patch applied
# after the patches of 1.1 and 1.3, anew, by the flow of 1.4. Its constraints
# are the grade's with a 10% margin on the SRAM setup and hold checks
# (constraints/flt_speed_eco_*.sdc). A last stage on the routed database,
# 10_port_swap, moves the cells of paths from the input ports one threshold
# step faster where the layout tool's timer leaves them short of sign-off's.
SPEED_ECO_DIR     := build/speed_eco
SPEED_ECO_SRC     := $(SPEED_ECO_DIR)/src
SPEED_ECO_PATCHES := $(ECO2_PATCHES) eco/speed_eco_rtl.patch eco/speed_eco_tb.patch
SPEED_ECO_FINAL   := 10_port_swap
SPEED_ECO_TARGET  ?=
SPEED_ECO_SDC     := FLOW_SDC_FILE=constraints/flt_speed_eco_flow.sdc FUNC_SDC_FILE=constraints/flt_speed_eco_func.sdc \
                     FLOW_SDC_EXTRA="constraints/flt_speed_flow.sdc constraints/flt_speed_func.sdc constraints/flt_sram_checks.sdc"
SPEED_ECO_COPY     = RTL_LIST=$(SPEED_ECO_SRC)/rtl/files.f TB_RTL_LIST=$(SPEED_ECO_SRC)/rtl/files.f DESIGN_JSON=$(SPEED_ECO_SRC)/design.json \
                     TB_FILES="$(SPEED_ECO_SRC)/tb/flt_model.sv $(SPEED_ECO_SRC)/tb/flt_tb.sv" $(SPEED_ECO_SDC)
SPEED_ECO_MAKE     = $(MAKE) --no-print-directory BUILD=$(SPEED_ECO_DIR) $(SPEED_ECO_COPY) \
                     FINAL_STAGE=$(SPEED_ECO_FINAL) FINAL_GDS=$(SPEED_ECO_DIR)/pnr/flt_speed_eco.gds \
                     PLACE_STAGE=flow/speed_eco/3_place.tcl \
                     PLACE_SCRIPTS="flow/speed_eco/3_place.tcl flow/speed_eco/event_region.tcl $(AREA_PLACE) flow/area/settings.tcl flow/scan_stitch.tcl" \
                     CTS_STAGE=$(AREA_CTS) CTS_SCRIPTS="$(AREA_CTS) flow/area/settings.tcl flow/area/scan_by_leaf.tcl" \
                     FINISH_ROUND1_SPEF=$(SPEED_ECO_DIR)/pnr/7_finish_m7.spef FINISH_ROUND1_SDC=constraints/flt_speed_eco_func.sdc ECO_ROUND_ENV="ECO_SETUP_MARGIN=$(SPEED_SETUP_MARGIN) ECO_PARASITICS_FIRST=1" \
                     VIEW_EXTRA=$(SPEED_ECO_DIR)/pnr/views/scan_order.txt=scripts/trace_scan_chains.tcl \
                     LATENCY_WORKLOAD="$(SPEED_WORKLOAD)"

.PHONY: speed-eco speed-eco-source speed-eco-layout speed-eco-views speed-eco-run speed-eco-checks speed-eco-cell-classes
.PHONY: speed-eco-slack-classes test-speed-eco-cell-classes test-speed-eco-latency-workload test-speed-eco-slack-classes
.PHONY: speed-eco-bench-1.4 test-speed-eco-bench-1.4 speed-eco-release-checks speed-eco-release-signoff speed-eco-ci

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
speed-eco-source: $(SPEED_ECO_SRC)/design.json

$(SPEED_ECO_SRC)/design.json: $(SPEED_ECO_PATCHES) design.json rtl/files.f $(RTL_FILES) tb/flt_model.sv tb/flt_tb.sv scripts/speed_eco.mk
	@rm -rf $(SPEED_ECO_SRC) && mkdir -p $(SPEED_ECO_SRC)
	@cp -r rtl tb design.json $(SPEED_ECO_SRC)/
	@for patch in $(SPEED_ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(SPEED_ECO_SRC) < $$patch || exit 1; done
	@sed -i 's|^rtl/|$(SPEED_ECO_SRC)/rtl/|' $(SPEED_ECO_SRC)/rtl/files.f
	@sed -i -e 's|"rtl/|"$(SPEED_ECO_SRC)/rtl/|' -e 's|"tb/|"$(SPEED_ECO_SRC)/tb/|' -e 's|"rtl"|"$(SPEED_ECO_SRC)/rtl"|' \
	    -e 's|"period_ns": 0.84|"period_ns": $(SPEED_PERIOD)|' -e 's|"target_ns": 0.84|"target_ns": $(SPEED_PERIOD)|' \
	    -e 's|"constraints/flt_func.sdc"|"constraints/flt_speed_eco_func.sdc"|' $(SPEED_ECO_SRC)/design.json
	@grep -q '"period_ns": $(SPEED_PERIOD),' $(SPEED_ECO_SRC)/design.json || { echo "speed-eco: no period in the design description"; exit 1; }
	@echo "speed-eco: $(SPEED_ECO_PATCHES) applied to a copy in $(SPEED_ECO_SRC), clock $(SPEED_PERIOD) ns"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
speed-eco: speed-eco-layout speed-eco-views

speed-eco-layout: speed-eco-source
	$(SPEED_ECO_MAKE) $(SPEED_ECO_DIR)/pnr/9_eco.odb $(SPEED_ECO_DIR)/pnr/reports/9_eco_timing.txt \
	    $(SPEED_ECO_DIR)/pnr/$(SPEED_ECO_FINAL).odb $(SPEED_ECO_DIR)/pnr/reports/$(SPEED_ECO_FINAL)_timing.txt \
	    $(SPEED_ECO_DIR)/pnr/reports/$(SPEED_ECO_FINAL).png $(SPEED_ECO_DIR)/pnr/flt_speed_eco.gds

# The threshold swap on the routed database of the second repair round.
# These rules serve any build folder, and only the release's names them.
$(STAMP_DIR)/port_swap.sha256: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/9_eco.spef flow/10_port_swap.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PNR_DIR)/10_port_swap.odb: $(STAMP_DIR)/port_swap.sha256
	@mkdir -p $(PNR_DIR)/logs
	SWAP_FROM=9_eco SWAP_TO=10_port_swap $(RUN_LAYOUT) flow/10_port_swap.tcl > $(PNR_DIR)/logs/10_port_swap.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/logs/10_port_swap.log; exit 1)

$(PNR_DIR)/10_port_swap.def $(PNR_DIR)/10_port_swap.v: $(PNR_DIR)/10_port_swap.odb ;

$(PNR_DIR)/reports/10_port_swap.png: $(PNR_DIR)/10_port_swap.def flow/picture.tcl
	$(draw)

$(PNR_DIR)/flt_speed_eco.gds: $(PNR_DIR)/10_port_swap.def flow/gds_merge.py
	$(merge_gds)

speed-eco-views: speed-eco-layout
	$(SPEED_ECO_MAKE) views

# Any target of the Makefile in the release's build, such as
# make speed-eco-run SPEED_ECO_TARGET="check-floorplan"
speed-eco-run:
	$(SPEED_ECO_MAKE) $(SPEED_ECO_TARGET)

# ------------------------------------------------------------------------------
# Checks of 1.5
# ------------------------------------------------------------------------------
speed-eco-checks: speed-eco-layout
	@status=0; \
	$(SPEED_ECO_MAKE) checks EQ_STAGE=$(SPEED_ECO_FINAL) SCAN_STAGE=$(SPEED_ECO_FINAL) LATENCY_STAGE=$(SPEED_ECO_FINAL) \
	    TARGET_LAYOUT=$(SPEED_ECO_DIR)/pnr/$(SPEED_ECO_FINAL).odb SKEW_DB=$(SPEED_ECO_DIR)/pnr/$(SPEED_ECO_FINAL).odb || status=1; \
	$(SPEED_ECO_MAKE) check-floorplan || status=1; \
	$(SPEED_ECO_MAKE) check-views || status=1; \
	$(MAKE) --no-print-directory speed-eco-cell-classes || status=1; \
	$(SPEED_ECO_MAKE) m7-aggressors M7_LAYOUT=$(SPEED_ECO_DIR)/pnr/$(SPEED_ECO_FINAL).odb || status=1; \
	exit $$status

speed-eco-cell-classes:
	$(SPEED_ECO_MAKE) cell-classes CLASS_STAGE=$(SPEED_ECO_FINAL) CLASS_LIMITS="$(SPEED_CLASS_LIMITS)"

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------
SPEED_ECO_CASE_DIR := $(SPEED_ECO_DIR)/records/tests
SPEED_ECO_SIGNOFF_DIR ?= $(BUILD)/signoff_speed_eco

# The runs of the mended faults must fail on the RTL of 1.4, each with its
# own message, and pass on that of 1.5 (the bench of make speed-eco-ci and
# of sign-off).
SPEED_ECO_MENDED_RUNS := ageingwrite ageingoff heldhit
SPEED_ECO_BENCH_14    := $(SPEED_ECO_DIR)/records/bench_1.4

test-speed-eco-bench-1.4: speed-eco-source speed-source
	@mkdir -p $(SPEED_ECO_CASE_DIR)
	@for run in $(SPEED_ECO_MENDED_RUNS); do \
	    if $(MAKE) --no-print-directory BUILD=$(SPEED_ECO_BENCH_14) RTL_LIST=$(SPEED_SRC)/rtl/files.f TB_RTL_LIST=$(SPEED_SRC)/rtl/files.f \
	            DESIGN_JSON=$(SPEED_ECO_SRC)/design.json TB_FILES="$(SPEED_ECO_SRC)/tb/flt_model.sv $(SPEED_ECO_SRC)/tb/flt_tb.sv" \
	            bench-one TEST=$$run > $(SPEED_ECO_CASE_DIR)/bench_1.4_$$run.log 2>&1; then \
	        echo "run $$run passed on the RTL of 1.4"; exit 1; fi; \
	    grep -m 1 "^BENCH FAIL $$run: " $(SPEED_ECO_CASE_DIR)/bench_1.4_$$run.log \
	        || { echo "run $$run failed on the RTL of 1.4 for another reason"; tail -5 $(SPEED_ECO_CASE_DIR)/bench_1.4_$$run.log; exit 1; }; \
	done
	@echo "the runs $(SPEED_ECO_MENDED_RUNS) fail on the RTL of 1.4, as they must"

test-speed-eco-cell-classes:
	$(MAKE) --no-print-directory test-speed-cell-classes SPEED_DIR=$(SPEED_ECO_DIR) SPEED_FINAL=$(SPEED_ECO_FINAL) SPEED_MAKE='$(SPEED_ECO_MAKE)'

test-speed-eco-latency-workload:
	$(MAKE) --no-print-directory test-latency-workload SPEED_DIR=$(SPEED_ECO_DIR) SPEED_FINAL=$(SPEED_ECO_FINAL)

speed-eco-slack-classes:
	$(MAKE) --no-print-directory speed-slack-classes SPEED_DIR=$(SPEED_ECO_DIR) SPEED_SIGNOFF_DIR=$(SPEED_ECO_SIGNOFF_DIR)

test-speed-eco-slack-classes:
	$(MAKE) --no-print-directory test-slack-classes SPEED_DIR=$(SPEED_ECO_DIR) SPEED_SIGNOFF_DIR=$(SPEED_ECO_SIGNOFF_DIR)

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------
# The layout, its views and every own check with its failing case
speed-eco-release-checks:
	@status=0; \
	$(MAKE) --no-print-directory speed-eco || exit 1; \
	$(MAKE) --no-print-directory speed-eco-checks || status=1; \
	$(MAKE) --no-print-directory test-speed-eco-cell-classes || status=1; \
	$(MAKE) --no-print-directory test-speed-eco-latency-workload || status=1; \
	$(MAKE) --no-print-directory test-speed-eco-bench-1.4 || status=1; \
	exit $$status

# The sign-off run, then the class table of its endpoints and its failing
# case. The frozen start is 1.4's final layout.
SPEED_ECO_SIGNOFF_FLAGS ?= --release
speed-eco-release-signoff:
	@status=0; \
	$(MAKE) --no-print-directory speed-eco || exit 1; \
	signoff run signoff/flt_speed_eco.toml $(SPEED_ECO_SIGNOFF_FLAGS) --out $(SPEED_ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory speed-eco-slack-classes || status=1; \
	$(MAKE) --no-print-directory test-speed-eco-slack-classes || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The release's lock, design and bench checks, the new runs failing on the
# RTL of 1.4, its synthesis with the equivalence of the netlist, and the
# early sign-off of its constraints on that netlist.
speed-eco-ci: speed-eco-source
	signoff run signoff/flt_speed_eco.toml --only lock,design,bench --out $(BUILD)/signoff_speed_eco_ci
	$(MAKE) --no-print-directory test-speed-eco-bench-1.4
	$(SPEED_ECO_MAKE) synth
	$(SPEED_ECO_MAKE) equivalence EQ_NETLIST=$(SPEED_ECO_DIR)/syn/flt_synth.v EQ_DIR=$(SPEED_ECO_DIR)/checks/equivalence_synth
	signoff run signoff/flt_speed_eco.toml --early $(SPEED_ECO_DIR)/syn/flt_synth.v --out $(BUILD)/signoff_speed_eco_early
