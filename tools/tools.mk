# ==============================================================================
# tools.mk   Commands and options of the synthesis, layout and check tools
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(SYNTHESIZE) OUT_DIR THREADS SDC flat|units RTL_FILES...
SYNTHESIZE = gatesyn tools/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(RUN_LAYOUT) STAGE.tcl; the stages read SYN_DIR, PNR_DIR and THREADS from
# the environment and keep to OpenROAD's commands.
RUN_LAYOUT = laypnr -exit

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------
SIMULATOR      = poppy
EQUIVALENCE    = eqcheck

# $(FOUR_STATE_SIM) -f FILES.f --top BENCH PLUSARGS compiles and runs in four states.
FOUR_STATE_SIM = $(SIMULATOR) sim --threads 4

# Equivalence job and gate-level simulation targets, included by scripts/checks.mk
EQUIVALENCE_MK = tools/eqcheck/eqcheck.mk
