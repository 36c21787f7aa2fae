# ==============================================================================
# eco1.mk   Release 1.1, a functional ECO on the 1.0 layout
# ==============================================================================

# The RTL and testbench changes stand as patches in eco/, applied to a copy in
# build/eco1/src. The 1.0 layout is rebuilt first, and every stage of the ECO
# runs in a make of its own whose build folder is build/eco1, so the stage
# rules above serve both releases.
ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_BASE    := build/pnr
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_FINAL   := 10_eco

# The stages below serve later ECOs too, which name their own start, cell
# prefix, GDS and patch settings.
ECO_BASE       ?= $(ECO1_BASE)
ECO_PREFIX     ?= eco1_
ECO_GDS        ?= flt_eco1.gds
PATCH_SETTINGS ?=
PATCH_CONES_FLAGS ?=
PATCH_FORCE    ?=
PATCH_SCRIPTS  ?=
ECO1_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO1_DIR) RTL_LIST=$(ECO1_SRC)/rtl/files.f TB_RTL_LIST=$(ECO1_SRC)/rtl/files.f \
                DESIGN_JSON=$(ECO1_SRC)/design.json TB_FILES="$(ECO1_SRC)/tb/flt_model.sv $(ECO1_SRC)/tb/flt_tb.sv" \
                FINAL_STAGE=$(ECO1_FINAL) FINAL_GDS=$(ECO1_DIR)/pnr/flt_eco1.gds VIEW_NETLIST_SCRIPT=flow/9_eco.tcl
ECO1_LIBERTY  = $(shell echo 'source flow/settings.tcl; puts [join $$libs(slow)]' | FLOW_HOME=$(FLOW_HOME) tclsh)

.PHONY: eco1 eco1-source eco1-layout eco1-views eco1-checks eco1-bench eco1-signoff eco1-ci patch-and-test

eco1: eco1-layout eco1-views

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# The copy's file lists and design description name the copy's own files.
eco1-source: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(ECO1_PATCHES) design.json rtl/files.f $(RTL_FILES) tb/flt_model.sv tb/flt_tb.sv
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb design.json $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	@sed -i 's|^rtl/|$(ECO1_SRC)/rtl/|' $(ECO1_SRC)/rtl/files.f
	@sed -i -e 's|"rtl/|"$(ECO1_SRC)/rtl/|' -e 's|"tb/|"$(ECO1_SRC)/tb/|' -e 's|"rtl"|"$(ECO1_SRC)/rtl"|' $(ECO1_SRC)/design.json
	@echo "eco1: $(ECO1_PATCHES) applied to a copy in $(ECO1_SRC)"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The patch stage takes the fan-in cones that the new RTL changes into the
# finished 1.0 database, the swap stage speeds up the patch's late cells on
# the routed extraction, then two repair rounds on sign-off's extraction
# finish it as in 1.0.
# The 1.0 database is checked, not made: make signoff builds it first and
# runs 1.0's checks beside this target, and a second make of its stages would
# race them on the stamps.
eco1-layout: eco1-source
	@for file in $(ECO1_BASE)/9_eco.odb $(ECO1_BASE)/9_eco.v $(ECO1_BASE)/9_eco.def $(ECO1_BASE)/9_eco.spef; do \
	    [ -f $$file ] || { echo "eco1: $$file is missing, run make eco first"; exit 1; }; done
	$(ECO1_MAKE) $(ECO1_DIR)/pnr/$(ECO1_FINAL).odb $(ECO1_DIR)/pnr/reports/$(ECO1_FINAL)_timing.txt \
	    $(ECO1_DIR)/pnr/reports/$(ECO1_FINAL).png $(ECO1_DIR)/pnr/flt_eco1.gds

$(STAMP_DIR)/patch_cones.settings: FORCE
	$(call write_settings,$(ECO_PREFIX) $(PATCH_CONES_FLAGS))

PATCH_CONES = python3 scripts/eco_cones.py --placed $(ECO_BASE)/9_eco.v --new $(SYN_DIR)/flt_synth.v --top $(DESIGN_TOP) \
	    --liberty $(ECO1_LIBERTY) --macro fakeram_256x64:rd_out --macro fakeram_256x128:rd_out \
	    --prefix $(ECO_PREFIX) --inserted 'scan_out*' $(PATCH_CONES_FLAGS) $(if $(PATCH_FORCE),--force-file $(PATCH_FORCE))

$(PNR_DIR)/patch.txt: $(SYN_DIR)/flt_synth.v scripts/eco_cones.py $(ECO_BASE)/9_eco.v $(PATCH_FORCE) $(STAMP_DIR)/patch_cones.settings
	@mkdir -p $(PNR_DIR)/logs
	$(PATCH_CONES) --out $@ > $(PNR_DIR)/logs/patch.log 2>&1 || (tail -20 $(PNR_DIR)/logs/patch.log; exit 1)
	@cat $(PNR_DIR)/logs/patch.log

# Failing case of the proof of rebuilt inputs (--and-of-placed): each AND,
# taken without its last term, must be refuted.
patch-and-test: $(PNR_DIR)/patch.txt
	@$(PATCH_CONES) --and-test-drop-term --out $(PNR_DIR)/patch_and_test.txt > $(PNR_DIR)/logs/patch_and_test.log 2>&1; \
	    grep -E '^(and of placed|failing case)' $(PNR_DIR)/logs/patch_and_test.log; \
	    grep -q '^failing case: z3 refuted all' $(PNR_DIR)/logs/patch_and_test.log \
	    || (echo "the proof of rebuilt inputs did not refute every AND without its last term"; tail -5 $(PNR_DIR)/logs/patch_and_test.log; exit 1)

