# ==============================================================================
# eco2_mutants.mk   Mutation run on the new logic of 1.3
# ==============================================================================

ECO2_MUTANTS_DIR  := build/eco2_mutants
ECO2_MUTANTS_WEAK := $(ECO2_MUTANTS_DIR)/weak

.PHONY: eco2-mutants test-eco2-mutants

# ------------------------------------------------------------------------------
# Mutants of every logic line that eco/eco2_rtl.patch adds
# ------------------------------------------------------------------------------
eco2-mutants: eco2-source
	python3 scripts/eco2_mutants.py --work $(ECO2_MUTANTS_DIR)

# ------------------------------------------------------------------------------
# Weakened bench
# ------------------------------------------------------------------------------
# The bench without its lowerlimit run, on two held-step lines of the
# scanner, three of whose mutants the full bench kills only in that run. At
# least one must survive and the run must fail.
ECO2_MUTANTS_WEAK_LINES := flt_scanner.sv:380 flt_scanner.sv:474

test-eco2-mutants: eco2-source
	@mkdir -p $(ECO2_MUTANTS_WEAK)
	@python3 scripts/eco2_mutants.py --work $(ECO2_MUTANTS_WEAK) --drop-test lowerlimit \
	    $(addprefix --select ,$(ECO2_MUTANTS_WEAK_LINES)) > $(ECO2_MUTANTS_WEAK)/run.log 2>&1; \
	status=$$?; \
	survived=$$(awk '$$1 == "FIGURE" && $$2 == "eco2_mutants_survived" {print $$3}' $(ECO2_MUTANTS_WEAK)/run.log); \
	grep 'FIGURE' $(ECO2_MUTANTS_WEAK)/run.log; \
	if [ $$status -eq 1 ] && [ -n "$$survived" ] && [ "$$survived" -gt 0 ]; then \
	    echo "test-eco2-mutants: $$survived mutants survived the weakened bench and the run failed, as expected"; \
	else \
	    tail -5 $(ECO2_MUTANTS_WEAK)/run.log; \
	    echo "test-eco2-mutants: the weakened bench gave exit $$status and '$$survived' survivors"; exit 1; \
	fi
