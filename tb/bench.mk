# ==============================================================================
# bench.mk   Testbench runs and the four-state reset check
# ==============================================================================

TB_DIR     := $(BUILD)/tb
TB_TOP     := flt_tb
TB_FILES   := tb/flt_model.sv tb/flt_tb.sv
TB_RTL_LIST ?= rtl/files.f
TB_RTL     := $(shell grep -v '^ *\(\#\|$$\)' $(TB_RTL_LIST) 2>/dev/null)
TB_MODELS  := sim/fakeram_256x128.v sim/fakeram_256x64.v
TB_CELLS   := $(firstword $(wildcard sim/ICGx1_ASAP7_75t_R.v) \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v)
DESIGN_JSON ?= design.json
TB_JSON     = python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); $(1)'
TB_PERIOD  := $(shell $(call TB_JSON,print(d["clocks"][0]["period_ns"])))
TB_LIST    := $(TB_DIR)/files.f
TB_RUNS    := $(TB_DIR)/runs.txt
TB_BINARY  := $(TB_DIR)/obj/V$(TB_TOP)

.PHONY: bench bench-build bench-one bench-verilator bench-verilator-build xcheck xcheck-bad

# ------------------------------------------------------------------------------
# File list and runs
# ------------------------------------------------------------------------------
$(TB_LIST): $(TB_FILES) $(TB_RTL) $(TB_MODELS) $(TB_RTL_LIST)
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(TB_MODELS) $(TB_CELLS) $(TB_RTL) $(TB_FILES) > $@

$(TB_RUNS): $(DESIGN_JSON)
	@mkdir -p $(TB_DIR)
	@$(call TB_JSON,print("\n".join(d["bench"]["plusargs"]))) > $@

# $(call run_bench,COMMAND,LOG_DIR) runs every line of TB_RUNS, one log each.
# A run passes when it exits with 0, its log holds no BENCH FAIL and its last
# line is BENCH PASS. Lines starting with "- " are the simulator's own.
define run_bench
	@mkdir -p $(2)
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    start=$$(date +%s.%N); \
	    $(1) $$args +period_ns=$(TB_PERIOD) > $(2)/$$name.log 2>&1; \
	    exit_code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -v '^- ' $(2)/$$name.log | tail -1); \
	    if [ "$$verdict" = "BENCH PASS" ] && grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	        verdict=$$(grep -m 1 'BENCH FAIL' $(2)/$$name.log); \
	    fi; \
	    [ $$exit_code -eq 0 ] || verdict="$$verdict (exit $$exit_code)"; \
	    printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(TB_RUNS); \
	exit $$status
endef

# ------------------------------------------------------------------------------
# Simulator runs
# ------------------------------------------------------------------------------
# Each run compiles the bench again, which takes about a quarter of a second.
bench-build: $(TB_LIST)
	$(BENCH_ELAB) -f $(TB_LIST) --top $(TB_TOP) > $(TB_DIR)/build.log 2>&1 || (tail -20 $(TB_DIR)/build.log; exit 1)

# Every run of design.json's bench entry, each with its own log
bench: bench-build $(TB_RUNS)
	$(call run_bench,$(BENCH_SIM) -f $(TB_LIST) --top $(TB_TOP),$(TB_DIR))

# make bench-one TEST=ageing [ARGS=+seed=3]
bench-one: bench-build
	$(BENCH_SIM) -f $(TB_LIST) --top $(TB_TOP) +test=$(TEST) $(ARGS) +period_ns=$(TB_PERIOD) | tee $(TB_DIR)/$(TEST).log
	@grep -v '^- ' $(TB_DIR)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

# ------------------------------------------------------------------------------
# Verilator runs
# ------------------------------------------------------------------------------
# The same runs in Verilator, in which the sign-off command runs the bench.
# The build takes about five minutes.
bench-verilator-build: $(TB_BINARY)

$(TB_BINARY): $(TB_LIST)
	$(BENCH_VERILATOR) $(TB_DIR)/obj -f $(TB_LIST) --top $(TB_TOP) > $(TB_DIR)/verilator_build.log 2>&1 \
	    || (grep -m 20 '%Error' $(TB_DIR)/verilator_build.log; exit 1)

