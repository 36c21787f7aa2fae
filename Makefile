# ==============================================================================
# Makefile   Cunene-FLT synthesis, layout, checks and hand-off views
# ==============================================================================

SHELL := /bin/bash

THREADS       ?= 8
SYNTH_THREADS ?= 4

BUILD     := build
SYN_DIR   := $(BUILD)/syn
PNR_DIR   := $(BUILD)/pnr
STAMP_DIR := $(BUILD)/stamps
TEST_DIR  := $(BUILD)/tests
FLOW_HOME ?= /opt/orfs/flow
export SYN_DIR PNR_DIR THREADS FLOW_HOME

.DEFAULT_GOAL := all

include tools/tools.mk
-include tb/bench.mk
-include tb/unit/unit.mk
-include model/model.mk

OPENROAD     := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD)/runtime openroad -no_splash -gui -exit

RTL_LIST    := rtl/files.f
RTL_FILES   := $(shell grep -v '^ *\(#\|$$\)' $(RTL_LIST))
RTL_HEADERS := $(sort $(wildcard rtl/*.svh))
# The flow's constraints and functional mode's; the speed grade of 1.4 and
# release 1.5 name their own (scripts/speed.mk, scripts/speed_eco.mk), and
# FLOW_SDC_EXTRA the files that those source.
FLOW_SDC_FILE ?= constraints/flt_flow.sdc
FUNC_SDC_FILE ?= constraints/flt_func.sdc
FLOW_SDC_EXTRA ?=
export FLOW_SDC_FILE FUNC_SDC_FILE
FLOW_SDC    := constraints/flt_common.sdc $(FLOW_SDC_FILE) $(FLOW_SDC_EXTRA)
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/report.tcl tools/tools.mk tools/layout_hooks.tcl $(FLOW_SDC)

.DELETE_ON_ERROR:
.PRECIOUS: $(STAMP_DIR)/extract_%.sha256 $(STAMP_DIR)/timing_%.sha256 $(PNR_DIR)/%.spef $(PNR_DIR)/reports/%_timing.txt
.PHONY: all synth floorplan place cts route finish gds eco views check-floorplan test-check-floorplan \
        ci ci-flow ci-signoff ci-checks hash-rank signoff-early signoff signoff-release-1.0 signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 signoff-release-1.4 signoff-release-1.5 \
        clean FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the sha256 of a stage's inputs and is rewritten only when that
# changes, so stages rerun on a change of content, not of date.
# $(call write_settings,TEXT) keeps the make variables that a stage reads in
# a file of their own, rewritten only when they change, so that a stamp
# covers them as it covers files.
define write_settings
	@mkdir -p $(dir $@)
	@echo '$(subst ','\'',$(1))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_layout,STAGE[,SCRIPT]) runs flow/STAGE.tcl, or SCRIPT in its place.
define run_layout
	@mkdir -p $(PNR_DIR)/logs
	$(RUN_LAYOUT) $(if $(2),$(2),flow/$(1).tcl) > $(PNR_DIR)/logs/$(1).log 2>&1 || (tail -30 $(PNR_DIR)/logs/$(1).log; exit 1)
endef

define draw
	@mkdir -p $(BUILD)/runtime $(PNR_DIR)/reports
	PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD_GUI) flow/picture.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(SYN_DIR)/flt_synth.v $(SYN_DIR)/units.txt

$(STAMP_DIR)/synth.sha256: $(RTL_LIST) $(RTL_FILES) $(RTL_HEADERS) tools/synth.tcl flow/settings.tcl tools/tools.mk $(FLOW_SDC) FORCE
	$(update_stamp)

$(SYN_DIR)/flt_synth.v: $(STAMP_DIR)/synth.sha256
	@mkdir -p $(SYN_DIR)
	$(SYNTHESIZE) $(SYN_DIR) $(SYNTH_THREADS) $(FLOW_SDC_FILE) flat $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 \
	    || (tail -30 $(SYN_DIR)/synth.log; exit 1)

$(SYN_DIR)/units.txt: $(STAMP_DIR)/synth.sha256
	@mkdir -p $(SYN_DIR)
	$(SYNTHESIZE) $(SYN_DIR) $(SYNTH_THREADS) $(FLOW_SDC_FILE) units $(RTL_FILES) > $(SYN_DIR)/units.log 2>&1 \
	    || (tail -30 $(SYN_DIR)/units.log; exit 1)
	@cat $@

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------
floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/reports/3_place.png

# A release whose placement or clock tree stage differs names its own stage
# script (PLACE_STAGE, CTS_STAGE) and the files that the stage reads.
FLOORPLAN_SCRIPTS := flow/2_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/reserve_m7.tcl flow/pdn.tcl flow/pins.tcl
PLACE_STAGE       ?= flow/3_place.tcl
PLACE_SCRIPTS     ?= $(PLACE_STAGE) flow/scan_stitch.tcl
CTS_STAGE         ?= flow/5_cts.tcl
CTS_SCRIPTS       ?= $(CTS_STAGE)

$(STAMP_DIR)/floorplan.sha256: $(SYN_DIR)/flt_synth.v $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PNR_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	$(call run_layout,2_floorplan)

$(STAMP_DIR)/place.sha256: $(PNR_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PNR_DIR)/3_place.odb: $(STAMP_DIR)/place.sha256
	$(call run_layout,3_place,$(PLACE_STAGE))
	@cat $(PNR_DIR)/reports/3_place.txt

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.odb ;
$(PNR_DIR)/2_floorplan.def: $(PNR_DIR)/2_floorplan.odb ;

$(PNR_DIR)/reports/3_place.png: $(PNR_DIR)/3_place.def flow/picture.tcl
	$(draw)

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
finish: $(PNR_DIR)/7_finish.odb $(PNR_DIR)/reports/7_finish_timing.txt $(PNR_DIR)/reports/7_finish.png
gds: $(PNR_DIR)/flt.gds

$(STAMP_DIR)/cts.sha256: $(PNR_DIR)/3_place.odb $(CTS_SCRIPTS) $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PNR_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha256
	$(call run_layout,5_cts,$(CTS_STAGE))
	@cat $(PNR_DIR)/reports/5_cts.txt $(PNR_DIR)/reports/5_cts_port_skew.rpt

$(STAMP_DIR)/route.sha256: $(PNR_DIR)/5_cts.odb flow/6_route.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PNR_DIR)/6_route.odb: $(STAMP_DIR)/route.sha256
	$(call run_layout,6_route)
	@cat $(PNR_DIR)/reports/6_route.txt

$(STAMP_DIR)/finish.sha256: $(PNR_DIR)/6_route.odb flow/7_finish.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PNR_DIR)/7_finish.odb: $(STAMP_DIR)/finish.sha256
	$(call run_layout,7_finish)

$(PNR_DIR)/7_finish.def $(PNR_DIR)/7_finish.v: $(PNR_DIR)/7_finish.odb ;

# ------------------------------------------------------------------------------
# Extraction and timing of routed stages
# ------------------------------------------------------------------------------
# Routed stages are timed on the extraction that sign-off runs, since the
# layout tool's own extractor reads more capacitance.
$(STAMP_DIR)/extract_%.sha256: $(PNR_DIR)/%.def flow/extract.tcl flow/settings.tcl FORCE
	$(update_stamp)

$(PNR_DIR)/%.spef: $(STAMP_DIR)/extract_%.sha256
	@mkdir -p $(PNR_DIR)/logs
	EXTRACT_DEF=$(PNR_DIR)/$*.def EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(PNR_DIR)/logs/$*_extract.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/logs/$*_extract.log; exit 1)

$(STAMP_DIR)/timing_%.sha256: $(PNR_DIR)/%.spef $(PNR_DIR)/%.odb flow/timing.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

# Setup is read with the slow corner alone and hold with the fast corner
# alone, as sign-off reads them.
$(PNR_DIR)/reports/%_timing.txt: $(STAMP_DIR)/timing_%.sha256
	@for corner in slow fast; do \
	    TIMING_STAGE=$* TIMING_CORNER=$$corner $(RUN_LAYOUT) flow/timing.tcl > $(PNR_DIR)/logs/$*_timing_$$corner.log 2>&1 \
	        || { tail -30 $(PNR_DIR)/logs/$*_timing_$$corner.log; exit 1; }; \
	done
	@{ grep '^setup' $(PNR_DIR)/reports/$*_slow.txt; grep '^hold' $(PNR_DIR)/reports/$*_fast.txt; \
	   grep -v '^setup\|^hold' $(PNR_DIR)/reports/$*_slow.txt; } > $@ && cat $@

$(PNR_DIR)/reports/7_finish.png: $(PNR_DIR)/7_finish.def flow/picture.tcl
	$(draw)

$(PNR_DIR)/reports/9_eco.png: $(PNR_DIR)/9_eco.def flow/picture.tcl
	$(draw)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

define merge_gds
	klayout -zz -r flow/gds_merge.py -rd layout_def=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $@.log 2>&1 || (tail -20 $@.log; exit 1)
endef

$(PNR_DIR)/flt.gds: $(PNR_DIR)/7_finish.def flow/gds_merge.py
	$(merge_gds)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Incremental repair of the finished layout. Its results stand beside those of
# 7_finish, and sign-off reads whichever of the two signoff/flt.toml names.
eco: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/reports/9_eco_timing.txt $(PNR_DIR)/reports/9_eco.png $(PNR_DIR)/flt_eco.gds

# Two rounds, each on the extraction of the layout before it: the first round's
# estimates of the nets that it rewires can miss by several ps, and the second
# repairs what that left on extracted wires. The second round loads the fast
# corner alone, so that the port budgets at hold count from the same register
# as in sign-off.
# A fourth argument names the parasitics that the slow corner reads in place
# of the stage's extraction, and a fifth the constraints that the round
# reads in place of the flow's (flow/9_eco.tcl).
define eco_round
$(STAMP_DIR)/$(2).sha256: $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).spef $(4) $(5) $(STAMP_DIR)/$(2).settings flow/9_eco.tcl $(FLOW_COMMON) FORCE
	$$(update_stamp)

$(STAMP_DIR)/$(2).settings: FORCE
	$$(call write_settings,$(ECO_ROUND_ENV) $(4)$(if $(5), $(5)))

$(PNR_DIR)/$(2).odb: $(STAMP_DIR)/$(2).sha256
	@mkdir -p $(PNR_DIR)/logs
	ECO_FROM=$(1) ECO_TO=$(2) ECO_CORNERS="$(3)" $(if $(4),ECO_SPEF_slow=$(4)) $(if $(5),ECO_CONSTRAINTS=$(5)) $(ECO_ROUND_ENV) $(RUN_LAYOUT) flow/9_eco.tcl > $(PNR_DIR)/logs/$(2).log 2>&1 \
	    || (tail -30 $(PNR_DIR)/logs/$(2).log; exit 1)
	@cat $(PNR_DIR)/reports/$(2)_before.txt $(PNR_DIR)/reports/$(2)_changes.txt

$(PNR_DIR)/$(2).def $(PNR_DIR)/$(2).v: $(PNR_DIR)/$(2).odb ;
endef
# A release whose first round repairs setup on the extraction with the top
# level's M7 wires names that extraction (FINISH_ROUND1_SPEF, scripts/speed.mk),
# and one whose first round times in the functional mode names its
# constraints (FINISH_ROUND1_SDC, scripts/speed_eco.mk).
FINISH_ROUND1_SPEF ?=
FINISH_ROUND1_SDC ?=
$(eval $(call eco_round,7_finish,9_eco_1,slow fast,$(FINISH_ROUND1_SPEF),$(FINISH_ROUND1_SDC)))
$(eval $(call eco_round,9_eco_1,9_eco,fast))

$(PNR_DIR)/flt_eco.gds: $(PNR_DIR)/9_eco.def flow/gds_merge.py
	$(merge_gds)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view comes from the layout that sign-off judges (FINAL_STAGE, as named
# in signoff/flt.toml), and lands in one folder with a manifest.
FINAL_STAGE  ?= 9_eco
FINAL_GDS    ?= $(PNR_DIR)/$(if $(filter 9_eco,$(FINAL_STAGE)),flt_eco.gds,flt.gds)
VIEW_NETLIST_SCRIPT ?= flow/$(FINAL_STAGE).tcl
VIEW_CORNERS := slow typical fast
VIEW_DIR     := $(PNR_DIR)/views
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/flt_$(corner).lib)
VIEW_COPIES  := $(VIEW_DIR)/flt.gds $(VIEW_DIR)/flt.v $(VIEW_DIR)/flt.spef $(VIEW_DIR)/latency_report.txt

views: $(VIEW_DIR)/manifest.txt

$(STAMP_DIR)/views.sha256: $(PNR_DIR)/$(FINAL_STAGE).odb $(PNR_DIR)/$(FINAL_STAGE).spef flow/8_views.tcl $(FUNC_SDC_FILE) $(FLOW_COMMON) FORCE
	$(update_stamp)

$(VIEW_DIR)/flt_%.lib: $(STAMP_DIR)/views.sha256
	@mkdir -p $(PNR_DIR)/logs
	VIEW_CORNER=$* VIEW_STAGE=$(FINAL_STAGE) $(RUN_LAYOUT) flow/8_views.tcl > $(PNR_DIR)/logs/8_views_$*.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/logs/8_views_$*.log; exit 1)

$(VIEW_DIR)/flt.lef $(VIEW_DIR)/flt.sdc: $(VIEW_DIR)/flt_slow.lib ;

$(VIEW_DIR)/flt.gds: $(FINAL_GDS)
	@mkdir -p $(@D) && cp $< $@

$(VIEW_DIR)/flt.v: $(PNR_DIR)/$(FINAL_STAGE).v
	@mkdir -p $(@D) && cp $< $@

$(VIEW_DIR)/flt.spef: $(PNR_DIR)/$(FINAL_STAGE).spef
	@mkdir -p $(@D) && cp $< $@

$(VIEW_DIR)/latency_report.txt: FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory latency-report LATENCY_STAGE=$(FINAL_STAGE) LATENCY_REPORT=$@

# A release may hand off more views (VIEW_EXTRA, as FILE=GENERATOR pairs),
# such as the scan order of 1.2.
VIEW_EXTRA ?=

$(VIEW_DIR)/scan_order.txt: $(PNR_DIR)/$(FINAL_STAGE).odb scripts/trace_scan_chains.tcl
	@mkdir -p $(@D)
	CHAIN_DB=$< CHAIN_TABLE=$(VIEW_DIR)/scan_chains.txt CHAIN_ORDER=$@ $(RUN_LAYOUT) scripts/trace_scan_chains.tcl \
	    > $(VIEW_DIR)/scan_order.log 2>&1 || (tail -20 $(VIEW_DIR)/scan_order.log; exit 1)

$(VIEW_DIR)/manifest.txt: $(VIEW_LIBS) $(VIEW_DIR)/flt.lef $(VIEW_DIR)/flt.sdc $(VIEW_COPIES) $(foreach pair,$(VIEW_EXTRA),$(firstword $(subst =, ,$(pair)))) scripts/views_manifest.py
	python3 scripts/views_manifest.py --stage $(FINAL_STAGE) --out $@ \
	    $(VIEW_DIR)/flt.gds=flow/gds_merge.py $(VIEW_DIR)/flt.lef=flow/8_views.tcl \
	    $(foreach lib,$(VIEW_LIBS),$(lib)=flow/8_views.tcl) $(VIEW_DIR)/flt.sdc=flow/8_views.tcl \
	    $(VIEW_DIR)/flt.v=$(VIEW_NETLIST_SCRIPT) $(VIEW_DIR)/flt.spef=flow/extract.tcl \
	    $(VIEW_DIR)/latency_report.txt=scripts/latency_report.tcl $(VIEW_EXTRA)
	@cat $@

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
check-floorplan: $(PNR_DIR)/3_place.def
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB' | tee $(PNR_DIR)/reports/check_floorplan.txt; \
	    exit $${PIPESTATUS[0]}

# The check must fail on a layout whose result port was moved to the west edge,
# and on one with a supply shape on a reserved M7 track.
test-check-floorplan: $(PNR_DIR)/3_place.def $(PNR_DIR)/2_floorplan.def
	@mkdir -p $(TEST_DIR)
	CASE_IN=$< CASE_OUT=$(TEST_DIR)/pin_on_wrong_edge.def $(OPENROAD) tests/cases/pin_on_wrong_edge.tcl > $(TEST_DIR)/pin_on_wrong_edge.log 2>&1
	@if CHECK_DEF=$(TEST_DIR)/pin_on_wrong_edge.def CHECK_FLOORPLAN_DEF=$(PNR_DIR)/2_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl > $(TEST_DIR)/check_pin_on_wrong_edge.txt 2>&1; then \
	    echo "check_floorplan passed a port on the wrong edge"; exit 1; fi
	@grep -q 'res_valid on the west edge, expected east' $(TEST_DIR)/check_pin_on_wrong_edge.txt \
	    || (echo "check_floorplan failed for another reason"; tail -30 $(TEST_DIR)/check_pin_on_wrong_edge.txt; exit 1)
	@echo "check_floorplan fails on a port on the wrong edge, as it must"
	CASE_IN=$< CASE_OUT=$(TEST_DIR)/strap_on_reserved_track.def $(OPENROAD) tests/cases/strap_on_reserved_track.tcl \
	    > $(TEST_DIR)/strap_on_reserved_track.log 2>&1
	@if CHECK_DEF=$(TEST_DIR)/strap_on_reserved_track.def CHECK_FLOORPLAN_DEF=$(PNR_DIR)/2_floorplan.def $(OPENROAD) \
	    scripts/check_floorplan.tcl > $(TEST_DIR)/check_strap_on_reserved_track.txt 2>&1; then \
	    echo "check_floorplan passed a supply shape on a reserved M7 track"; exit 1; fi
	@grep -q 'VDD strap at 19.2' $(TEST_DIR)/check_strap_on_reserved_track.txt \
	    || (echo "check_floorplan failed for another reason"; tail -30 $(TEST_DIR)/check_strap_on_reserved_track.txt; exit 1)
	@echo "check_floorplan fails on a supply shape on a reserved M7 track, as it must"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Synthesis through placement; the stages stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal placement or a supply pin off the grid.
ci-flow: place check-floorplan test-check-floorplan

# Coverage and mutants join the bench from RTL freeze on (about 2 and 4
# minutes).
ci-signoff:
	signoff run signoff/flt.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

signoff-early: $(PNR_DIR)/3_place.def
	signoff run signoff/flt.toml --early $< --out $(BUILD)/signoff_early

hash-rank:
	python3 scripts/hash_rank.py

# Failing cases that take seconds on the placed netlist. The equivalence case
# is left to make test-checks, since its search took 2 to 6 minutes and once
# ended undecided on a loaded machine.
ci-checks: test-scan-shift test-latency-report

# The steps run one after another, and the first to fail stops the run.
ci:
	$(MAKE) --no-print-directory ci-signoff
	$(MAKE) --no-print-directory eco1-ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence EQ_STAGE=3_place
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=3_place
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory hash-rank
	$(MAKE) --no-print-directory ci-checks EQ_STAGE=3_place SCAN_STAGE=3_place
	$(MAKE) --no-print-directory area-ci
	$(MAKE) --no-print-directory eco2-ci
	$(MAKE) --no-print-directory speed-ci
	$(MAKE) --no-print-directory speed-eco-ci

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The whole flow of release 1.0 from a clean build folder, then the checks and
# sign-off run of 1.0 beside the ECO of release 1.1. After them come the new
# layout of release 1.2, and its checks and sign-off run beside the ECO of
# release 1.3 on it and the new layout of the 1.4 grade with its checks, each
# with its own checks. 1.2's frozen start is 1.1's final layout, and the
# frozen start of 1.3 and 1.4 is 1.2's and 1.3's. Last come the sign-off
# run of 1.4 beside the new layout of release 1.5 with its checks, and then
# 1.5's sign-off run, whose frozen start is 1.4's layout. A failing check of our own does not stop the sign-off
# runs, so that every figure is produced; the target fails at the end if
# anything failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures, and ECO1_SIGNOFF_FLAGS, AREA_SIGNOFF_FLAGS,
# ECO2_SIGNOFF_FLAGS, SPEED_SIGNOFF_FLAGS and SPEED_ECO_SIGNOFF_FLAGS do so
# for one release. 1.2 to 1.5 are judged under the release bars.
SIGNOFF_FLAGS ?=
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
AREA_SIGNOFF_FLAGS ?= --release $(SIGNOFF_FLAGS)
ECO2_SIGNOFF_FLAGS ?= --release $(SIGNOFF_FLAGS)
SPEED_SIGNOFF_FLAGS ?= --release $(SIGNOFF_FLAGS)
SPEED_ECO_SIGNOFF_FLAGS ?= --release $(SIGNOFF_FLAGS)
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory gds eco views
	@( $(MAKE) --no-print-directory signoff-release-1.0 > $(BUILD)/signoff_1.0.log 2>&1; echo $$? > $(BUILD)/signoff_1.0.status ) & \
	status=0; \
	$(MAKE) --no-print-directory signoff-release-1.1 || status=1; \
	wait; \
	$(MAKE) --no-print-directory area || status=1; \
	( $(MAKE) --no-print-directory signoff-release-1.2 > $(BUILD)/signoff_1.2.log 2>&1; echo $$? > $(BUILD)/signoff_1.2.status ) & \
	( $(MAKE) --no-print-directory speed-release-checks > $(BUILD)/signoff_1.4_checks.log 2>&1; echo $$? > $(BUILD)/signoff_1.4_checks.status ) & \
	$(MAKE) --no-print-directory signoff-release-1.3 || status=1; \
	wait; \
	( $(MAKE) --no-print-directory speed-release-signoff > $(BUILD)/signoff_1.4.log 2>&1; echo $$? > $(BUILD)/signoff_1.4.status ) & \
	$(MAKE) --no-print-directory speed-eco-release-checks || status=1; \
	wait; \
	$(MAKE) --no-print-directory speed-eco-release-signoff || status=1; \
	for release in 1.0 1.2 1.4_checks 1.4; do \
	    cat $(BUILD)/signoff_$$release.log; \
	    [ "$$(cat $(BUILD)/signoff_$$release.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# Release 1.0: the checks on its final layout and its sign-off run
signoff-release-1.0:
	@status=0; \
	$(MAKE) --no-print-directory checks EQ_STAGE=$(FINAL_STAGE) SCAN_STAGE=$(FINAL_STAGE) LATENCY_STAGE=$(FINAL_STAGE) \
	    TARGET_LAYOUT=$(PNR_DIR)/$(FINAL_STAGE).odb SKEW_DB=$(PNR_DIR)/$(FINAL_STAGE).odb || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory cell-classes CLASS_STAGE=$(FINAL_STAGE) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory m7-aggressors M7_LAYOUT=$(PNR_DIR)/$(FINAL_STAGE).odb || status=1; \
	signoff run signoff/flt.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory worst-paths SIGNOFF_DIR=$(BUILD)/signoff || status=1; \
	exit $$status

# Release 1.1: the ECO on the 1.0 database, its views, checks and sign-off run
signoff-release-1.1:
	@status=0; \
	$(MAKE) --no-print-directory eco1 || exit 1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	signoff run signoff/flt_eco1.toml $(ECO1_SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco1 || status=1; \
	exit $$status

# Release 1.2: the new layout, its views, checks and sign-off run
signoff-release-1.2:
	@status=0; \
	$(MAKE) --no-print-directory area || exit 1; \
	$(MAKE) --no-print-directory area-checks || status=1; \
	$(MAKE) --no-print-directory test-area-cell-classes || status=1; \
	$(MAKE) --no-print-directory test-area-scan-chains || status=1; \
	signoff run signoff/flt_area.toml $(AREA_SIGNOFF_FLAGS) --out $(BUILD)/signoff_area || status=1; \
	$(MAKE) --no-print-directory area-repair-causes REPAIR_BUILD=$(AREA_DIR) || status=1; \
	$(MAKE) --no-print-directory test-area-records REPAIR_BUILD=$(AREA_DIR) POWER_RUN=$(BUILD)/signoff_area || status=1; \
	exit $$status

# Release 1.3: the ECO on the 1.2 database, its views, checks and sign-off run
signoff-release-1.3:
	@status=0; \
	$(MAKE) --no-print-directory eco2 || exit 1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco2-bench-1.2 || status=1; \
	$(MAKE) --no-print-directory test-eco2-bench-1.2 || status=1; \
	$(MAKE) --no-print-directory test-eco2-and-proof || status=1; \
	signoff run signoff/flt_eco2.toml $(ECO2_SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco2 || status=1; \
	exit $$status

# Release 1.4: the grade's layout, views and checks, then its sign-off run,
# which needs 1.3's final layout as its frozen start
signoff-release-1.4:
	@status=0; \
	$(MAKE) --no-print-directory speed-release-checks || status=1; \
	$(MAKE) --no-print-directory speed-release-signoff || status=1; \
	exit $$status

# Release 1.5: its layout, views and checks, then its sign-off run, which
# needs 1.4's final layout as its frozen start
signoff-release-1.5:
	@status=0; \
	$(MAKE) --no-print-directory speed-eco-release-checks || status=1; \
	$(MAKE) --no-print-directory speed || exit 1; \
	$(MAKE) --no-print-directory speed-eco-release-signoff || status=1; \
	exit $$status

clean:
	rm -rf $(SYN_DIR) $(PNR_DIR) $(STAMP_DIR) $(TEST_DIR) build/eco1 build/area build/area_base build/eco2 build/speed build/speed_base build/speed_eco

-include scripts/checks.mk
-include scripts/m7.mk
include scripts/records.mk
include scripts/views.mk
include scripts/eco1.mk
include scripts/area.mk
include scripts/eco2.mk
include scripts/eco2_mutants.mk
include scripts/speed.mk
include scripts/speed_eco.mk
