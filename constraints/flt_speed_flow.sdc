# ==============================================================================
# flt_speed_flow.sdc   Synthesis and layout target of the 770 ps speed grade
# ==============================================================================
# The grade of release 1.4 runs the core clock at 770 ps. Everything else is as
# in flt_flow.sdc: the port budgets stay in absolute time (flt_common.sdc).

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 770 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

source [file join [file dirname [info script]] flt_common.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# scan_en is left free here, as in flt_flow.sdc, so that the flow repairs setup
# and hold on the shift paths at the functional period. scan_en settles a whole
# shift period before capture, so its tree gets the full period here. The test
# controller's registers get half the period at each end.
set_input_delay  {*}$outside -max 0   [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_input_delay  {*}$outside -max 385 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 385 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
