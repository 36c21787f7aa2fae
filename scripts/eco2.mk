# ==============================================================================
# eco2.mk   Release 1.3, a functional ECO on the 1.2 layout
# ==============================================================================

# The changes of 1.3 stand as patches in eco/, applied after those of 1.1 to
# a copy in build/eco2/src.
ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_BASE    := $(AREA_DIR)/pnr
ECO2_FINAL   := 10_eco
ECO2_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO2_DIR) RTL_LIST=$(ECO2_SRC)/rtl/files.f TB_RTL_LIST=$(ECO2_SRC)/rtl/files.f \
                DESIGN_JSON=$(ECO2_SRC)/design.json TB_FILES="$(ECO2_SRC)/tb/flt_model.sv $(ECO2_SRC)/tb/flt_tb.sv" \
                FINAL_STAGE=$(ECO2_FINAL) FINAL_GDS=$(ECO2_DIR)/pnr/flt_eco2.gds VIEW_NETLIST_SCRIPT=flow/9_eco.tcl \
                ECO_BASE=$(ECO2_BASE) ECO_PREFIX=eco2_ ECO_GDS=flt_eco2.gds PATCH_SETTINGS=flow/eco2/patch_settings.tcl \
                VIEW_EXTRA=$(ECO2_DIR)/pnr/views/scan_order.txt=scripts/trace_scan_chains.tcl \
                PATCH_CONES_FLAGS="--reuse-inverted INVx1_ASAP7_75t_R:A:Y --deeper --copy-whole 'u_counters\.g_counter' \
                --and-of-placed 'u_refresh\.dropped' --and-cells $(ECO2_AND_CELLS)" PATCH_FORCE=flow/eco2/patch_force.txt \
                PATCH_SCRIPTS=flow/eco2/rebalance_chains.tcl ECO_ROUND_ENV=ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) \
                ECO_ROUND1_SPEF=$(ECO2_DIR)/pnr/10_swap_m7.spef

# AND gates of two to five inputs, for the drop registers' inputs
ECO2_AND_CELLS := AND2x2_ASAP7_75t_R AND3x1_ASAP7_75t_R AND4x1_ASAP7_75t_R AND5x1_ASAP7_75t_R

# The first repair round repairs setup on the extraction of 10_swap with the
# top level's M7 wires beside it (ECO_ROUND1_SPEF, scripts/eco1.mk), to a
# margin of ECO2_SETUP_MARGIN there. A margin of 35 ps on the router's
# estimates (R29) added 582 cells; 5 ps on the coupled extraction added 14,
# and left the M7 aggressor check 1.0 ps on a scan_out link (R31, trial y1).
# At 15 ps the repair's last step buffered 452 cells, at 12 ps it still met
# the margin by sizing alone (R31).
ECO2_SETUP_MARGIN := 10

.PHONY: eco2 eco2-source eco2-layout eco2-views eco2-checks eco2-bench eco2-run eco2-ci eco2-scan-tails \
        eco2-check-floorplan eco2-bench-1.2 test-eco2-bench-1.2 test-eco2-and-proof

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
eco2-source: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: $(ECO2_PATCHES) design.json rtl/files.f $(RTL_FILES) tb/flt_model.sv tb/flt_tb.sv
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb design.json $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; done
	@sed -i 's|^rtl/|$(ECO2_SRC)/rtl/|' $(ECO2_SRC)/rtl/files.f
	@sed -i -e 's|"rtl/|"$(ECO2_SRC)/rtl/|' -e 's|"tb/|"$(ECO2_SRC)/tb/|' -e 's|"rtl"|"$(ECO2_SRC)/rtl"|' $(ECO2_SRC)/design.json
	@echo "eco2: $(ECO2_PATCHES) applied to a copy in $(ECO2_SRC)"

