# ==============================================================================
# eqcheck.mk   Equivalence of the layout netlist, and gate-level simulation
# ==============================================================================

# ------------------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------------------
# $(GATE_SIM) -f FILES.f --top BENCH PLUSARGS runs a netlist from X in four
# states, with the cells' specify blocks off.
GATE_SIM = $(SIMULATOR) sim -nospecify --threads $(CHECK_THREADS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The netlist of the last stage that CI builds, with its scan chains stitched,
# is proved against a reference written from the RTL. The synthesis stages
# guide the search.
EQ_STAGE   ?= 3_place
EQ_NETLIST ?= $(NETLIST_DIR)/$(EQ_STAGE).v
EQ_DIR     ?= $(CHECK_DIR)/eqcheck
EQ_BUDGET  ?= 360
EQ_LIBERTY  = $(shell echo 'source flow/settings.tcl; puts [join $$libs(slow)]' | FLOW_HOME=$(FLOW_HOME) tclsh)

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of its folder with the inputs in in/.
# The findings of the reference decide golden_x: an x that the RTL can
# produce (a read past the end of an array) may then take any value.
define run_eqcheck
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "reference of $(DESIGN_TOP) from $(RTL_LIST), netlist $(EQ_NETLIST)"
	@gatesyn ref --top $(DESIGN_TOP) --threads $(CHECK_THREADS) $(addprefix --lib ,$(EQ_LIBERTY)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v \
	    $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 || (tail -20 $(EQ_DIR)/reference.log; exit 1)
	tclsh scripts/drop_output.tcl $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v scan_out
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/reference.findings; then golden_x=dont_care; fi; \
	liberty=$$(printf "'%s', " $(EQ_LIBERTY)); \
	sed -e "s|'TOP'|'$(DESIGN_TOP)'|" -e "s|\[LIBERTY\]|[$${liberty%, }]|" -e "s|GOLDEN_X|$$golden_x|" \
	    -e "s|'HINTS'|'$$(readlink -f $(SYN_DIR)/stages)'|" -e "s|THREADS|$(CHECK_THREADS)|" \
	    -e "s|BUDGET|$(EQ_BUDGET)|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	@cd $$(readlink -f $(EQ_DIR)) && start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	if grep -q 'Verdict:' eqcheck.out; then sed -n 's/^.*Verdict:/Verdict:/p' eqcheck.out; else tail -5 eqcheck.out; fi; \
	echo "FIGURE eqcheck_exit $$status"; \
	echo "FIGURE eqcheck_seconds $$(( $$(date +%s) - start ))"; \
	exit $$status
endef

.PHONY: equivalence test-equivalence

equivalence: $(EQ_NETLIST) $(RTL_FILES) tools/eqcheck/job.yaml scripts/drop_output.tcl
	$(run_eqcheck)

# The check must find the difference (exit 1) in a netlist with one gate's
# inputs swapped. The inner make names no file that the flow builds, so it
# never starts a stage of its own.
EQ_BAD_NETLIST := $(CHECK_TEST_DIR)/swapped_gate.v

test-equivalence: $(EQ_NETLIST)
	@mkdir -p $(CHECK_TEST_DIR)
	tclsh tests/cases/swap_gate_inputs.tcl $(EQ_NETLIST) $(EQ_BAD_NETLIST)
	@if $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(EQ_BAD_NETLIST) EQ_DIR=$(CHECK_TEST_DIR)/eqcheck \
	        > $(CHECK_TEST_DIR)/eqcheck.log 2>&1; then \
	    echo "eqcheck passed a netlist with swapped gate inputs"; exit 1; fi
	@grep -qx 'FIGURE eqcheck_exit 1' $(CHECK_TEST_DIR)/eqcheck.log \
	    || (echo "eqcheck failed for another reason"; tail -20 $(CHECK_TEST_DIR)/eqcheck.log; exit 1)
	@grep -E '^(Verdict|FIGURE)' $(CHECK_TEST_DIR)/eqcheck.log
	@echo "eqcheck fails on a netlist with swapped gate inputs, as it must"
