# ==============================================================================
# m7.mk   Timing against the top level's wires on the reserved M7 tracks
# ==============================================================================

M7_DIR          ?= $(BUILD)/m7
M7_LAYOUT       ?= $(PNR_DIR)/7_finish.odb
M7_SETUP_FACTOR ?= 2
M7_HOLD_FACTOR  ?= 0
M7_THREADS      := 4
M7_RUN           = SYN_DIR=$(SYN_DIR) PNR_DIR=$(PNR_DIR) THREADS=$(M7_THREADS) $(RUN_LAYOUT) scripts/m7_aggressors.tcl

.PHONY: m7-aggressors test-m7-aggressors

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The layout is copied first, so that every session reads the same one while
# the flow may write a new layout. The copy names no file that the flow builds,
# so the check never starts a stage of the flow, and it is rewritten only on a
# change of content.
$(M7_DIR)/layout.odb: FORCE
	@mkdir -p $(M7_DIR)
	@test -f $(M7_LAYOUT) || (echo "no layout $(M7_LAYOUT)"; exit 1)
	@cmp -s $(M7_LAYOUT) $@ || cp $(M7_LAYOUT) $@

$(M7_DIR)/empty.spef: $(M7_DIR)/layout.odb scripts/m7_aggressors.tcl
	M7_STEP=extract M7_LAYOUT=$< M7_AGGRESSORS=0 M7_SPEF=$@ $(M7_RUN) > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(M7_DIR)/aggressors.spef: $(M7_DIR)/layout.odb scripts/m7_aggressors.tcl
	M7_STEP=extract M7_LAYOUT=$< M7_AGGRESSORS=1 M7_SPEF=$@ $(M7_RUN) > $@.log 2>&1 || (tail -20 $@.log; exit 1)

# ------------------------------------------------------------------------------
# Couplings to the aggressors
# ------------------------------------------------------------------------------
# Setup counts each coupling to an aggressor M7_SETUP_FACTOR times as a
# grounded capacitance, hold M7_HOLD_FACTOR times. The empty layout goes
# through the same rewrite, which must find no aggressor.
$(M7_DIR)/empty_time.spef: $(M7_DIR)/empty.spef scripts/m7_spef.py
	python3 scripts/m7_spef.py $< $@ --factor 1 --summary $(M7_DIR)/empty_time.txt

$(M7_DIR)/aggressors_setup.spef: $(M7_DIR)/aggressors.spef scripts/m7_spef.py
	python3 scripts/m7_spef.py $< $@ --factor $(M7_SETUP_FACTOR) --summary $(M7_DIR)/aggressors_setup.txt

$(M7_DIR)/aggressors_hold.spef: $(M7_DIR)/aggressors.spef scripts/m7_spef.py
	python3 scripts/m7_spef.py $< $@ --factor $(M7_HOLD_FACTOR) --summary $(M7_DIR)/aggressors_hold.txt

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# One session for each corner and layout: setup at SS, hold at FF.
define m7_time
	M7_STEP=time M7_LAYOUT=$(M7_DIR)/layout.odb M7_CORNER=$(1) M7_SPEF=$< M7_REPORT=$@ $(M7_RUN) > $@.log 2>&1 \
	    || (tail -20 $@.log; exit 1)
endef

$(M7_DIR)/empty_slow.txt: $(M7_DIR)/empty_time.spef scripts/m7_aggressors.tcl
	$(call m7_time,slow)

$(M7_DIR)/empty_fast.txt: $(M7_DIR)/empty_time.spef scripts/m7_aggressors.tcl
	$(call m7_time,fast)

$(M7_DIR)/aggressors_slow.txt: $(M7_DIR)/aggressors_setup.spef scripts/m7_aggressors.tcl
	$(call m7_time,slow)

$(M7_DIR)/aggressors_fast.txt: $(M7_DIR)/aggressors_hold.spef scripts/m7_aggressors.tcl
	$(call m7_time,fast)

m7-aggressors: $(foreach layout,empty aggressors,$(foreach corner,slow fast,$(M7_DIR)/$(layout)_$(corner).txt))
	@M7_STEP=judge M7_DIR=$(M7_DIR) tclsh scripts/m7_aggressors.tcl

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------
# The check must fail when the coupling to the aggressors is counted 20 times
# for setup. It runs in an inner make in a folder of its own.
test-m7-aggressors:
	@mkdir -p $(M7_DIR)/tests
	@if $(MAKE) --no-print-directory m7-aggressors M7_DIR=$(M7_DIR)/tests/setup_factor_20 M7_SETUP_FACTOR=20 \
	        > $(M7_DIR)/tests/setup_factor_20.log 2>&1; then \
	    echo "m7-aggressors passed with the setup coupling counted 20 times"; exit 1; fi
	@grep -q '^M7 AGGRESSORS FAIL: setup slack -' $(M7_DIR)/tests/setup_factor_20.log \
	    || (echo "m7-aggressors failed for another reason"; tail -30 $(M7_DIR)/tests/setup_factor_20.log; exit 1)
	@grep -E '^(FIGURE |M7 AGGRESSORS)' $(M7_DIR)/tests/setup_factor_20.log
	@echo "m7-aggressors fails with the setup coupling counted 20 times, as it must"
