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
# the environment and keep to OpenROAD's commands. LAYOUT_HOOKS names the
# procedures that use laypnr's own options (tools/layout_hooks.tcl).
LAYOUT_HOOKS := tools/layout_hooks.tcl
RUN_LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------
SIMULATOR      = poppy
EQUIVALENCE    = eqcheck

# $(FOUR_STATE_SIM) -f FILES.f --top BENCH PLUSARGS compiles and runs in four states.
FOUR_STATE_SIM = $(SIMULATOR) sim --threads 4

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
# $(BENCH_SIM) -f FILES.f --top BENCH PLUSARGS compiles and runs one bench run,
# $(BENCH_ELAB) with the same files only compiles. The SRAM models set no time
# unit, so they take the bench's.
BENCH_SIM  = $(FOUR_STATE_SIM) --timescale 1ns/1ps
BENCH_ELAB = $(SIMULATOR) elab --timescale 1ns/1ps

# $(BENCH_VERILATOR) OBJ_DIR -f FILES.f --top BENCH builds OBJ_DIR/VBENCH,
# which runs in two states. The sign-off command runs the bench in Verilator,
# so this build is kept working beside the simulator's runs.
BENCH_VERILATOR = verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Mdir

# Equivalence job and gate-level simulation targets, included by scripts/checks.mk
EQUIVALENCE_MK = tools/eqcheck/eqcheck.mk
