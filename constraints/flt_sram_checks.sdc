# ==============================================================================
# flt_sram_checks.sdc   Margin on the SRAM macros' setup and hold checks
# ==============================================================================
# The macros' typical-only views give 50 ps of setup and hold at every corner.
# -cell_delay (flt_common.sdc) scales only their clock-to-output arcs, so the
# checks get their own 10%: the early factor lengthens hold, the late one setup.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]
