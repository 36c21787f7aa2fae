# ==============================================================================
# flt_shift.sdc   Scan shift mode at 4 ns
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Every flip-flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# The functional ports keep their budgets in ps, since the top-level wires
# and registers behind them do not change with the mode.
source [file join [file dirname [info script]] flt_common.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# The tester's registers in the chip's test controller get half the shift
# period at each end.
set_input_delay  {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
