# ==============================================================================
# layout_hooks.tcl   The layout tool's own options, for the flow's procedures
# ==============================================================================
# flow/9_eco.tcl sources this file (LAYOUT_HOOKS, set by RUN_LAYOUT in
# tools/tools.mk) before it defines the portable form of each procedure, so
# a tool without these options runs OpenROAD's commands alone.

# Setup repair of an ECO round on an extraction. laypnr's -few_cells keeps to
# the steps that change a few cells at a time, each timed, and
# -skip_cell_moves leaves every cell where it stands; OpenROAD's sequence of
# sizing, pin swaps and buffers then takes what is left. On 10_swap of trial
# x6 of R31, from -112.9 ps with the M7 couplings, the pair reached +6.6 ps
# with 6 buffers and 46 resized cells, the sequence alone +9.6 ps with 222
# buffers (runs/r31_trials_1.3.rst).
proc eco_setup_repair {margin} {
    repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves
    repair_timing -setup -setup_margin $margin -sequence sizeup,swap,buffer
}
