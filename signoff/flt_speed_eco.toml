# ============================================================================
# flt_speed_eco.toml   Sign-off configuration of release 1.5
# ============================================================================

include = "signoff/flt_speed.limits.toml"
design  = "build/speed_eco/src/design.json"
patience = 3

# The design is the copy with the patches of 1.1, 1.3 and 1.5 applied and the
# grade's clock in its description (make speed-eco-source), laid out anew by
# make speed-eco, whose last stage is the threshold swap 10_port_swap.
[vars]
netlist = "build/speed_eco/syn"
layout  = "build/speed_eco/pnr"
stage   = "10_port_swap"

[files]
synth = "$netlist/flt_synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/flt_speed_eco.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/speed/pnr/9_eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new layout of the 770 ps grade with the ageing mends: it keeps the ports, pins, pin order and outline of 1.4 (and 1.3), and places and routes every cell anew"

# ----------------------------------------------------------------------------
# Targets of release 1.5
# ----------------------------------------------------------------------------

# Cells on scan links (at most 600) have no figure here: make speed-cell-classes
# holds them to it.
[[goal]]
figure = "placed_cells"
max    = 52500

# 1.3's 142.41 mW (R32) times 840/770, plus 3%
[[goal]]
figure = "power_mw"
max    = 160

# The function of 1.5: a lowered limit deletes the slots at or above it at
# their first step, in a held bank at the first that is at least the
# (limit + 1)-th after the last overrun, and a request merges into a full lane.
[[goal]]
figure = "bench_limit_deletes"
min    = 1

[[goal]]
figure = "bench_limit_late_deletes"
max    = 0

[[goal]]
figure = "bench_lane_full_merges"
min    = 1

# The failing case of 1.0 must still be provoked, and must delete no hit entry.
[[goal]]
figure = "bench_hotbank_dropped"
min    = 1

[[goal]]
figure = "bench_hotbank_hit_aged_out"
max    = 0

# SET_AGEING with interval 0 is accepted with any limit and deletes nothing.
[[goal]]
figure = "bench_ageing_zero_status"
max    = 0

[[goal]]
figure = "bench_ageing_off_deletes"
max    = 0

# A hit entry whose request was dropped lives as long as a refreshed one,
# with the limit lowered before the hold and raised after it.
[[goal]]
figure = "bench_held_hit_early_a"
max    = 0

[[goal]]
figure = "bench_held_hit_early_b"
max    = 0

# The bench at 770 ps must catch each fault of 1.3 that the RTL of 1.5 can
# still have, and each fault that 1.5 mends.
[[fault]]
patch = "tests/faults/speed_eco_drop_count_stopped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/speed_eco_no_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/speed_eco_held_early_delete.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/speed_eco_hold_not_raised.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/speed_eco_live_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/speed_eco_ageing_refused.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/flt_speed_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flt_speed_eco_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan; the 16 chains are stitched by location after global placement and strung again in the order of the clock tree once it is built"

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the block
# ----------------------------------------------------------------------------

# The reset comes from the parser's clock domain like the key bus.
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.336]

# Scan ports carry no functional data; half the 770 ps period in func, and
# half the 4 ns shift period in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.385]
output_ns = [0.0, 0.385]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The functional buses keep their budgets in shift, where the SDC times them
# against the slower clock.
[[timing.port]]
name     = "key_*"
modes    = ["shift"]
input_ns = [0.0, 0.336]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.0, 0.378]

[[timing.port]]
name      = "evt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.462]
output_ns = [0.0, 0.462]

# Drivers and loads at every port
[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["key_data[112]", "key_data[113]", "key_data[114]", "key_data[115]",
          "key_data[116]", "key_data[117]", "key_data[118]", "key_data[119]"]
reason = "no lookup or configuration packet uses key_data[119:112]; the interface specification leaves them unused"
