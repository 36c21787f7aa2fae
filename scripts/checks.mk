# ==============================================================================
# checks.mk   Netlist and layout checks, each with its failing case
# ==============================================================================

DESIGN_TOP     ?= flt_top
CHECK_DIR      := $(BUILD)/checks
NETLIST_DIR    := $(CHECK_DIR)/netlist
CHECK_TEST_DIR := $(CHECK_DIR)/tests
CHECK_THREADS  := 4
export CHECK_THREADS

# Newest layout database, and the newest routed one (else the placed one)
NEWEST_STAGE = $(lastword $(foreach stage,3_place 5_cts 6_route 7_finish,$(if $(wildcard $(PNR_DIR)/$(stage).odb),$(stage))))
ROUTED_STAGE = $(lastword $(foreach stage,3_place 6_route 7_finish,$(if $(wildcard $(PNR_DIR)/$(stage).odb),$(stage))))

# Filters the layout tool's chatter from a check's log
LAYOUT_NOISE := '^(\[(INFO|WARNING)|read |generated-by)'

include $(EQUIVALENCE_MK)

.PHONY: checks test-checks scan-shift test-scan-shift latency-report test-latency-report \
        layout-targets test-layout-targets port-skew test-port-skew

checks: equivalence scan-shift latency-report layout-targets port-skew
test-checks: test-equivalence test-scan-shift test-latency-report test-layout-targets test-port-skew \
             test-check-views test-cell-classes test-worst-paths

