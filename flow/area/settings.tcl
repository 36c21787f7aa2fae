# ==============================================================================
# settings.tcl   Settings of release 1.2, sourced after flow/settings.tcl
# ==============================================================================
# Release 1.2 lays out the 1.1 function anew with the 1.0 flow, except for the
# stages in flow/area/ (placement and clock tree) and the settings below.

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Timing-driven placement weights late nets, and by default also keeps the
# buffers of its own trial repairs. In the baseline (R19) 4,721 of the 4,767
# setup repair buffers came from there, most on paths that ended with over
# 100 ps of slack; with 0 the placer leaves the netlist alone and the repair
# behind the clock tree buffers only what still misses.
set place_keep_repair 0
