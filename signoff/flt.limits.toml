# ============================================================================
# flt.limits.toml   Cunene-FLT sign-off limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer        = "M7"         # M8 and M9 carry power only
top_supply_layer = "M9"

# Macro power at full access rate
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 2.0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.84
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
min    = 595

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
# Outline frozen with the RTL (die 304.668 x 203.040 um)
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 61860