bench-verilator: $(TB_BINARY) $(TB_RUNS)
	$(call run_bench,$(TB_BINARY),$(TB_DIR)/verilator)

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
# The reset run in four states: res_valid and evt_valid must be known at
# every edge from a + 3 on. XCHECK_FILES takes a netlist list instead of
# the RTL, and FOUR_STATE_SIM comes from tools/tools.mk.
XCHECK_FILES ?= $(TB_RTL)
XCHECK_DIR   ?= $(TB_DIR)/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(TB_MODELS) $(TB_CELLS) $(XCHECK_FILES) $(TB_FILES) > $(XCHECK_DIR)/files.f
	$(FOUR_STATE_SIM) -f $(XCHECK_DIR)/files.f --top $(TB_TOP) +test=reset +period_ns=$(TB_PERIOD) \
	    > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	grep 'BENCH' $(XCHECK_DIR)/xcheck.log | tail -3; \
	[ $$status -eq 0 ] && grep -v '^- ' $(XCHECK_DIR)/xcheck.log | grep -qx 'BENCH PASS'

# A copy of the RTL with the result valid register left without reset must
# fail the check.
XCHECK_BAD_DIR := $(TB_DIR)/xcheck_bad

xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/rtl
	patch -d $(XCHECK_BAD_DIR) -p1 < tests/cases/xcheck_no_reset.patch
	@if $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_BAD_DIR)/run \
	        XCHECK_FILES="$(addprefix $(XCHECK_BAD_DIR)/,$(TB_RTL))" > $(XCHECK_BAD_DIR)/make.log 2>&1; then \
	    echo "xcheck passed on a design without result valid reset"; exit 1; \
	else \
	    grep 'BENCH FAIL' $(XCHECK_BAD_DIR)/run/xcheck.log | head -1; echo "xcheck failed as expected"; \
	fi

# ------------------------------------------------------------------------------
# Engine budget on a slowed copy
# ------------------------------------------------------------------------------
# A copy of the RTL whose sequencer starts one operation in 24 cycles must
# fail the budget run with learn drops.
.PHONY: bench-budget-bad

BUDGET_BAD_DIR := $(TB_DIR)/budget_bad

bench-budget-bad:
	@rm -rf $(BUDGET_BAD_DIR) && mkdir -p $(BUDGET_BAD_DIR)
	cp -r rtl $(BUDGET_BAD_DIR)/rtl
	patch -d $(BUDGET_BAD_DIR) -p1 < tests/cases/budget_slow_engine.patch
	@if $(MAKE) --no-print-directory bench-one TEST=budget TB_DIR=$(BUDGET_BAD_DIR)/tb \
	        TB_RTL="$(addprefix $(BUDGET_BAD_DIR)/,$(TB_RTL))" > $(BUDGET_BAD_DIR)/make.log 2>&1; then \
	    echo "budget run passed on a slowed sequencer"; exit 1; \
	elif grep -q 'BENCH FAIL budget: .* learn drops' $(BUDGET_BAD_DIR)/tb/budget.log; then \
	    grep -m 1 'BENCH FAIL budget' $(BUDGET_BAD_DIR)/tb/budget.log; echo "budget run failed as expected"; \
	else \
	    tail -5 $(BUDGET_BAD_DIR)/make.log; echo "budget run did not end in learn drops"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Refresh capacity on shallow lanes
# ------------------------------------------------------------------------------
# A copy of the RTL whose bank refresh lanes hold two requests must fail the
# refreshrate run with dropped requests in its burst.
.PHONY: bench-refresh-bad

REFRESH_BAD_DIR := $(TB_DIR)/refresh_bad

bench-refresh-bad:
	@rm -rf $(REFRESH_BAD_DIR) && mkdir -p $(REFRESH_BAD_DIR)
	cp -r rtl $(REFRESH_BAD_DIR)/rtl
	patch -d $(REFRESH_BAD_DIR) -p1 < tests/cases/refresh_shallow_lanes.patch
	@if $(MAKE) --no-print-directory bench-one TEST=refreshrate TB_DIR=$(REFRESH_BAD_DIR)/tb \
	        TB_RTL="$(addprefix $(REFRESH_BAD_DIR)/,$(TB_RTL))" > $(REFRESH_BAD_DIR)/make.log 2>&1; then \
	    echo "refreshrate run passed with shallow refresh lanes"; exit 1; \
	elif grep -q 'BENCH FAIL refreshrate: .* refresh requests at line rate dropped' $(REFRESH_BAD_DIR)/tb/refreshrate.log; then \
	    grep -m 1 'BENCH FAIL refreshrate' $(REFRESH_BAD_DIR)/tb/refreshrate.log; echo "refreshrate run failed as expected"; \
	else \
	    tail -5 $(REFRESH_BAD_DIR)/make.log; echo "refreshrate run did not end in dropped requests"; exit 1; \
	fi