$(STAMP_DIR)/patch.sha256: $(PNR_DIR)/patch.txt $(ECO_BASE)/9_eco.odb $(ECO_BASE)/9_eco.spef flow/10_patch.tcl $(PATCH_SETTINGS) \
                           $(PATCH_SCRIPTS) $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PNR_DIR)/10_patch.odb: $(STAMP_DIR)/patch.sha256
	@mkdir -p $(PNR_DIR)/logs
	PATCH_START=$(ECO_BASE)/9_eco.odb PATCH_SPEF=$(ECO_BASE)/9_eco.spef PATCH_FILE=$(PNR_DIR)/patch.txt PATCH_TO=10_patch \
	    $(if $(PATCH_SETTINGS),PATCH_SETTINGS=$(PATCH_SETTINGS)) \
	    $(RUN_LAYOUT) flow/10_patch.tcl > $(PNR_DIR)/logs/10_patch.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/logs/10_patch.log; exit 1)
	@cat $(PNR_DIR)/reports/10_patch_changes.txt

$(PNR_DIR)/10_patch.def $(PNR_DIR)/10_patch.v: $(PNR_DIR)/10_patch.odb ;

# Threshold swap of the patch's late cells on the routed patch's extraction.
$(STAMP_DIR)/swap.sha256: $(PNR_DIR)/10_patch.odb $(PNR_DIR)/10_patch.spef flow/10_swap.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(PNR_DIR)/10_swap.odb: $(STAMP_DIR)/swap.sha256
	@mkdir -p $(PNR_DIR)/logs
	SWAP_FROM=10_patch SWAP_TO=10_swap $(RUN_LAYOUT) flow/10_swap.tcl > $(PNR_DIR)/logs/10_swap.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/logs/10_swap.log; exit 1)

$(PNR_DIR)/10_swap.def $(PNR_DIR)/10_swap.v: $(PNR_DIR)/10_swap.odb ;

# With ECO_ROUND1_SPEF set, the first round's slow corner reads the
# extraction of 10_swap with the top level's M7 wires beside it, their
# couplings counted M7_SETUP_FACTOR times to ground as in the M7 aggressor
# check (scripts/m7.mk), so that setup is repaired where those wires cost it.
ECO_ROUND1_SPEF ?=
ifneq ($(ECO_ROUND1_SPEF),)
$(STAMP_DIR)/swap_m7.sha256: $(PNR_DIR)/10_swap.odb scripts/m7_aggressors.tcl scripts/m7_spef.py scripts/m7.mk $(FLOW_COMMON) FORCE
	$(update_stamp)

$(ECO_ROUND1_SPEF): $(STAMP_DIR)/swap_m7.sha256
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	M7_STEP=extract M7_LAYOUT=$(PNR_DIR)/10_swap.odb M7_AGGRESSORS=1 M7_SPEF=$@.coupled \
	    SYN_DIR=$(SYN_DIR) PNR_DIR=$(PNR_DIR) THREADS=$(THREADS) $(RUN_LAYOUT) scripts/m7_aggressors.tcl \
	    > $(PNR_DIR)/logs/10_swap_m7.log 2>&1 || (tail -20 $(PNR_DIR)/logs/10_swap_m7.log; exit 1)
	python3 scripts/m7_spef.py $@.coupled $@ --factor $(M7_SETUP_FACTOR) --summary $(PNR_DIR)/reports/10_swap_m7.txt
	@rm -f $@.coupled
endif
$(eval $(call eco_round,10_swap,10_eco_1,slow fast,$(ECO_ROUND1_SPEF)))
$(eval $(call eco_round,10_eco_1,10_eco,fast))

$(PNR_DIR)/reports/10_eco.png: $(PNR_DIR)/10_eco.def flow/picture.tcl
	$(draw)

$(PNR_DIR)/$(ECO_GDS): $(PNR_DIR)/10_eco.def flow/gds_merge.py
	$(merge_gds)

# ------------------------------------------------------------------------------
# Views, checks and sign-off of 1.1
# ------------------------------------------------------------------------------
eco1-views: eco1-layout
	$(ECO1_MAKE) views

eco1-checks: eco1-layout
	@status=0; \
	$(ECO1_MAKE) checks EQ_STAGE=$(ECO1_FINAL) SCAN_STAGE=$(ECO1_FINAL) LATENCY_STAGE=$(ECO1_FINAL) \
	    TARGET_LAYOUT=$(ECO1_DIR)/pnr/$(ECO1_FINAL).odb SKEW_DB=$(ECO1_DIR)/pnr/$(ECO1_FINAL).odb || status=1; \
	$(ECO1_MAKE) check-views || status=1; \
	$(ECO1_MAKE) cell-classes CLASS_STAGE=$(ECO1_FINAL) CLASS_NETLIST="build/syn/flt_synth.v $(ECO1_DIR)/syn/flt_synth.v" || status=1; \
	$(ECO1_MAKE) m7-aggressors M7_LAYOUT=$(ECO1_DIR)/pnr/$(ECO1_FINAL).odb || status=1; \
	exit $$status

eco1-bench: eco1-source
	$(ECO1_MAKE) bench

# CI applies the patch and runs the checks of the patched design that need
# no layout.
eco1-ci: eco1-source
	signoff run signoff/flt_eco1.toml --only lock,design,bench --out $(BUILD)/signoff_eco1_ci
