# ==============================================================================
# flt_speed_func.sdc   Functional mode of the 770 ps speed grade
# ==============================================================================
# As flt_func.sdc at 770 ps. The port budgets stay in absolute time
# (flt_common.sdc); scan mode is flt_shift.sdc unchanged, at 4 ns.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 770 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift is off in functional mode, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flt_common.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# The chip's test controller drives and samples the chains through its own
# registers, which get half the period at each end.
set_input_delay  {*}$outside -max 385 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 385 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
