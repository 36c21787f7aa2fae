# ==============================================================================
# flt_common.sdc   Port environment, derates and budgets of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Each input is driven by a top-level pipeline register through a BUFx2, and
# each output drives one such register (0.6 fF) over about 20 um of wire.
# The block's timing models are written with ideal drivers (ideal_port_drivers),
# since a model counts the port's driving cell into every arc.
if {![info exists ::ideal_port_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Key bus
set key_ports [get_ports {key_valid key_data[*]}]
set_input_delay {*}$outside -max 336 $key_ports
set_input_delay {*}$outside -min 0   $key_ports

# Result bus
set result_ports [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 378 $result_ports
set_output_delay {*}$outside -min 0   $result_ports

# Event port
set event_inputs  [get_ports evt_ready]
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_input_delay  {*}$outside -max 462 $event_inputs
set_input_delay  {*}$outside -min 0   $event_inputs
set_output_delay {*}$outside -max 462 $event_outputs
set_output_delay {*}$outside -min 0   $event_outputs

# Reset
# rst_n is registered at the port and comes from the chip's reset controller,
# which sits as far away as the parser, so it gets the key bus budget.
set_input_delay {*}$outside -max 336 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
