# ==============================================================================
# patch_settings.tcl   Register groups and scan rule of the 1.3 patch
# ==============================================================================

# Registers that compute from one another share a leaf clock, so that none
# of their paths sees the skew between two leaves: each bank's hold limit,
# the scanner's limit compares, the configuration unit's answer selects, the
# counters' input registers, and each half of the two new counters. Each lane's drop register takes a leaf
# of its own near the lane.
proc register_group {name} {
    if {[regexp {hold_limit\\?\[(\d+)\\?\]} $name -> index]} { return limit[expr {$index / 3}] }
    if {[regexp {u_scanner\.(above|at)_limit} $name]} { return compares }
    if {[regexp {u_refresh\.dropped\\?\[(\d+)\\?\]} $name -> lane]} { return drop$lane }
    if {[regexp {u_config\.(read_drops10|read_holds10|held10|clear_added10)} $name]} { return selects }
    if {[regexp {u_counters\.(refresh_drop|ageing_hold)} $name]} { return counter_inputs }
    if {[regexp {g_counter\\?\[(\d+)\\?\]\.g_event\.count\\?\[(\d+)\\?\]} $name -> counter bit]} {
        return counter${counter}_[expr {$bit / 16}]
    }
    error "new register $name belongs to no group of the 1.3 patch"
}

# The chains of 1.2 follow the clock tree, so each new register goes just
# ahead of the nearest flop on its own leaf.
set scan_at_leaf 1

# The chains are then cut again to equal lengths.
source flow/eco2/rebalance_chains.tcl

# The new nets get electrical repair only; their setup is repaired in the
# first round on the extraction with the M7 couplings (scripts/eco1.mk).
set patch_repair electrical
