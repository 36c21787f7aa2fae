# ============================================================================
# flt.toml   Sign-off configuration of the flat flt level
# ============================================================================

include = "signoff/flt.limits.toml"
design  = "design.json"
patience = 3

# A frozen copy of a run's results can be judged with -D layout=DIR -D netlist=DIR
[vars]
netlist = "build/syn"
layout  = "build/pnr"

[files]
synth = "$netlist/flt_synth.v"
def   = "$layout/7_finish.def"
gds   = "$layout/flt.gds"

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
