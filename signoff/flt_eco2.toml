# ============================================================================
# flt_eco2.toml   Sign-off configuration of release 1.3, the second ECO
# ============================================================================

include = "signoff/flt.limits.toml"
design  = "build/eco2/src/design.json"
patience = 3

# The design is the copy with the patches of 1.1 and 1.3 applied (make
# eco2-source), and the layout the ECO on the finished 1.2 database.
[vars]
netlist = "build/eco2/syn"
layout  = "build/eco2/pnr"

[files]
synth = "$netlist/flt_synth.v"
def   = "$layout/10_eco.def"
gds   = "$layout/flt_eco2.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/area/pnr/9_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "none yet"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The patch stays an ECO: two counters, the held-step compares and their
# reads, and the buffers that repair adds on the new paths.
[[goal]]
figure = "cells_added"
max    = 800

# A lowered limit deletes the slots at or above it at their first step, in a
# held bank too.
[[goal]]
figure = "bench_limit_deletes"
min    = 1

[[goal]]
figure = "bench_limit_late_deletes"
max    = 0

# A request merges into a full lane, and the hold that follows shows.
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

# The bench must catch each of these undone.
[[fault]]
patch = "tests/faults/eco2_held_no_delete.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_drop_count_stopped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_no_hold.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/flt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flt_shift.sdc"]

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
reason = "scan flip-flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the block
# ----------------------------------------------------------------------------

# The reset comes from the parser's clock domain like the key bus.
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.336]

# Scan ports carry no functional data; half the period in func, and half the
# 4 ns shift period in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]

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
