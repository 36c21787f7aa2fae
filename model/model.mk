# =============================================================================
# model.mk   Model checking of the update protocol
# =============================================================================

# The models run outside CI. Each verifier must report no error within
# MODEL_TIMEOUT seconds; a time-out, a missing tool or an error fails.

MODEL_DIR      := model
MODEL_BUILD    := build/model
MODEL_NAMES    := update_messages update_engine update_engine_lanes \
                  update_engine_ageing update_engine_held
MODEL_THREADS  ?= 8
MODEL_TIMEOUT  ?= 300
RUMUR          ?= rumur
MODEL_CC       ?= gcc
MODEL_CFLAGS   := -std=gnu11 -O2 -mcx16

# The lanes run is the engine model with the other flows' lookups, which
# fill the refresh lane of bank 0, in place of lookups of K1 and K2
MODEL_SETTINGS_lanes  := PACKETS=4 FLOW_PACKETS=1 OTHER_LOOKUPS=3 FLOW_LOOKUPS=false \
                         DELETES=false EVENT_STALLS=false

# The ageing run is the lanes run without its insert, at age limit 2,
# which SET_AGEING can lower to 1 at any time. The held run starts it with
# bank 0 held, with two other lookups so that it ends within the time-out
# (doc/model.rst 5.2).
MODEL_SETTINGS_ageing := $(MODEL_SETTINGS_lanes) PACKETS=3 FLOW_PACKETS=0 AGE_LIMIT=2 \
                         LOWEST_LIMIT=1 LIMIT_CHANGES=true
MODEL_SETTINGS_held   := $(MODEL_SETTINGS_ageing) HELD_AT_START=true OTHER_LOOKUPS=2

# Rules as first planned, and the ageing of releases 1.0 and 1.2, one
# variant each, every one of which must fail
MODEL_FINDINGS_update_messages      := PLAN_AGE_COMPARE PLAN_REFRESH_WINDOW \
                                       PLAN_LEARN_DEDUP PLAN_NO_REUSE_GAP
MODEL_FINDINGS_update_engine        := PLAN_RECORD_EDGE PLAN_REFRESH_WINDOW \
                                       PLAN_STASH_COMPARE
MODEL_FINDINGS_update_engine_lanes  := PLAN_NO_HOLD
MODEL_FINDINGS_update_engine_ageing := PLAN_HELD_NO_DELETE

.PHONY: model model-findings

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/update_engine_%.m: $(MODEL_DIR)/update_engine.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@
	@for setting in $(MODEL_SETTINGS_$*); do \
	  name=$${setting%%=*}; value=$${setting##*=}; \
	  sed -i "s/^\(  $$name *:\) [a-z0-9]*;/\1 $$value;/" $@; \
	  grep -q "^  $$name *: $$value;" $@ || { echo "model: no constant $$name in $<"; rm -f $@; exit 1; }; \
	done

$(MODEL_BUILD)/update_engine_%.c: $(MODEL_BUILD)/update_engine_%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# Kept for reading error traces against
.PRECIOUS: $(MODEL_BUILD)/update_engine_%.m $(MODEL_BUILD)/update_engine_%.c

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -A2 "State Space Explored" $$log | tail -1; \
	  echo "  $$((end - start)) s wall, exit $$status"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -B2 -A6 "error trace for\|Terminated" $$log | head -20; \
	    echo "model: $$name FAILED, see $$log"; exit 1; \
	  fi; \
	done

# Each variant puts one plan rule back and must give an error trace
model-findings: $(MODEL_BUILD)/update_engine_lanes.m $(MODEL_BUILD)/update_engine_ageing.m
	@set -e; for pair in $(foreach n,$(MODEL_NAMES),$(foreach f,$(MODEL_FINDINGS_$(n)),$(n):$(f))); do \
	  name=$${pair%%:*}; flag=$${pair##*:}; \
	  variant=$(MODEL_BUILD)/$${name}_$$flag; \
	  source=$(MODEL_DIR)/$$name.m; [ -f $$source ] || source=$(MODEL_BUILD)/$$name.m; \
	  sed "s/^\(  $$flag *:\) false;/\1 true;/" $$source > $$variant.m; \
	  grep -q "^  $$flag *: true;" $$variant.m || { echo "model: no constant $$flag in $$name"; exit 1; }; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $$variant.c $$variant.m > /dev/null; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error trace for" $$variant.log; then \
	    echo "model: $$name with $$flag fails as expected: $$(grep -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model: $$name with $$flag did not fail (exit $$status)"; exit 1; \
	  fi; \
	done