eco2: eco2-layout eco2-views

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The stages of 1.1 (scripts/eco1.mk) on the final 1.2 database, with the
# register groups and scan rule of flow/eco2/patch_settings.tcl. The 1.2
# database is checked, not made, as 1.1 checks 1.0's.
eco2-layout: eco2-source
	@for file in $(ECO2_BASE)/9_eco.odb $(ECO2_BASE)/9_eco.v $(ECO2_BASE)/9_eco.def $(ECO2_BASE)/9_eco.spef; do \
	    [ -f $$file ] || { echo "eco2: $$file is missing, run make area first"; exit 1; }; done
	$(ECO2_MAKE) $(ECO2_DIR)/pnr/$(ECO2_FINAL).odb $(ECO2_DIR)/pnr/reports/$(ECO2_FINAL)_timing.txt \
	    $(ECO2_DIR)/pnr/reports/$(ECO2_FINAL).png $(ECO2_DIR)/pnr/flt_eco2.gds

eco2-views: eco2-layout
	$(ECO2_MAKE) views

eco2-bench: eco2-source
	$(ECO2_MAKE) bench

# Any target of the Makefile in the 1.3 build, such as
# make eco2-run ECO2_TARGET="check-floorplan"
ECO2_TARGET ?=

eco2-run:
	$(ECO2_MAKE) $(ECO2_TARGET)

# ------------------------------------------------------------------------------
# Checks of 1.3
# ------------------------------------------------------------------------------
# The checks of the earlier releases on the final layout, 1.2's limit of
# cells on scan links, and the chain report with each chain's links between
# clock leaves and its tail, for 1.2 and 1.3 side by side. 1.2's limit of
# placed cells is not one of 1.3, whose cells are bounded by cells_added.
ECO2_CLASS_LIMITS := hold_scan 600

eco2-checks: eco2-layout
	@status=0; \
	$(ECO2_MAKE) checks EQ_STAGE=$(ECO2_FINAL) SCAN_STAGE=$(ECO2_FINAL) LATENCY_STAGE=$(ECO2_FINAL) \
	    TARGET_LAYOUT=$(ECO2_DIR)/pnr/$(ECO2_FINAL).odb SKEW_DB=$(ECO2_DIR)/pnr/$(ECO2_FINAL).odb || status=1; \
	$(MAKE) --no-print-directory eco2-check-floorplan || status=1; \
	$(ECO2_MAKE) check-views || status=1; \
	$(ECO2_MAKE) cell-classes CLASS_STAGE=$(ECO2_FINAL) CLASS_NETLIST="$(AREA_DIR)/syn/flt_synth.v $(ECO2_DIR)/syn/flt_synth.v" \
	    CLASS_LIMITS="$(ECO2_CLASS_LIMITS)" || status=1; \
	$(ECO2_MAKE) m7-aggressors M7_LAYOUT=$(ECO2_DIR)/pnr/$(ECO2_FINAL).odb || status=1; \
	$(MAKE) --no-print-directory eco2-scan-tails || status=1; \
	exit $$status

# The floorplan check on the final layout, against the floorplan of 1.2
eco2-check-floorplan:
	@mkdir -p $(ECO2_DIR)/pnr/reports
	@CHECK_DEF=$(ECO2_DIR)/pnr/$(ECO2_FINAL).def CHECK_FLOORPLAN_DEF=$(ECO2_BASE)/2_floorplan.def \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB' | tee $(ECO2_DIR)/pnr/reports/check_floorplan.txt; \
	    exit $${PIPESTATUS[0]}

# The proof of the drop registers' AND gates fails on each AND without its
# last term.
test-eco2-and-proof: eco2-source
	$(ECO2_MAKE) patch-and-test