# ------------------------------------------------------------------------------
# Netlists and scan chains of the layout databases
# ------------------------------------------------------------------------------
$(NETLIST_DIR)/%.v: $(PNR_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(NETLIST_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(RUN_LAYOUT) scripts/write_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(NETLIST_DIR)/%_chains.txt: $(PNR_DIR)/%.odb scripts/trace_scan_chains.tcl
	@mkdir -p $(NETLIST_DIR)
	CHAIN_DB=$< CHAIN_TABLE=$@ $(RUN_LAYOUT) scripts/trace_scan_chains.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

# The kit models only its RVT cells. LVT and SLVT cells have the same
# function, so the simulated copy of a netlist names their RVT twins.
CELL_MODELS  := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS := sim/fakeram_256x128.v sim/fakeram_256x64.v
fold_flavours = sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# SCAN_STAGE=6_route shifts through the routed netlist.
SCAN_STAGE   ?= 3_place
SCAN_NETLIST ?= $(NETLIST_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS  ?= $(NETLIST_DIR)/$(SCAN_STAGE)_chains.txt
SCAN_DIR     ?= $(CHECK_DIR)/scan_shift

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift_tb.sv $(MACRO_MODELS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(call fold_flavours,$(SCAN_NETLIST),$(SCAN_DIR)/netlist.v)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(SCAN_DIR)/netlist.v scripts/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@start=$$(date +%s); \
	$(GATE_SIM) -f $(SCAN_DIR)/files.f --top scan_shift_tb +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	status=$$?; \
	echo "$(SCAN_NETLIST), chains traced in $(SCAN_CHAINS)"; \
	grep -E '^(chain |\s+[0-9]+ |FIGURE |SCAN SHIFT )' $(SCAN_DIR)/scan_shift.log || tail -20 $(SCAN_DIR)/scan_shift.log; \
	echo "simulation $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# The check must fail on a netlist with one chain cut. The failing cases run
# in an inner make that names no file the flow builds, so that it never
# starts a stage of its own.
test-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECK_TEST_DIR)
	tclsh tests/cases/cut_scan_chain.tcl $(SCAN_NETLIST) $(CHECK_TEST_DIR)/cut_chain.v
	@cp $(SCAN_CHAINS) $(CHECK_TEST_DIR)/cut_chain_chains.txt
	@if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(CHECK_TEST_DIR)/cut_chain.v \
	        SCAN_CHAINS=$(CHECK_TEST_DIR)/cut_chain_chains.txt SCAN_DIR=$(CHECK_TEST_DIR)/scan_shift \
	        > $(CHECK_TEST_DIR)/scan_shift.log 2>&1; then \
	    echo "scan-shift passed a netlist with a cut chain"; exit 1; fi
	@grep -qx 'FIGURE scan_chains_ok 15' $(CHECK_TEST_DIR)/scan_shift.log \
	    || (echo "scan-shift failed for another reason"; tail -30 $(CHECK_TEST_DIR)/scan_shift.log; exit 1)
	@grep -E '^(chain |\s+[0-9]+ |FIGURE )' $(CHECK_TEST_DIR)/scan_shift.log
	@echo "scan-shift fails on a netlist with one chain cut, as it must"

# ------------------------------------------------------------------------------
# Lookup latency
# ------------------------------------------------------------------------------
# The testbench's workload run on the routed netlist (the placed one until a
# routed one exists). The run's log ends with the simulator's exit status,
# which the report reads together with the bench's verdict.
LATENCY_STAGE  ?= $(ROUTED_STAGE)
LATENCY_REPORT ?= $(CHECK_DIR)/latency_report.txt
# A speed grade also holds the run to its lookup rate and miss share
# (M lookups/s and percent, scripts/speed.mk).
LATENCY_WORKLOAD ?=

$(CHECK_DIR)/latency/%/bench.log: $(NETLIST_DIR)/%.v $(TB_FILES) $(MACRO_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call fold_flavours,$<,$(@D)/netlist.v)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(@D)/netlist.v $(TB_FILES) > $(@D)/files.f
	$(GATE_SIM) -f $(@D)/files.f --top $(TB_TOP) +test=workload +period_ns=$(TB_PERIOD) > $@.run 2>&1; \
	echo "simulator exit $$?" >> $@.run
	@mv $@.run $@

latency-report: $(CHECK_DIR)/latency/$(LATENCY_STAGE)/bench.log scripts/latency_report.tcl
	LATENCY_WORKLOAD="$(LATENCY_WORKLOAD)" tclsh scripts/latency_report.tcl $< $(LATENCY_REPORT) $(NETLIST_DIR)/$(LATENCY_STAGE).v

# The report must fail on a run in which one key bank answered a cycle late.
# The case edits the placed netlist's run, which CI also builds.
LATENCY_CASE_LOG := $(CHECK_DIR)/latency/3_place/bench.log

test-latency-report: $(LATENCY_CASE_LOG) scripts/latency_report.tcl
	@mkdir -p $(CHECK_TEST_DIR)
	tclsh tests/cases/latency_uneven_row.tcl $< $(CHECK_TEST_DIR)/latency_uneven.log
	@if tclsh scripts/latency_report.tcl $(CHECK_TEST_DIR)/latency_uneven.log $(CHECK_TEST_DIR)/latency_report.txt \
	        $(NETLIST_DIR)/3_place.v > $(CHECK_TEST_DIR)/latency_report.log 2>&1; then \
	    echo "latency-report passed a bank whose latency varies"; exit 1; fi
	@grep -q 'row st0_way1_low: not constant' $(CHECK_TEST_DIR)/latency_report.log \
	    || (echo "latency-report failed for another reason"; tail -30 $(CHECK_TEST_DIR)/latency_report.log; exit 1)
	@grep -E '^(st0_way1_low|FAIL)' $(CHECK_TEST_DIR)/latency_report.log
	@echo "latency-report fails on a bank whose latency varies, as it must"

# ------------------------------------------------------------------------------
# Layout targets
# ------------------------------------------------------------------------------
TARGET_LAYOUT ?= $(PNR_DIR)/$(NEWEST_STAGE).odb
TARGET_LOG    ?= $(CHECK_DIR)/layout_targets.log

layout-targets: $(TARGET_LAYOUT) scripts/layout_targets.tcl
	@mkdir -p $(dir $(TARGET_LOG))
	@TARGET_LAYOUT=$< $(RUN_LAYOUT) scripts/layout_targets.tcl > $(TARGET_LOG) 2>&1; \
	status=$$?; \
	grep -vE $(LAYOUT_NOISE) $(TARGET_LOG); \
	exit $$status

# The check must fail on a routed DEF with one M7 wire moved onto a reserved track.
M7_CASE_DEF ?= $(PNR_DIR)/$(lastword $(foreach stage,6_route 7_finish,$(if $(wildcard $(PNR_DIR)/$(stage).def),$(stage)))).def

test-layout-targets: $(M7_CASE_DEF) scripts/layout_targets.tcl
	@mkdir -p $(CHECK_TEST_DIR)
	tclsh tests/cases/m7_on_reserved_track.tcl $< $(CHECK_TEST_DIR)/m7_on_reserved_track.def
	@if $(MAKE) --no-print-directory layout-targets TARGET_LAYOUT=$(CHECK_TEST_DIR)/m7_on_reserved_track.def \
	        TARGET_LOG=$(CHECK_TEST_DIR)/layout_targets_run.log > $(CHECK_TEST_DIR)/layout_targets.log 2>&1; then \
	    echo "layout-targets passed an M7 wire on a reserved track"; exit 1; fi
	@grep -qx 'FIGURE m7_reserved_violations 1' $(CHECK_TEST_DIR)/layout_targets.log \
	    || (echo "layout-targets failed for another reason"; tail -30 $(CHECK_TEST_DIR)/layout_targets.log; exit 1)
	@grep -E '^(M7 wire|FIGURE m7)' $(CHECK_TEST_DIR)/layout_targets.log
	@echo "layout-targets fails on an M7 wire on a reserved track, as it must"

# ------------------------------------------------------------------------------
# Port register skew and insertion delay
# ------------------------------------------------------------------------------
SKEW_DB     ?= $(PNR_DIR)/5_cts.odb
SKEW_REPORT ?= $(CHECK_DIR)/port_skew.txt

port-skew: $(SKEW_DB) scripts/port_skew.tcl
	@mkdir -p $(dir $(SKEW_REPORT))
	@SKEW_DB=$< SKEW_REPORT=$(SKEW_REPORT) $(RUN_LAYOUT) scripts/port_skew.tcl > $(SKEW_REPORT:.txt=.log) 2>&1; \
	status=$$?; \
	grep -vE $(LAYOUT_NOISE) $(SKEW_REPORT:.txt=.log); \
	exit $$status

# The check must fail on a clock tree in which one port register is clocked late.
test-port-skew: $(SKEW_DB) scripts/port_skew.tcl
	@mkdir -p $(CHECK_TEST_DIR)
	CASE_IN=$< CASE_OUT=$(CHECK_TEST_DIR)/late_port_register.odb $(RUN_LAYOUT) tests/cases/late_port_register.tcl \
	    > $(CHECK_TEST_DIR)/late_port_register.log 2>&1 || (tail -20 $(CHECK_TEST_DIR)/late_port_register.log; exit 1)
	@if $(MAKE) --no-print-directory port-skew SKEW_DB=$(CHECK_TEST_DIR)/late_port_register.odb \
	        SKEW_REPORT=$(CHECK_TEST_DIR)/port_skew.txt > $(CHECK_TEST_DIR)/port_skew.log 2>&1; then \
	    echo "port-skew passed a port register clocked late"; exit 1; fi
	@grep -q 'u_resolve.res_valid.*over$$' $(CHECK_TEST_DIR)/port_skew.txt \
	    || (echo "port-skew failed for another reason"; tail -30 $(CHECK_TEST_DIR)/port_skew.log; exit 1)
	@grep -E 'over$$' $(CHECK_TEST_DIR)/port_skew.txt
	@grep -E '^FIGURE' $(CHECK_TEST_DIR)/port_skew.log
	@echo "port-skew fails on a port register clocked late, as it must"
