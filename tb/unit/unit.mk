# ==============================================================================
# unit.mk   Unit testbench of the event FIFO
# ==============================================================================
# make -f tb/unit/unit.mk unit        the bench must pass
# make -f tb/unit/unit.mk unit-bad    a corrupted scoreboard must make it fail

BUILD        ?= build
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
UNIT_DIR     := $(BUILD)/engine/unit
UNIT_BINARY  := $(UNIT_DIR)/obj/Vflt_event_fifo_tb
UNIT_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_FILES   := rtl/flt_clock_gate.sv rtl/flt_event_fifo.sv tb/unit/flt_event_fifo_tb.sv

.PHONY: unit unit-bad

$(UNIT_BINARY): $(UNIT_FILES)
	@mkdir -p $(UNIT_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module flt_event_fifo_tb -Mdir $(UNIT_DIR)/obj \
	    $(UNIT_CELLS) $(UNIT_FILES) > $(UNIT_DIR)/build.log 2>&1 \
	    || (grep -m 20 '%Error' $(UNIT_DIR)/build.log; exit 1)

unit: $(UNIT_BINARY)
	@status=0; \
	for seed in 1 2 3; do \
	    $(UNIT_BINARY) +seed=$$seed > $(UNIT_DIR)/seed$$seed.log 2>&1; \
	    grep 'unit event FIFO' $(UNIT_DIR)/seed$$seed.log; \
	    tail -n 20 $(UNIT_DIR)/seed$$seed.log | grep -qx 'UNIT PASS' || { grep -m 3 'UNIT FAIL' $(UNIT_DIR)/seed$$seed.log; status=1; }; \
	done; \
	exit $$status

unit-bad: $(UNIT_BINARY)
	@$(UNIT_BINARY) +seed=1 +corrupt=1 > $(UNIT_DIR)/bad.log 2>&1; \
	if grep -qx 'UNIT PASS' $(UNIT_DIR)/bad.log; then \
	    echo "unit bench passed with a corrupted scoreboard"; exit 1; \
	else \
	    grep -m 1 'UNIT FAIL' $(UNIT_DIR)/bad.log; echo "unit bench failed as expected"; \
	fi