eco2-scan-tails:
	@mkdir -p $(ECO2_DIR)/pnr/reports
	CHAIN_DB=$(ECO2_BASE)/9_eco.odb CHAIN_TABLE=$(ECO2_DIR)/pnr/reports/9_eco_1.2_chains.txt \
	    CHAIN_TAILS=$(ECO2_DIR)/pnr/reports/9_eco_1.2_scan_tails.txt $(RUN_LAYOUT) scripts/trace_scan_chains.tcl \
	    > $(ECO2_DIR)/pnr/logs/scan_tails_1.2.log 2>&1 || (tail -5 $(ECO2_DIR)/pnr/logs/scan_tails_1.2.log; exit 1)
	CHAIN_DB=$(ECO2_DIR)/pnr/$(ECO2_FINAL).odb CHAIN_TABLE=$(ECO2_DIR)/pnr/reports/$(ECO2_FINAL)_chains.txt \
	    CHAIN_TAILS=$(ECO2_DIR)/pnr/reports/$(ECO2_FINAL)_scan_tails.txt $(RUN_LAYOUT) scripts/trace_scan_chains.tcl \
	    > $(ECO2_DIR)/pnr/logs/scan_tails.log 2>&1 || (tail -5 $(ECO2_DIR)/pnr/logs/scan_tails.log; exit 1)
	@cat $(ECO2_DIR)/pnr/reports/$(ECO2_FINAL)_scan_tails.txt
	@awk '!/^#/ && $$1 ~ /^[0-9]+$$/ {flops += $$2; links += $$3} END {printf "1.2: %d scan flops, %d links between leaves\n", flops, links}' \
	    $(ECO2_DIR)/pnr/reports/9_eco_1.2_scan_tails.txt
	@awk '!/^#/ && $$1 ~ /^[0-9]+$$/ {flops += $$2; links += $$3} END {printf "1.3: %d scan flops, %d links between leaves\n", flops, links}' \
	    $(ECO2_DIR)/pnr/reports/$(ECO2_FINAL)_scan_tails.txt

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# 1.3's bench on the patched copy, the equivalence of its synthesized netlist
# and the early sign-off of its constraints on that netlist. CI builds no
# 1.2 layout, so the patch itself is judged by make signoff.
eco2-ci: eco2-source
	signoff run signoff/flt_eco2.toml --only lock,design,bench --out $(BUILD)/signoff_eco2_ci
	$(ECO2_MAKE) synth
	$(ECO2_MAKE) equivalence EQ_NETLIST=$(ECO2_DIR)/syn/flt_synth.v EQ_DIR=$(ECO2_DIR)/checks/equivalence_synth
	signoff run signoff/flt_eco2.toml --early $(ECO2_DIR)/syn/flt_synth.v --out $(BUILD)/signoff_eco2_early

# ------------------------------------------------------------------------------
# The bench of 1.3 on the RTL of 1.2
# ------------------------------------------------------------------------------
# Every run fails there on the new registers, but prints what it measured
# first. The lowered-limit run must show late deletes, the case that 1.3
# mends.
ECO2_ON_12  ?= $(ECO2_DIR)/on_1.2
ECO2_ON_RTL ?= $(ECO1_SRC)/rtl/files.f

eco2-bench-1.2: eco1-source eco2-source
	@rm -rf $(ECO2_ON_12) && mkdir -p $(ECO2_ON_12)
	@$(MAKE) --no-print-directory BUILD=$(ECO2_ON_12) TB_RTL_LIST=$(ECO2_ON_RTL) DESIGN_JSON=$(ECO2_SRC)/design.json \
	    TB_FILES="$(ECO2_SRC)/tb/flt_model.sv $(ECO2_SRC)/tb/flt_tb.sv" bench > $(ECO2_ON_12)/bench.log 2>&1 || true
	@grep -h '^FIGURE \(limit_\|lane_full\)' $(ECO2_ON_12)/tb/*.log
	@late=$$(grep -h '^FIGURE limit_late_deletes' $(ECO2_ON_12)/tb/*.log | awk '{print $$3}'); \
	[ -n "$$late" ] || { echo "no limit_late_deletes figure from the 1.2 RTL"; exit 1; }; \
	[ "$$late" -gt 0 ] || { echo "the lowered-limit run shows no late delete on the 1.2 RTL"; exit 1; }; \
	echo "the lowered-limit run shows $$late late deletes on the 1.2 RTL, as it must"

# The check must fail on the RTL of 1.3, which deletes no slot late.
test-eco2-bench-1.2:
	@if $(MAKE) --no-print-directory eco2-bench-1.2 ECO2_ON_RTL=$(ECO2_SRC)/rtl/files.f ECO2_ON_12=$(ECO2_DIR)/on_1.3 \
	        > $(ECO2_DIR)/on_1.3.log 2>&1; then \
	    echo "eco2-bench-1.2 passed on the RTL of 1.3"; exit 1; fi
	@grep -q 'shows no late delete' $(ECO2_DIR)/on_1.3.log \
	    || (echo "eco2-bench-1.2 failed for another reason"; tail -5 $(ECO2_DIR)/on_1.3.log; exit 1)
	@echo "eco2-bench-1.2 fails on the RTL of 1.3, as it must"
