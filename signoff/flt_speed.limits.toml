# ============================================================================
# flt_speed.limits.toml   Cunene-FLT 1.3 GHz speed grade: sign-off limits
# ============================================================================
# The grade runs the core clock at 770 ps (1,298.7 MHz), a lookup every
# second cycle at 649 M lookups/s. Every other bar is the one of the
# specification at 840 ps. The port budgets stay in absolute time, since
# the parser, the action stage and the host queue across the die keep
# their delays. Macro power at full access rate rises with the access
# rate, by 840/770, rounded up.

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer        = "M7"         # M8 and M9 carry power only
top_supply_layer = "M9"

# Macro power at full access rate at 770 ps
[power]
macro_mw.fakeram_256x128 = 3.28
macro_mw.fakeram_256x64  = 2.19

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.77
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "key_*"
modes    = ["func"]
input_ns = [0.0, 0.336]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.378]

[[timing.port]]
name      = "evt_*"
modes     = ["func"]
input_ns  = [0.0, 0.462]
output_ns = [0.0, 0.462]

# ----------------------------------------------------------------------------
# Workload and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_lookup_mlps"
min    = 649

[[goal]]
figure = "bench_miss_pct"
min    = 12.5

[[goal]]
figure = "bench_learn_drops"
max    = 0

[[goal]]
figure = "bench_latency_max_cycles"
max    = 15

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_latency_max_cycles - bench_latency_min_cycles"
max    = 0

# ----------------------------------------------------------------------------
# Outline of release 1.0 (die 304.668 x 203.040 um)
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 61860
