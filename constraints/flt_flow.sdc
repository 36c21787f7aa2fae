# ==============================================================================
# flt_flow.sdc   Synthesis and layout target, both modes at once
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

source [file join [file dirname [info script]] flt_common.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# scan_en is left free here, unlike in flt_func.sdc and flt_shift.sdc, so that
# the flow repairs setup and hold on the shift paths at the functional period,
# which covers the shift mode's slower clock. scan_en itself settles a whole
# shift period before capture, so its tree gets the full period here.
set_input_delay  {*}$outside -max 0   [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_input_delay  {*}$outside -max 420 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
