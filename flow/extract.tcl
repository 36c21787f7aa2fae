# ==============================================================================
# extract.tcl   Routed parasitics as the sign-off extraction reads them
# ==============================================================================
# The layout tool's own extractor read 13% more capacitance per net (median)
# than the pattern-rule extraction that sign-off runs, which left the flow's
# slack 8 ps low on setup and 4.6 ps high on hold (runs/r07_hold_correlation.rst).
# The flow's timing after routing therefore reads the SPEF written here.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance.
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance { [$tech findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
